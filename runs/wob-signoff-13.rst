.. ----------------------------------------------------------------------
.. wob-signoff-13.rst  Frozen top rebuilt and signed off at e97fef0
.. ----------------------------------------------------------------------

=====================================================================
wob-signoff-13: frozen top, judged with the frozen design's slice
=====================================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran at commit e97fef0 from a new
checkout in an empty build folder (slice-signoff-13 gives the set-up).
``make wob-finish`` rebuilt the frozen top on ``views/wob_slice_frozen``.
Its final DEF has the checksum ``44baefd6a40042f8495992522a4deeb9`` of
the layout of record, and the flow's figures are those of wob-signoff-12
(setup +9.1 ps, hold +3.7 ps, 81,348 cells, no router marker). Its GDS
merges the frozen design's slice, which ``signoff/wob_slice_frozen.toml``
signed off in the same run (slice-signoff-13, section 4), and
``signoff/wob.toml`` names that slice as its lower level.

2 Verdict
=========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 379 s
   PASS  lvs          7 of 7 items passed, 558 s
   OPEN  electrical   13 of 25 items passed, 746 s
   PASS  slack        84 of 84 items passed, 751 s
   PASS  bench        16 of 16 items passed, 1227 s
   PASS  ir           2 of 2 items passed, 1661 s
   OPEN  routing      5 of 7 items passed, 1697 s
   PASS  gatesim      24 of 24 items passed, 1890 s
   PASS  drc          3 of 3 items passed, 2850 s
           note: the deck ran on 150 of the die's 750 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2993 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 213 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wob (not signed off): 27 passed; open: routing, electrical; not applicable: lock, frozen, antenna, rebuilt, record

The open items are those of wob-signoff-12: 11 end-of-line keep-outs at
slice pin ports (M4 3, M6 8), and the two clock pins of the merge's
lower register file, ``u_merge/u_page_low/u_macro/wclk`` and ``rclk``,
at 103.8 and 103.7 ps at SS, 99.8 and 99.7 ps at TT, 97.7 and 97.6 ps at
FF, in every mode; the rows ``wob:routing`` and ``wob:electrical`` of the
pending list name them. The levels check passed on the frozen design's
slice, signed off in the same run. The figures written to the record
equal the frozen top's earlier rows: setup +10.8 ps, hold +5.2 ps, IR
drop 1.487% (10.4 mV, VDD), 336.18 mW, 41,680 cells after synthesis.
The fault check passed with the advertisement's carry fault planted.
Mutants caught 96.7% (control 95%), lines 100% and branches 99.3%.

3 Line ends
===========

The sign-off DRC passed on the default draw of windows. The project's
line-end check, on the whole GDS, found the two M6 pairs at 10 nm of
wob-signoff-12:

.. code-block:: text

   LINE-END wob M6.S.2 40 nm: 242992 shapes, 2 markers, least gap 10 nm
   M6.S.2 10 nm at (68.720, 20.368) um
   M6.S.2 10 nm at (209.264, 20.368) um
   LINE-END FAIL wob: 2 markers

The frozen layout keeps both; the row ``top-line-end`` of the pending
list gives them, and the ECO clears them (wob-eco-signoff-3).

4 Not checked
=============

The sign-off DRC ran on the default draw of windows only; the line-end
check covers the tip-to-tip rules of M4 to M7 over the whole die, and no
other rule.
