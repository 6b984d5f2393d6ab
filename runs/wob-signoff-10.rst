.. ----------------------------------------------------------------------
.. wob-signoff-10.rst  Top signed off after the three mends
.. ----------------------------------------------------------------------

==================================================
wob-signoff-10: top sign-off after the three mends
==================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=1`` ran at commit 8664165 in the build folder
of the session's layout runs, with its default cores. It carries three
mends after 1.0:

* ``iommu_rsp_ready`` rises only once the response register behind it is
  out of reset (commit 6e4a8cc), added to the routed database of record by
  the mend stage (wob-route-9);
* both SDCs derate every register-file master of the long-life set-up, so
  the flat run times the slices' register files with their own derate
  (commit 65ef8e5);
* ``make signoff`` exits 0 only when every step passes and every level
  reads SIGNOFF PASS (commit 4244887).

The slice's stages, the top's stages through close and the top's mend and
finish were up to date from the session's layout runs, so the run rebuilt
no layout stage and ran the checks. It took 90 minutes.

2 Summary
=========

``build/signoff/summary.txt`` and the verdict at the end of ``make
signoff``:

.. code-block:: text

   slice-layout       pass  (make finish, build/signoff/slice-layout.log)
   slice-checks       FAIL  (make level-checks, build/signoff/slice-checks.log)
   top-layout         pass  (make wob-finish, build/signoff/top-layout.log)
   signoff-wob_slice  SIGNOFF PASS  (build/signoff/wob_slice)
   top-floorplan      pass  (make wob-floorplan-check, build/signoff/top-floorplan.log)
   top-flat-timing    FAIL  (make wob-flat, build/signoff/top-flat-timing.log)
   top-checks         FAIL  (make wob-level-checks, build/signoff/top-checks.log)
   scan-shift         pass  (make scan-shift, build/signoff/scan-shift.log)
   four-state         pass  (make four-state, build/signoff/four-state.log)
   handoff            pass  (make handoff, build/signoff/handoff.log)
   signoff-wob        SIGNOFF OPEN  (build/signoff/wob)
   signoff verdict: slice-checks reads FAIL
   signoff verdict: top-flat-timing reads FAIL
   signoff verdict: top-checks reads FAIL
   signoff verdict: signoff-wob reads SIGNOFF OPEN
   signoff verdict: 7 of 11 steps and levels pass
   make: *** [Makefile:155: signoff] Error 2

make exited 2. Under the old rule the same summary would also have failed,
on the three own checks, but not on the top's SIGNOFF OPEN.

3 Top sign-off
==============

The top's sign-off is open on the two items that the pending list holds,
and every other check passed. Lines from its log:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  rtl          6 of 6 items passed, 646 s
   PASS  bench        16 of 16 items passed, 890 s
   OPEN  electrical   12 of 25 items passed, 1029 s
           fail slew/func/SS: 2 pins over; worst u_merge/u_page_low/u_macro/wclk 0.1038 ns (at most 0.08)
   PASS  slack        84 of 84 items passed, 1036 s
   PASS  ir           2 of 2 items passed, 1945 s
   OPEN  routing      5 of 7 items passed, 2195 s
           fail rules/Lef58EolKeepOut/M4: 3 ...
           fail rules/Lef58EolKeepOut/M6: 8 ...
   PASS  gatesim      24 of 24 items passed, 2376 s
   PASS  drc          3 of 3 items passed, 3298 s
   PASS  mutants      2 of 2 items passed, 3418 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wob (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, antenna, faults, record

``equiv`` proved the routed netlist with the mend gate equal to the
mended RTL, ``rtl`` proved the synthesized netlist of that RTL, and the
bench, gate-level runs and mutants ran on it with ``+test=reset_stray``.
``rebuilt`` found the committed views equal to the ones built with the
gate. The figures against 1.0's run are listed below.

=========================  ====================  ====================  ===============
Figure                     wob-signoff-9 (1.0)   wob-signoff-10        Limit
=========================  ====================  ====================  ===============
setup slack                +10.8 ps              +10.8 ps              0 or more
hold slack                 +5.2 ps               +5.2 ps               0 or more
pins over 80 ps            2, 103.8 ps at SS     2, 103.8 ps at SS     none
end-of-line keep-outs      11 (M4 3, M6 8)       11 (M4 3, M6 8)       none
IR drop                    1.49% VDD, 1.46% VSS  1.49% VDD, 1.46% VSS  1.5%
power, workload            336.18 mW             336.18 mW             none
cells, synthesis           41,680                41,468                48,000
cell area                  11,625.2 um2          11,625.3 um2          -
wire length                752,619 um            752,629 um            -
die area                   71,846 um2            71,846 um2            72,400 um2
=========================  ====================  ====================  ===============

The synthesized cell count is that of the mended RTL, which sign-off
compares with the RTL; the layout itself was built from the netlist of
the RTL before the mend and carries one AND2 more. Two mutants survive, as
in wob-signoff-9: a constant bit of the slot clear in
``u_slice3.u_slots`` and the ready reset synchronizer's first stage stuck
at 1. The run wrote its figures to ``runs/signoff.csv`` as the new record.

4 Not checked
=============

The run used the default bars, not the release bars, and did not start
from a clean checkout or an empty build folder: the layouts came from the
same session's runs, whose inputs have the same content. The DRC deck ran
on the windows that the sign-off command samples. ``make context-timing``
did not run.
