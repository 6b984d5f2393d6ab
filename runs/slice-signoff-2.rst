.. ----------------------------------------------------------------------
.. slice-signoff-2.rst  Whole sign-off of the slice on the current bench
.. ----------------------------------------------------------------------

=================================================
slice-signoff-2: whole sign-off again, PASS
=================================================

1 Run
=====

The whole sign-off command ran again on the slice's routed layout of
slice-eco-2, unchanged since slice-signoff-1, after the bench gained two
runs' worth of new checks (commit 5a0c2d0), with ``signoff run
signoff/wob_slice.toml -j 4 --record``. It took 57 minutes beside the
top's own sign-off run. The slice's layout, netlist and views are those of
slice-signoff-1; the abstract that the top reads was rewritten from the
same database (wob-place-5).

2 Verdict
=========

Every check that applies passed, as listed below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  crossings    4 of 4 items passed, 768 s
   PASS  routing      6 of 6 items passed, 1317 s
   PASS  bench        14 of 14 items passed, 1474 s
   PASS  rtl          6 of 6 items passed, 1481 s
   PASS  ir           2 of 2 items passed, 1617 s
   PASS  slack        72 of 72 items passed, 1640 s
   PASS  gatesim      22 of 22 items passed, 2350 s
   PASS  drc          3 of 3 items passed, 2371 s
   PASS  mutants      2 of 2 items passed, 2601 s
   SIGNOFF PASS wob_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures written to ``runs/signoff.csv`` equal those of slice-signoff-1
(setup +51.0 ps, hold +8.5 ps, 72.46 mW, 54.42 GB/s each way, 9 cycles of
latency), so the file is unchanged.
