.. ----------------------------------------------------------------------
.. wob-signoff-12.rst  Frozen top rebuilt and signed off at 11b3142
.. ----------------------------------------------------------------------

=========================================================
wob-signoff-12: frozen top rebuilt, line-end check added
=========================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran at commit 11b3142 from a new
checkout in an empty build folder (slice-signoff-12 gives the set-up).
``make wob-finish`` rebuilt the frozen top. Its final DEF has the
checksum ``44baefd6a40042f8495992522a4deeb9`` of the layout of record,
and the flow's figures are those of wob-signoff-11 (setup +9.1 ps, hold
+3.7 ps, 81,348 cells, no router marker).

2 Verdict
=========

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1429 s
   OPEN  electrical   13 of 25 items passed, 1744 s
   PASS  slack        84 of 84 items passed, 1753 s
   OPEN  routing      5 of 7 items passed, 3387 s
   PASS  drc          3 of 3 items passed, 5318 s
           note: the deck ran on 150 of the die's 750 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5451 s
   PASS  faults       1 of 1 items passed, 361 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wob (not signed off): 27 passed; open: routing, electrical; not applicable: lock, frozen, antenna, rebuilt, record

The open items are those of wob-signoff-11: 11 end-of-line keep-outs at
slice pin ports and the two clock pins of the merge's lower register file
at 103.8 ps. The figures written to the record equal the frozen top's
earlier rows (setup +10.8 ps, hold +5.2 ps, 336.18 mW, 41,680 cells
after synthesis). The bench ran ``+test=advert`` in its last entry, and
the fault check passed with the advertisement's carry fault planted.
Mutants caught 96.7% (control 95%).

3 Line ends
===========

The sign-off DRC passed on the default draw of windows. The project's
line-end check, on the whole GDS, found two M6 pairs at 10 nm:

.. code-block:: text

   LINE-END wob M6.S.2 40 nm: 242992 shapes, 2 markers, least gap 10 nm
     M6.S.2 10 nm at (68.720, 20.368) um
     M6.S.2 10 nm at (209.264, 20.368) um
   LINE-END FAIL wob: 2 markers

A run of the sign-off command's DRC alone with ``--seed 1`` on the frozen
GDS of an earlier build of the same DEF (``--only drc``, 44 minutes at
four cores) drew a window over the first place and failed there:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2625 s
           fail rule/M6.S.2: 2 of 'Min. horizontal spacing between M6 : 40nm' at (68.72, 20.37) in wob, (68.72, 20.37) in wob; stock blocks have none

At both places a top wire on the track of slice pin ``ing_out_data[26]``
(slices 0 and 2) ends with its V6 pad at 57.195 um from the slice's
origin, and the pin's own wire, with its V5 pad, starts at 57.205 um. The
abstract's pin begins at 57.252 um, the inner edge of its exact band, and
the 47 nm of metal before it is in no pin or obstruction, so the router
kept 57 nm from what it saw. The frozen layout keeps both; the row
``top-line-end`` of the pending list gives them, and the ECO clears them
(wob-eco-signoff-2).
