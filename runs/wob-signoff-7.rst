.. ----------------------------------------------------------------------
.. wob-signoff-7.rst  make signoff from a clean checkout
.. ----------------------------------------------------------------------

=======================================================
wob-signoff-7: make signoff from a clean checkout
=======================================================

1 Run
=====

``make signoff`` ran from a clean clone of commit c2bedd1 in an empty build
folder (``build/`` a link to a new folder under ``/var/cache``), with its
default cores. It built the slice (4 minutes), ran the slice's own checks,
then the slice's sign-off (slice-signoff-7, 56 minutes) beside the top's
layout from synthesis to GDS (39 minutes, on a machine shared with other
runs), and began the top's sign-off and own checks.

The checkout still held the pending list and record file of the previous
round, which the top's sign-off reads when it starts, so the run was
stopped a minute into that step. The checkout was moved to commit
ce89047, which changes only ``signoff/pending`` and ``runs/signoff.csv``
(the figures that wob-signoff-6 wrote on the same layout), and the two
stopped steps were run again by the same commands in the same folder:
``signoff run signoff/wob.toml -j 10 --out build/signoff/wob`` (with ten
cores in place of six, 57 minutes) and the own checks' make steps
(wob-checks-6). The layouts are byte for byte those of trial M8 (slice and
top final DEF, slice netlist), compared with ``md5sum``.

2 Summary
=========

``build/signoff/summary.txt`` at the end:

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
   signoff-wob        SIGNOFF OPEN  (build/signoff/wob)

``make signoff`` therefore fails. The three failed own checks are the
clock nets' 40 ps limit in the slice (44 pins) and flat (211 pins), and
flat setup (-7.6 ps on one port path); wob-checks-6 gives them.

3 Top sign-off
==============

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN wob (not signed off): 28 passed; open: routing, electrical;
   not applicable: frozen, antenna, rebuilt, faults

Every figure equals wob-signoff-6's: setup +9.8 ps and hold +3.5 ps in
every mode and corner, power 336.1 mW, IR 1.487%, DRC in 150 of 750
windows and LVS pass, routing open on the same 11 end-of-line keep-outs
and electrical on the same 76 slew pins at SS (22 at TT, 8 at FF). The
record check, which wob-signoff-6 did not compare, passes here against the
figures that run wrote.
