.. ----------------------------------------------------------------------
.. wob-eco-signoff-2.rst  Response-ready ECO with pin metal stage at 11b3142
.. ----------------------------------------------------------------------

==================================================================
wob-eco-signoff-2: response-ready ECO with its pin metal stage
==================================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran at commit 11b3142 from a new
checkout in an empty build folder (slice-signoff-12 gives the set-up).
After the frozen top (wob-signoff-12), ``make response-ready-wob-layout``
built the ECO as in wob-eco-signoff-1, with one new stage after the mend.
The pin metal stage reads the slice metal that the slice's abstract leaves
out (1,267 pieces a slice, written by make from the slice's GDS and
abstract), makes each piece an obstruction on all four slices, takes the
nets that the router's check then marks, routes them again, and removes
the obstructions before the database is saved.

2 Layout
========

Lines from the ECO's layout step:

.. code-block:: text

   TIMING mend       WNS      9.1 ps  TNS        0.0 ps  hold     3.7 ps  cells  81349  SLVT 12.8%
   MEND pin metal: 5068 obstructions over 1267 pieces of 4 slices
   MEND pin metal: router markers before 307, nets touched 82: ...
   ROUTE markers after mending 0
   MEND pin metal: router markers with the obstructions 0
   ROUTE router violations 0
   TIMING final      WNS      4.4 ps  TNS        0.0 ps  hold     3.7 ps  cells  81349  SLVT 12.8%

The 307 markers were corner spacing, end-of-line spacing and end-of-line
keep-outs between top wires and the pieces. Three of the 82 nets are
clock nets. The ECO's final DEF has the checksum
``e9cee25d6a430f55000ab5b8977d5f6d``. The line-end check passes on its
GDS:

.. code-block:: text

   LINE-END wob_response_ready M4.S.2 40 nm: 798025 shapes, 0 markers
   LINE-END wob_response_ready M5.S.2 40 nm: 531330 shapes, 0 markers
   LINE-END wob_response_ready M6.S.2 40 nm: 244230 shapes, 0 markers
   LINE-END wob_response_ready M7.S.2 40 nm: 90892 shapes, 0 markers
   LINE-END PASS wob_response_ready

3 Verdict
=========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 11 s
   PASS  frozen       6 of 6 items passed, 494 s
   PASS  equiv        6 of 6 items passed, 537 s
   PASS  lvs          7 of 7 items passed, 1138 s
   PASS  bench        16 of 16 items passed, 1640 s
   OPEN  electrical   12 of 25 items passed, 1785 s
   PASS  slack        84 of 84 items passed, 1793 s
   PASS  ir           2 of 2 items passed, 2096 s
   PASS  gatesim      24 of 24 items passed, 3264 s
   OPEN  routing      5 of 7 items passed, 3825 s
   PASS  drc          3 of 3 items passed, 5489 s
   PASS  mutants      2 of 2 items passed, 5579 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wob_response_ready (not signed off): 28 passed; open: routing, electrical; not applicable: lock, antenna, faults, record

The frozen check passed with one cell added and none removed, resized or
moved, and counted 2,452 nets rerouted against 86 in wob-eco-signoff-1:
the router moves neighbours of the nets that it routes again. The open
items are the frozen top's, at the same places: 11 end-of-line keep-outs
at slice pin ports and two register-file clock pins at 103.8 ps. Setup
slack is +10.2 ps (from +10.8) and hold +4.7 ps (from +5.2), power
336.19 mW, 753,090 um of wire; these rows of the record were written
again. The committed Liberty views of the top are those of this layout.
Mutants caught 96.7% (control 95%). The fault of the advertisement's
adder is not planted here, because this configuration reads patched
copies of the sources that the fault's patch does not reach; the frozen
top's and the slice's configurations plant it.

4 Not checked
=============

The flat run on this layout misses setup on ``fab_be[0]`` by 11.9 ps
(6.3 ps before the pin metal stage) and on ``iommu_rsp_ready`` by 0.9 ps,
which met before (wob-checks-11). The sign-off DRC ran on the default
draw of windows only; the line-end check covers the tip-to-tip rules of
M4 to M7 over the whole die, and no other rule. The context timing of the
slices under the top's wires was not run on this layout.
