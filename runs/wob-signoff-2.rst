.. ----------------------------------------------------------------------
.. wob-signoff-2.rst  Second whole sign-off run of the top
.. ----------------------------------------------------------------------

==============================================
wob-signoff-2: second whole sign-off of the top
==============================================

1 Run
=====

The whole sign-off command ran on the top of wob-route-2 (layout of
``make wob-finish`` at commit c0a90e2, after its ECO stage) with ``signoff
run signoff/wob.toml -j 4 --record`` at commit c0a90e2, beside the slice's
own run (slice-signoff-3). It took 131 minutes, and its figures are in
``runs/signoff.csv``.

2 Verdict
=========

The last line of the run is below.

.. code-block:: text

   SIGNOFF FAIL wob (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings,
   parasitics, record; open: routing, ir, drc, lvs, electrical; not applicable: frozen,
   antenna, rebuilt, faults

Five of the six failures are rows of ``signoff/pending`` that the changes of
this round had closed, and which the run judges as failures because nothing
fails under them any more:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 640 s
         fail pending/*: nothing fails under the pending row wob:equiv: remove the row
   FAIL  rtl          6 of 7 items passed, 2225 s
         fail pending/*: nothing fails under the pending row wob:rtl: remove the row
   FAIL  parasitics   3 of 4 items passed, 2535 s
         fail pending/*: nothing fails under the pending row wob:parasitics: remove the row
   FAIL  gatesim      24 of 25 items passed, 4850 s
         fail pending/*: nothing fails under the pending row wob:gatesim: remove the row
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row wob:record: remove the row

The command reads the list when it starts, and the rows were taken out
while it ran, so equiv (the stitch now leaves the slices' scan inputs as
synthesized), rtl, gatesim (the slices' reset now asserts at once),
parasitics (no open net) and record pass in substance but not in this
run's verdict. The sixth, crossings, failed on its configuration:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 1107 s
         fail other/rst_n: reg_rst_n: matches no crossing that an earlier entry has not taken

``csr_ack`` is now a register, so ``reg_rst_n`` no longer reaches an output
through its synchronizer's bypass, and the entry that named it matched
nothing. With ``rst_n`` alone in that entry, ``signoff run signoff/wob.toml
--only crossings`` passed, 10 of 10 items (run wob.crossings).

The checks below passed, with the figures that matter.

===========  ===================================================================
Check        Result
===========  ===================================================================
slack        84 of 84 items: setup +11.6 ps (``func``, SS), hold +9.1 ps (FF)
clocks       32 of 32 items; clock latency 388.6 ps at SS, port skew 17.0 ps
power        336.5 mW, of which 316.0 mW is counted for the macros (slices and
             register files)
bench        16 of 16 items; 54.42 GB/s in and out, also with every write a miss
coverage     lines 100%, branches 99.3%
mutants      96.7% of all, 90% of control mutants caught
others       lock, placement, size, design, structure, grid, macros, corners,
             exceptions, constrained, sdc, levels, goals
===========  ===================================================================

3 Open items
============

The checks below fail on items of ``signoff/pending``, with this run's
figures.

=============  ==================================================================
Check          Figure
=============  ==================================================================
lvs            54 shorts, for example VSS to ``csr_addr[1]``, on the route's markers
routing        29 of 33 items; most markers are end-of-line keep-outs on M4 to M6
               at the slices' edges (324 on M5) and cut spacing on V3 to V6 in the
               slice 2-3 channel
electrical     1,055 pins over 80 ps at SS, worst 566 ps at ``hold47420/A``; one
               pin 0.7 fF over its capacitance limit
ir             2.49% on VDD at ``u_slice0`` (40.9, 121.9), 2.43% on VSS at the
               last-page register file ``u_page_table/u_entry_low`` (76.2, 189.0),
               against 1.5%; 3.17% and 3.28% at the east register files before
drc            32 markers in 7 rules in 150 of 750 windows (M4, M5 and M6
               spacing, M5 bends, V4 to V6 cut spacing); one V6 marker is left of
               the 351 before
=============  ==================================================================

The worst slews sit on hold buffers and delay cells that drive long wires,
and on nets that the route lengthened around the slot manager's channel.
The IR drop moved from the east register files, which now have their own
M7 straps, to the west slices and the slice 0-1 channel.

Three mutants survive. Two are those of wob-signoff-1 (the slot's new-slot
clear in the slice and the ready reset synchronizer's first stage), with the
reasons given in the README. The third, number 103, takes the page table's
owner check over every row instead of the stream's own. The bench case
``owner_streams`` was added for it, and it and the protocol, resets and
sweep runs fail against a hand-made copy of that mutant, but the command ran
only ``+test=registers`` against it:

.. code-block:: text

   note: survivor 103 (control): rtl/top/wob_page_table.sv:366: 'border_rows[16 + row / 16]
   && border_rows[row % 16]' stuck at 1 as the condition of 'if (...)', in the logic of
   u_page_table.border_owner_match

4 Not checked
=============

The run was not repeated with the corrected list and configuration, so
its verdict stands as above. DRC ran on 150 of the die's 750 windows. The
register files' views are typical only, so the timing, power and IR figures
that rest on them are estimates.
