.. ----------------------------------------------------------------------
.. slice-signoff-9.rst  Slice signed off with the release bars
.. ----------------------------------------------------------------------

========================================================
slice-signoff-9: slice signed off with the release bars
========================================================

1 Run
=====

The release run, ``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` from
a clean checkout of commit 88a35c6 (tag ``v1.0``) in an empty build folder
(wob-signoff-9), built the slice from RTL to GDS and views, ran the
slice's own checks, and then ran ``signoff run signoff/wob_slice.toml -j 6
--release`` beside the top's layout stages; the sign-off took 62 minutes.
The slice's flow files are those of slice-signoff-8, and its final DEF is
byte for byte that of the make signoff run of commit 4063f71.

2 Verdict
=========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 69 s
   PASS  slack        72 of 72 items passed, 1391 s
   PASS  ir           2 of 2 items passed, 1822 s
   PASS  clocks       20 of 20 items passed, 3699 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wob_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Under the release bars every check passed. Two checks ran for the first
time: ``rebuilt`` found the committed LEF and three Liberty views equal to
the ones just built, and ``goals`` found the die area (13,008 um2 as the
command reads it) within the outline fixed at RTL freeze (13,010 um2). The
figures, from the run's report, are those of slice-signoff-8: setup
+51.0 ps and hold +8.5 ps in every mode and corner, IR drop 0.59% on VSS
and 0.53% on VDD, power 72.87 mW, 27,632 cells after synthesis.

3 Own checks
============

``make level-checks`` in the same run failed on the clock nets' 40 ps
limit, as in wob-checks-7: 44 pins over, worst 55.1 ps at the register
files' clock buffers. Clock insertion (233.4 ps), skew (25.2 ps) and the
SLVT share (7.7%) pass (wob-checks-8).
