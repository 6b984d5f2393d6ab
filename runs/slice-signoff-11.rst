.. ----------------------------------------------------------------------
.. slice-signoff-11.rst  Slice signed off from a clean checkout of 78b06e2
.. ----------------------------------------------------------------------

==============================================================
slice-signoff-11: slice signed off from a clean checkout
==============================================================

1 Run
=====

``make signoff`` ran at commit 78b06e2 from a new checkout in an empty
build folder (``build/`` a link to a new folder under ``/var/cache``),
with its default cores, on a machine running nothing else. The slice's
sources are those of slice-signoff-10. The slice was built from RTL to
GDS and views (``make finish``, 3 minutes), and its own checks ran. The
sign-off command then ran beside the top's layout and the ECO (27
minutes). The flow's final report reads setup +14.0 ps and hold +2.7 ps
with 47,091 cells, as in slice-eco-2.

2 Verdict
=========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 15 s
   PASS  lvs          7 of 7 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  bench        14 of 14 items passed, 518 s
   PASS  electrical   25 of 25 items passed, 661 s
   PASS  slack        72 of 72 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 836 s
   PASS  clocks       20 of 20 items passed, 1599 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wob_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, and the record check found all 19 figures equal to
the record: setup +51.0 ps and hold +8.5 ps in every mode and corner,
power 72.87 mW, 27,632 cells after synthesis, die area 13,008 um2. The
rebuilt check found the committed LEF and Liberty views equal to the ones
just built.

3 Own checks
============

``make level-checks`` failed on the clock nets' 40 ps limit as before:
44 pins over, worst 55.1 ps at the register files' clock buffers
(``macro_clock_buffer_124009/Y``). Clock insertion, skew and the M1-M4
share pass; the SLVT share is 7.7% of 47,091 cells.

4 Not checked
=============

The run used the default bars, not the release bars. The DRC deck ran on
the sampled windows that the sign-off command chooses. The slice's final
DEF was not compared with an earlier build's file by checksum; its views
and the record's figures were.
