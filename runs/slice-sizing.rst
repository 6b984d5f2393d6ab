.. ----------------------------------------------------------------------
.. slice-sizing.rst  First synthesis of the slice and its entry count
.. ----------------------------------------------------------------------

=====================================
Run record: slice sizing (synthesis)
=====================================

1 Result
========

The slice was synthesized at the slow corner with every threshold voltage
flavour, against a 1.050 ns clock (the 1.176 ns period less the aging derate
and the setup uncertainty), at three entry counts. The RTL is that of commit
1245b50.

The cell counts below exclude the register files. Macro area is that of the
fakeregfile abstracts.

=============  ========  ==========  =============  ===================
Entries        Cells     Registers   Macros         Area (um2)
=============  ========  ==========  =============  ===================
96             23,165    -           10 x 128x64    -
128            25,775    6,934       10 x 128x64    6,348 (2,752 macro)
192            32,835    -           10 x 128x64,   -
                                     10 x 64x64
=============  ========  ==========  =============  ===================

2 Decision
==========

``SLICE_ENTRIES`` stays at 128, which is the count nearest the 26,000-cell
estimate of a slice. Each field then fits one 128x64 register file, so a
slice has ten macros and the block 44 (40 in the slices, 4 at the top).

At 192 entries every field needs a second macro, and the slice would hold 20.
At 96 the ten 128-row macros would stay with a quarter of their rows unused.

3 Notes
=======

The timing figures of this run are the synthesis tool's own layout estimate
and were not used for the decision. The register files have typical-only
timing views, so any figure that depends on them is an estimate.
