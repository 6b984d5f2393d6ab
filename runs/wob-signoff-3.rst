.. ----------------------------------------------------------------------
.. wob-signoff-3.rst  Third whole sign-off run of the top
.. ----------------------------------------------------------------------

=============================================
wob-signoff-3: third whole sign-off of the top
=============================================

1 Run
=====

``make signoff`` ran from a clean checkout of commit 2eb040f, in an empty
build folder. It built the slice (slice-signoff-4), then the top (the route
of wob-route-3) beside the slice's sign-off run, and then ran ``signoff run
signoff/wob.toml -j 6`` beside the top's own checks (wob-checks-3). Before
the top's ECO stage ran, the checkout moved to commit fe62d82, which
changes only that stage's script, back to hold and setup repair. The top's
sign-off took about 95 minutes, and the whole ``make signoff`` 2 hours 37 minutes.

2 Verdict
=========

The last line of the run is below.

.. code-block:: text

   SIGNOFF FAIL wob (not signed off): 23 passed; failed: structure, record; open: routing,
   ir, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults

The checks below passed, with the figures that matter.

===========  ===================================================================
Check        Result
===========  ===================================================================
slack        84 of 84 items: setup +13.5 ps (``func``, SS), hold +8.8 ps (FF)
clocks       32 of 32 items; clock latency 392.9 ps at SS, port skew 28.1 ps
power        336.4 mW on ``test=workload``, of which each slice counts 72.87 mW
bench        16 of 16 items; 54.42 GB/s in and out, also with every write a miss
coverage     lines 100%, branches 99.3%
mutants      96.7% of all, 95% of control mutants caught; survivors 12 and 90
gatesim      24 of 24 items
others       lock, placement, size (41,680 cells), design, equiv, rtl, crossings,
             grid, macros, corners, parasitics, exceptions, constrained, sdc,
             levels, goals
===========  ===================================================================

Mutant 103 of wob-signoff-2 (the page table's owner check held on for
row 118) is now caught by ``owner_streams``, which takes each of the 128
owner-tag rows as the other stream of one pair.

3 Failures and open items
=========================

The two checks below failed on items that ``signoff/pending`` did not hold.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 100 s
         fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  record       20 of 22 items passed, 0 s
         fail cell_area_um2: 11691, recorded as 11988 (within 240)
         fail wire_length_um: 7.8002e+05, recorded as 8.0692e+05 (within 1.61e+04)

Scan stitching moved the port ``scan_out[0]`` to the end of its chain, and
the chain segment that had fed the port kept the name ``scan_out[0]`` with
a driver of its own. The finish stage now renames such a net (commit
b247828), and on the same routed layout, finished again, ``signoff run
--only structure`` passed 7 of 7 items. The record check compares with the
figures of wob-signoff-2, and this layout has 2.5% less cell area and 3.3%
less wire. Both figures were then written to ``runs/signoff.csv`` by
``signoff run signoff/wob.toml --only placement,routing --record`` on the
same layout, whose routing check gave the same 179 violations.

The checks below fail on items of ``signoff/pending``, with this run's
figures.

=============  ==================================================================
Check          Figure
=============  ==================================================================
lvs            59 shorts, for example VSS to ``csr_addr[1]``, ``csr_rdata[15]``
               and ``csr_rdata[25]``, three south edge pins that lie on M5 ground
               straps, and the route's shorts at the slices' edges
routing        14 of 18 items, 179 violations (632 in wob-signoff-2): 74
               end-of-line keep-outs on M4 and 20 on M6 at the slices' edges, 57
               M6 shorts at the edges of the slice 2-3 channel
electrical     5,715 pins over 80 ps at SS, 4,525 of them flop scan enable pins
               and about 600 on the scan enable tree's repeaters, worst 333 ps;
               48 input ports meet logic with no buffer
ir             1.51% on VDD at ``u_slice2`` (181.44, 121.88), against 1.5%;
               VSS 1.48%; 2.49% and 2.43% in wob-signoff-2
drc            24 markers in 4 rules in 150 of 750 windows: M4 spacing and M5
               bends at the south edge pins on ground straps, V4 and V5 cut
               spacing at the slices' edges
=============  ==================================================================

The grid script now cuts the M5 strap ends back from the edge pins (commit
1b05ace), which leaves no pin within spacing of a strap on this floorplan,
and the clock and route stages repair design rules with scan enable free
(commit 4d41c73). Neither is in a built layout yet.

4 Not checked
=============

The whole run was not made with ``--record``. DRC ran on 150 of the die's 750
windows. The register files' views are typical only, so the timing, power
and IR figures that rest on them are estimates. The slack check times the
slices by their views, which hide the flat setup miss on the reset into
slice 0 (wob-checks-3).
