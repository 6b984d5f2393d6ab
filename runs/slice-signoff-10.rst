.. ----------------------------------------------------------------------
.. slice-signoff-10.rst  Slice signed off after the three mends
.. ----------------------------------------------------------------------

=====================================================
slice-signoff-10: slice signed off after three mends
=====================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=1`` ran at commit 8664165 in the build folder
of that session's layout runs (wob-route-9), with its default cores. The
slice's SDC now derates every register-file master of the long-life set-up
(commit 65ef8e5). The slice's RTL did not change, and the bench holds the
new ``+test=reset_stray``. The slice was rebuilt from RTL to GDS and views
on the changed SDC: its final DEF and netlist are byte for byte those of a
build of commit a4b2e0c, and its views equal the committed ones. The
sign-off command ran beside the top's layout stages, which were up to
date, and took 31 minutes.

2 Verdict
=========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 13 s
   PASS  slack        72 of 72 items passed, 502 s
   PASS  bench        14 of 14 items passed, 652 s
   PASS  ir           2 of 2 items passed, 1041 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  clocks       20 of 20 items passed, 1846 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wob_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, with the figures of slice-signoff-9: setup +51.0 ps
and hold +8.5 ps in every mode and corner, power 72.87 mW, 27,632 cells
after synthesis, die area 13,008 um2.

3 Own checks
============

``make level-checks`` failed on the clock nets' 40 ps limit as before:
44 pins over, worst 55.1 ps at the register files' clock buffers
(``macro_clock_buffer_124009/Y``). The SLVT share is 7.7%.

4 Not checked
=============

The run used the default bars, not the release bars. The DRC deck ran on
the sampled windows that the sign-off command chooses.
