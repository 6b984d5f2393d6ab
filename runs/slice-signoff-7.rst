.. ----------------------------------------------------------------------
.. slice-signoff-7.rst  Slice signed off in make signoff
.. ----------------------------------------------------------------------

==================================================
slice-signoff-7: slice signed off in make signoff
==================================================

1 Run
=====

``make signoff`` ran from a clean checkout of commit c2bedd1 in an empty
build folder. It built the slice from RTL to GDS and views in 4 minutes
(``make finish``), ran the slice's own checks, and then ran
``signoff run signoff/wob_slice.toml -j 6`` beside the top's layout
stages; the sign-off took 56 minutes. The slice's final DEF and netlist
are byte for byte those of slice-signoff-6 (and of slice-signoff-3).

2 Verdict
=========

.. code-block:: text

   PASS  clocks       20 of 20 items passed, 3360 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures are those of slice-signoff-6: setup +51.0 ps and hold +8.5 ps
in every mode and corner, IR drop 0.59%, power 72.87 mW, 27,632 cells
after synthesis; the record check compared them with ``runs/signoff.csv``.

3 Own checks
============

``make level-checks`` in the same run failed on the clock nets' 40 ps
limit (44 pins over, worst 55.1 ps at the register files' clock buffers);
clock insertion (233.4 ps), skew (25.2 ps) and the SLVT share (7.7%)
pass (wob-checks-6).
