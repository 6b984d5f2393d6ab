.. ----------------------------------------------------------------------
.. wob-signoff-6.rst  Sixth whole sign-off run of the top
.. ----------------------------------------------------------------------

=============================================
wob-signoff-6: sixth whole sign-off of the top
=============================================

1 Run
=====

``signoff run signoff/wob.toml -j 8 --record`` ran on the layout of trial
M8 of wob-route-5, in the build folder that built it from the flow files
of commit c2bedd1 (the top's ECO stage copied from trial M4's folder, the
fix stage run there). The pending list that it read held the rows of
commit ce89047 with two earlier texts: the routing row's cause was then a
guess, since replaced by the one read from the abstract, and the
electrical row gave trial M4's figures. The slice's own sign-off (slice-signoff-6) had run in trial
M's folder on the same slice, byte for byte, and its folder was copied
beside this run's, so the power, IR and levels checks read its report.
The run shared the machine with ``make signoff`` and took 80 minutes.
``--record`` wrote the run's main figures to ``runs/signoff.csv``, which
the new layout had moved (setup, hold, power, cell area, wire length).

2 Verdict
=========

.. code-block:: text

   SIGNOFF OPEN wob (not signed off): 27 passed; open: routing, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

The checks below passed, with the figures that matter.

===========  ===================================================================
Check        Result
===========  ===================================================================
slack        84 of 84 items: setup +9.8 ps (``func``, SS, ``iommu_rsp_valid``
             into the IOMMU port's response register), hold +3.5 ps (FF,
             ``rp_data[421]`` into its ingress register); the path into the
             merge's lower register file that trial M4's run read at -0.15 ps
             now passes
clocks       32 of 32 items; port skew 22.9 ps at SS (limit 58.8 ps), clock
             slew at the registers' clock pins 24.8 ps at TT (limit 60 ps)
lvs          7 of 7 items: no short, no open
drc          3 of 3 items: the deck's 258 rules in 150 of 750 windows (129
             V4 and V5 cut spacings in wob-signoff-5, before V4 and V5 were
             closed over the abstract's band)
ir           VDD 1.487% (10.4 mV at ``u_slice2``), VSS 1.456%, limit 1.5%
power        336.1 mW on ``test=workload``, each slice counted with the 72.87 mW
             of its own run
levels       1 of 1 item: the slice's GDS is the one its own run judged
bench        16 of 16 items; 54.42 GB/s in and out, also with every write a miss
coverage     lines 100% (749 of 749), branches 99.3% (276 of 278)
mutants      96.7% of all (29 of 30), 95% of control mutants (19 of 20); survivors
             12 and 90 as before
size         41,171 cells, buffers and ties aside (at most 48,000)
others       lock, placement, design, structure, grid, equiv, macros, rtl,
             crossings, parasitics, corners, gatesim, exceptions, constrained,
             sdc, goals
===========  ===================================================================

3 Open items
============

.. code-block:: text

   OPEN  routing      5 of 7 items passed, 3551 s
         fail rules/Lef58EolKeepOut/M4: 3 ... _1854_ and inst:u_slice2 at 209.329 231.444 um ...
         fail rules/Lef58EolKeepOut/M6: 8 ... _1918_ and inst:u_slice3 at 223.836 206.576 um ...
   OPEN  electrical   13 of 25 items passed, 1499 s
         fail slew/func/SS: 76 pins over; worst load_slew43871/A 0.2725 ns (at most 0.08) ...
         fail slew/func/TT: 22 pins over ...
         fail slew/func/FF: 8 pins over ...

Routing: 11 end-of-line keep-outs, against 1,071 in wob-signoff-5. Eight
lie at the inner edge of the abstract's exact band, two M6 pins of each
slice (``ing_in_be[29]`` and ``ing_in_be[58]``): each port ends there, and
a piece of other slice metal in the band lies 0.032 um beside the port's
end, inside the keep-out's side reach, while in the slice the pin's wire
runs on and has no end there. Three lie at the M4 pin ``hdr_out_pasid[13]``
of slices 0 to 2, whose port ends 0.013 um inside the band's edge with a
neighbouring slice wire 0.024 um beside that end, inside the keep-out's
side reach on M4 (0.024 um). A port over the whole of the pin's
own wire, to where the slice's metal itself ends, would leave no end at
the band's edge.

Electrical: slew over 80 ps on 76 pins at SS in every mode (408 in
wob-signoff-5). The worst is a repeater that the router's detour left
driving 159.8 um of wire on a net of 11.6 um half-perimeter in the slice
2-3 channel; the others are such nets, chains of hold buffers on the
IOMMU port's inputs, the clock pins of the merge's lower register file
(102.0 ps) and the fix stage's delay cell at that file's ``raddr_in[2]``
(129.5 ps), whose driving cells legalization placed away from the pins.
Capacitance and the port buffers pass.

Both stand in ``signoff/pending`` with these figures.

4 Not judged here
=================

The sign-off command does not judge the specification's 40 ps limit on
every pin of a clock net at SS, nor flat timing through the slices' own
netlists; wob-checks-6 gives both (211 clock pins over, flat setup
-7.6 ps on one port path, which this run's ``output_setup`` item reads at
+88.2 ps by the slices' views). The sign-off command samples the die for
DRC (design review, R17).
