.. ----------------------------------------------------------------------
.. slice-sizing.rst  First synthesis of the slice and its entry count
.. ----------------------------------------------------------------------

=====================================
Run record: slice sizing (synthesis)
=====================================

1 Result
========

The slice was synthesized by the flow's synthesis script (slow corner, every
threshold-voltage flavour, the 1.176 ns clock with the long-life derates,
registers kept) at three entry counts. The RTL is that of commit fd8259e,
with only ``SLICE_ENTRIES`` changed.

The counts below exclude the register files. Macro area is that of the
register-file abstracts (8.36 x 33.6 um for 128x64, 8.36 x 28.0 um for
64x64).

=============  ========  ==========  ========================  ============
Entries        Cells     Registers   Macros                    Cell area
=============  ========  ==========  ========================  ============
96             27,701    6,237       10 x 128x64               3,766 um2
128            30,845    6,941       10 x 128x64               4,202 um2
192            38,840    8,938       10 x 128x64, 10 x 64x64   5,378 um2
=============  ========  ==========  ========================  ============

2 Decision
==========

``SLICE_ENTRIES`` is set to 96, the count nearest the 26,000-cell estimate
of a slice (1,701 cells over it, against 4,845 at 128). Each field still
fits one 128x64 register file, with 32 of its 128 rows unused, so a slice
has ten macros and the block 44 (40 in the slices, 4 at the top). The
block buffers 384 writes, and the miss coverage scales with that count.

At 192 entries every field needs a second macro, and the slice would hold
20 (84 in the block).

3 Notes
=======

An earlier trial with the RTL designer's own synthesis settings (register
merging allowed, a 1.050 ns clock without derates) gave 23,165, 25,775 and
32,835 cells at 96, 128 and 192 entries. The flow's script keeps every
register so that sign-off can pair them with the RTL, and its figures are
the ones used. The register files have typical-only timing views, so any
timing figure that depends on them is an estimate.
