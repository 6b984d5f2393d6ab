.. ----------------------------------------------------------------------
.. wob-signoff-4.rst  Fourth whole sign-off run of the top
.. ----------------------------------------------------------------------

===============================================
wob-signoff-4: fourth whole sign-off of the top
===============================================

1 Run
=====

``signoff run signoff/wob.toml -j 10`` ran on the layout of trial J of
wob-route-4, from the worktree of commit 5b77d08 (``signoff/pending`` as
committed there). A clean checkout of the same commit, built in an empty
folder with ``make finish views wob-finish``, gave the slice's and the top's
final DEF, netlist and the slice's abstract byte for byte the same as this
layout. The run took 51 minutes.

The slice's own sign-off had not run in this build folder, so the top's
run had no slice report to read: its power check counted the slices only by
their views (no power), and its IR drop therefore left out the slices'
current. The ``levels`` check failed for the same reason. The power and IR
figures of this run are not results; wob-signoff-5 repeats the run with the
slice's sign-off first.

2 Verdict
=========

.. code-block:: text

   SIGNOFF FAIL wob (not signed off): 25 passed; failed: drc, lvs, levels, record;
   open: electrical; not applicable: frozen, antenna, rebuilt, faults

The checks below passed, with the figures that matter.

===========  ===================================================================
Check        Result
===========  ===================================================================
slack        84 of 84 items: setup +25.8 ps (``func``, SS), hold +9.0 ps (FF)
clocks       32 of 32 items; clock latency 414.2 ps, skew 46.7 ps, port skew 16.0 ps
routing      6 of 6 items (179 violations in wob-signoff-3)
structure    7 of 7 items (the chain segment named after ``scan_out[0]`` is renamed)
bench        16 of 16 items; 54.42 GB/s in and out
coverage     3 of 3 items
mutants      2 of 2 items; survivors 12 and 90 as before
gatesim      24 of 24 items
others       lock, placement, size, design, grid, equiv, macros, rtl, crossings,
             parasitics, corners, exceptions, constrained, sdc, goals; power and
             ir passed on figures that leave the slices out (section 1)
===========  ===================================================================

3 Failures and open items
=========================

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail shorts: 3 shorts: _2099_ to clknet_0_u_slot_manager__06211_, _0216_ to
         clknet_13_21__f_clk, _0597_ to net19373
   FAIL  drc          3 of 6 items passed
         fail rule/M6.S.2: 14 of 'Min. horizontal spacing between M6 : 40nm' at (222.47, 58.26) ...
         fail rule/V4.S.1-2-3: 30 of 'Min. spacing between V4 : 33nm' at (222.37, 57.04) ...
         fail rule/V5.S.1-2-3: 113 of 'Min. spacing between V5 : 33nm' at (222.47, 58.26) ...
   OPEN  electrical   17 of 25 items passed
         fail slew/func/SS: 131 pins over; worst u_page_table/load_slew47482/A 0.1433 ns
         fail slew/func/TT: 6 pins over; worst u_page_table/load_slew47482/A 0.08947 ns
         (the same in func_bol, shift and shift_bol)
   FAIL  levels       0 of 1 items passed
         fail wob_slice: no run of its own has judged this GDS
   FAIL  record       16 of 22 items passed
         fail cell_area_um2: 11986, recorded as 11691
         fail excepted_endpoints: 2236, recorded as 2220
         fail exceptions: 11, recorded as 10
         fail max_delays_ns: 26.972, recorded as 16.176
         fail power_mw: 44.975, recorded as 336.55
         fail wire_length_um: 7.4211e+05, recorded as 7.8002e+05

The three LVS shorts lie where one of the top's nets runs on M6 along a
slice pin's track inside the slice's outline and ends about 0.1 um from the
pin: on slice 3's east pins ``egr_out_line[4]`` and ``egr_out_data[135]``
and slice 2's east pin ``ing_out_data[146]``. The abstract had cut the
pin's own metal back to 0.15 um round the pin and left that space open,
so the router took it for free track. Commit fc19d89 makes that metal part
of the pin's port instead (trial K of wob-route-4).

The DRC markers lie within 0.2 um of slice 3's west edge (x 222.34 um), in
the band where the abstract now shows the slice's exact metal: the top's
V4 and V5 vias stand beside the slice's own vias, which no abstract shows,
and M6 line ends lie closer than the deck's 40 nm. The routing check, which
reads the same layout with the abstract, passed.

The slew misses at SS are repeaters and hold buffers of the page table and
slot manager on extracted wires; the scan enable tree (5,100 pins in
wob-signoff-3) now keeps its limit. Every input port that switches has its
buffer.

The record figures moved with the exceptions (the new bound to the slices'
reset pins), the layout and, for power, the missing slice report.

4 Not checked
=============

The run was not made with ``--record``. DRC ran on 150 of the die's 750
windows. The register files' views are typical only, so the timing, power
and IR figures that rest on them are estimates; power and IR here also
leave the slices out (section 1).
