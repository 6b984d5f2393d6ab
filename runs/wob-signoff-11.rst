.. ----------------------------------------------------------------------
.. wob-signoff-11.rst  Frozen top rebuilt and signed off at 78b06e2
.. ----------------------------------------------------------------------

==========================================================
wob-signoff-11: frozen top rebuilt from a clean checkout
==========================================================

1 Run
=====

``make signoff`` ran at commit 78b06e2 from a new checkout in an empty
build folder, with its default cores (slice-signoff-11 gives the set-up).
The top's RTL, testbench, design description and layout scripts are the
frozen design's: release 1.0's top, without the response port's mend,
which is now the ECO's patch (wob-eco-signoff-1). ``make wob-finish``
built the frozen top from synthesis to GDS in 17 minutes. The sign-off
command ran ``signoff/wob.toml``, which includes the locked limits, beside
the ECO's sign-off and the own checks (wob-checks-10), and took 42
minutes.

2 Layout
========

The flow's figures at each stage are those of wob-route-6's trial R3.
Lines from the layout step's log:

.. code-block:: text

   TIMING place      WNS     56.4 ps  TNS        0.0 ps  cells  65331  SLVT  7.9%
   TIMING clock      WNS     40.8 ps  TNS        0.0 ps  hold     5.9 ps  cells  72601  SLVT 11.1%
   ROUTE repaired global route with 528 gcells over capacity, WNS -36.0 ps
   TIMING close_before WNS      2.3 ps  TNS        0.0 ps  hold     3.3 ps  cells  81273  SLVT 12.8%
   TIMING final      WNS      9.1 ps  TNS        0.0 ps  hold     3.7 ps  cells  81348  SLVT 12.8%
   ROUTE router violations 0

The close stage's and the final DEF have the checksum
``44baefd6a40042f8495992522a4deeb9``, which the layout of record's final
DEF had in the earlier build folder, compared when the frozen design was
restored (commit 044ccf2). The frozen design rebuilds its database byte
for byte from a clean checkout.

3 Verdict
=========

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 468 s
   PASS  equiv        6 of 6 items passed, 520 s
   PASS  bench        16 of 16 items passed, 714 s
   OPEN  electrical   13 of 25 items passed, 857 s
           fail slew/func/SS: 2 pins over; worst u_merge/u_page_low/u_macro/wclk 0.1038 ns (at most 0.08) ...
   PASS  slack        84 of 84 items passed, 862 s
   PASS  ir           2 of 2 items passed, 1458 s
   OPEN  routing      5 of 7 items passed, 1484 s
           fail rules/Lef58EolKeepOut/M4: 3 ...
           fail rules/Lef58EolKeepOut/M6: 8 ...
   PASS  gatesim      24 of 24 items passed, 1579 s
   PASS  drc          3 of 3 items passed, 2445 s
   PASS  mutants      2 of 2 items passed, 2542 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN wob (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, antenna, rebuilt, faults

The sign-off is open on the two rows of the pending list that it names,
``wob:routing`` and ``wob:electrical``, with the figures of wob-signoff-9
(release 1.0): 11 end-of-line keep-outs at slice pins (M4 3, M6 8) and the
two clock pins of the merge's lower register file at 103.8 ps at SS,
99.8 ps at TT and 97.7 ps at FF. Every other check passed. The record
check found all 22 figures equal to the frozen top's rows of
``runs/signoff.csv``: setup +10.8 ps and hold +5.2 ps, power 336.18 mW,
41,680 cells after synthesis, 81,348 placed cells, cell area
11,625.2 um2, 752,619 um of wire. Mutants caught 96.7% (control 95%),
coverage 100% of lines and 99.3% of branches.

``rebuilt`` does not apply: the committed top views are those of the
layout handed off, which the ECO's configuration compares.

4 Not checked
=============

The run used the default bars, not the release bars. The DRC deck ran on
the sampled windows that the sign-off command chooses.
