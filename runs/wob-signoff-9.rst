.. ----------------------------------------------------------------------
.. wob-signoff-9.rst  Release run of 1.0 with the release bars
.. ----------------------------------------------------------------------

===================================================
wob-signoff-9: release run of 1.0 with release bars
===================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` ran from a clean
checkout of commit 88a35c6 (tag ``v1.0``) in an empty build folder,
``build/`` a link to a new folder under ``/var/cache``, with its default
cores, on a machine shared with CI and the trials of wob-route-8. It ran
in 73 minutes:

* the slice from RTL to GDS and views, its own checks, and its sign-off
  with the release bars (slice-signoff-9, SIGNOFF PASS);
* the top from synthesis to GDS beside it. The flow's final report reads
  setup +9.1 ps, hold +3.7 ps, 81,348 cells and no router marker, and the
  final DEF and netlists of both levels are byte for byte those of the
  make signoff run of commit 4063f71 (wob-signoff-8);
* the top's own checks and the hand-off (wob-checks-8).

The top's sign-off stopped at once with SIGNOFF ERROR: the sign-off
command writes the record only in a run of its own and refuses
``--record`` together with ``--release``, both of which the make rule
passed. The top's sign-off with the release bars then ran alone in the
same checkout and build folder, ``signoff run signoff/wob.toml -j 6
--release`` (94 minutes), on the same layout. ``make signoff`` now passes
``--release`` without ``--record`` (commit 308bd42), and the record check
compares the run's figures with ``runs/signoff.csv``.

2 Summary
=========

``build/signoff/summary.txt`` at the end of ``make signoff``:

.. code-block:: text

   slice-layout       pass  (make finish, build/signoff/slice-layout.log)
   slice-checks       FAIL  (make level-checks, build/signoff/slice-checks.log)
   top-layout         pass  (make wob-finish, build/signoff/top-layout.log)
   signoff-wob_slice  SIGNOFF PASS  (build/signoff/wob_slice)
   signoff-wob        SIGNOFF ERROR  (build/signoff/wob)
   top-floorplan      pass  (make wob-floorplan-check, build/signoff/top-floorplan.log)
   top-flat-timing    FAIL  (make wob-flat, build/signoff/top-flat-timing.log)
   top-checks         FAIL  (make wob-level-checks, build/signoff/top-checks.log)
   scan-shift         pass  (make scan-shift, build/signoff/scan-shift.log)
   four-state         pass  (make four-state, build/signoff/four-state.log)
   handoff            pass  (make handoff, build/signoff/handoff.log)

The three failed own checks are those of wob-checks-7, with the same
figures (wob-checks-8).

3 Top sign-off with the release bars
====================================

The run failed under the release bars on the two items that the pending
list holds open, and passed every other check. Lines from its log:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 10 s
   FAIL  electrical   13 of 25 items passed, 2080 s
           fail slew/func/SS: 2 pins over; worst u_merge/u_page_low/u_macro/wclk 0.1038 ns (at most 0.08),
                u_merge/u_page_low/u_macro/rclk 0.1037 ns
   PASS  slack        84 of 84 items passed, 2088 s
   FAIL  routing      5 of 7 items passed, 2822 s
           fail rules/Lef58EolKeepOut/M4: 3 ...
           fail rules/Lef58EolKeepOut/M6: 8 ...
   PASS  ir           2 of 2 items passed, 2919 s
   PASS  drc          3 of 3 items passed, 5256 s
           note: the deck ran on 150 of the die's 750 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5405 s
   PASS  clocks       32 of 32 items passed, 5593 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL wob (not signed off): 29 passed; failed: routing, electrical; not applicable: frozen, antenna, faults

Its figures are those of wob-signoff-8, and the record check found all 22
within their bounds:

=========================  ============================  ===================
Figure                     Value                         Limit
=========================  ============================  ===================
setup slack                +10.8 ps, every mode and      0 or more
                           corner
hold slack                 +5.2 ps                       0 or more
pins over 80 ps            2 in every mode and corner,   none
                           103.8 ps at SS
end-of-line keep-outs      11 (M4 3, M6 8)               none
IR drop                    1.49% VDD, 1.46% VSS          1.5%
power, workload            336.18 mW                     none
die area                   71,846 um2                    72,400 um2 (goal)
cells, synthesis           41,680                        48,000 (size bar)
write rate, in and out     54.42 GB/s                    54.4 GB/s
latency                    9 cycles                      10 cycles
=========================  ============================  ===================

Two checks ran at the top for the first time: ``rebuilt`` found the
committed LEF and three Liberty views of the top equal to the ones just
built, and ``goals`` found the die area inside the outline fixed at RTL
freeze. Two mutants survive, as in wob-signoff-8: a constant bit of the
slot clear in ``u_slice3.u_slots`` and the ready reset synchronizer's first
stage stuck at 1. The DRC deck ran on 150 of the die's 750 windows.

4 Not checked
=============

The run wrote no record (``runs/signoff.csv`` is wob-signoff-8's, which
the record check compared against). ``make context-timing`` did not run in
it. The top's release sign-off ran outside the ``make signoff`` call, in the
same checkout and build folder.
