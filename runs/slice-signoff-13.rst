.. ----------------------------------------------------------------------
.. slice-signoff-13.rst  Slice with its clock mend stage, signed off at e97fef0
.. ----------------------------------------------------------------------

====================================================================
slice-signoff-13: slice with its clock mend stage, signed off
====================================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran at commit e97fef0 from a new
checkout in an empty build folder, with its default cores. The slice's RTL
is unchanged. Its layout has a new stage after the ECO stage, the clock
mend (``flow/wob_slice/clock_mend.tcl``), on the routed database:

* each register file's ``wclk`` moves from the file's one BUFx12f to a
  BUFx12f of its own on the same parent net, placed beside the first;
* in rounds, the driver of every clock net with a pin over 38 ps at
  either corner (2 ps under the specification's 40 ps) goes one size up
  (BUFx4, BUFx6f, BUFx8, BUFx12f, BUFx16f, BUFx24), each round legalized
  with every other cell locked, routed incrementally and extracted, until
  no such driver can grow.

``make finish level-checks`` rebuilt the slice in about two minutes; its
final DEF has the checksum ``0bfc021fdb68079219c3d183c0bc238c``.

2 Layout
========

Lines from the clock mend stage:

.. code-block:: text

   CLOCK before: 55 clock pins over 38.0 ps, worst 55.1 ps, 13 drivers
   CLOCK 10 register file clock pins moved to a buffer of their own
   CLOCK round 1: clkbuf_4_14__f_clk BUFx6f_ASAP7_75t_SL -> BUFx8_ASAP7_75t_SL
   CLOCK round 1: clkbuf_4_16__f_clk BUFx6f_ASAP7_75t_SL -> BUFx8_ASAP7_75t_SL
   CLOCK round 1: clkbuf_4_11__f_clk BUFx16f_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL
   CLOCK round 2: 41 clock pins over 38.0 ps, worst 40.5 ps, 4 drivers
   CLOCK round 2: clkbuf_4_14__f_clk BUFx8_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL
   CLOCK round 2: clkbuf_4_16__f_clk BUFx8_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL
   CLOCK round 2: clkbuf_4_8__f_clk BUFx12f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL
   CLOCK round 3: 5 clock pins over 38.0 ps, worst 38.4 ps, 1 drivers
   CLOCK clkbuf_4_11__f_clk is already a BUFx24_ASAP7_75t_SL
   CLOCK 4 clock drivers sized up
   ROUTE router violations 0
   TIMING clock_mend WNS     11.4 ps  TNS        0.0 ps  hold     1.4 ps  cells  47101  SLVT  7.8%
   TIMING final      WNS     11.5 ps  TNS        0.0 ps  hold     1.7 ps  cells  47101  SLVT  7.8%

The slice's own checks (``make level-checks``) pass:

.. code-block:: text

   insertion slow (ps)                  233.5     350.0  ok
   skew slow (ps)                        26.1     100.0  ok
   non-leaf wire on M1-M4 (%)             2.5      10.0  ok
   VT PASS SLVT 7.8% of 47101 cells
   CLOCK TRANSITION (wob_slice, final report, worst corner): no clock pin over 40 ps

The clock pins nearest the limit are the inputs of
``macro_clock_buffer_124009`` and of its ``wclk`` twin, 38.39 ps at SS, on
the net of ``clkbuf_4_11__f_clk``, which is already the largest buffer;
then leaf buffer inputs of the same net at 38.27 ps and below. Before the
stage the final report had 44 clock pins over 40 ps: the ten register
file buffers' outputs at 54.4 to 55.1 ps, their twenty clock pins at 41.5
to 42.9 ps, and fourteen inputs on the nets of ``clkbuf_4_14`` and
``clkbuf_4_16`` at up to 41.2 ps (slice-signoff-12).

The line-end check passed on the GDS (M4 111,696, M5 63,198 and M6 17,575
merged shapes, no pair under 40 nm). ``make slice-frozen-views`` built the
slice without the clock mend stage in a folder of its own and wrote views
equal byte for byte to ``views/wob_slice_frozen``; the same step failed
on a copy of those views with one byte added (``FROZEN-VIEWS FAIL:
wob_slice_fast.lib differs``). The picture ``slice-route.png`` is of this
layout.

3 Verdict
=========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 30 s
   PASS  lvs          7 of 7 items passed, 125 s
   PASS  electrical   25 of 25 items passed, 687 s
   PASS  slack        72 of 72 items passed, 689 s
   PASS  routing      6 of 6 items passed, 884 s
   PASS  drc          3 of 3 items passed, 960 s
           note: the deck ran on 36 of the die's 138 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1167 s
   PASS  clocks       20 of 20 items passed, 1978 s
   PASS  faults       1 of 1 items passed, 197 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wob_slice: 30 passed; not applicable: lock, frozen, antenna, levels

Setup slack is +51.0 ps and hold +7.1 ps in every mode and corner, power
72.96 mW, IR drop 0.69% (4.8 mV), 27,632 cells after synthesis and
47,101 placed. Mutants caught 96.7% (control 100%), lines 100% and
branches 98.8%. The committed views in ``views/wob_slice`` are those of
this layout.

4 Frozen design's slice
=======================

``make slice-frozen-views`` built the slice without its clock mend stage
in ``build/wob_slice_frozen``; its final DEF has the checksum
``66307cb1844f9faef76cd19cc785295d``, and its views equal
``views/wob_slice_frozen`` byte for byte. ``signoff/wob_slice_frozen.toml`` signed it off in the
same run, as the lower level of the frozen top:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 806 s
   PASS  slack        72 of 72 items passed, 809 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  clocks       20 of 20 items passed, 1838 s
   PASS  faults       1 of 1 items passed, 195 s
   SIGNOFF PASS wob_slice_frozen: 29 passed; not applicable: lock, frozen, antenna, levels, record

Setup slack is +51.0 ps and hold +8.5 ps, power 72.87 mW, IR drop
0.59%; 17 figures were written to the record. That slice's own final
report has 44 clock pins over 40 ps at its worst corner, worst
``macro_clock_buffer_124009/Y`` at 55.1 ps, which the sign-off's
electrical check does not judge (section 5).

5 Not checked
=============

The sign-off command's electrical check does not judge clock pins against
the constraints' 40 ps limit on clock paths (its worst pin here is a data
pin at 70.3 ps against 80 ps); that limit is judged by the slice's own
clock transition check on the flow's final report and extraction, at the
slow and fast corners of the ``func`` constraints.
The sign-off DRC ran on 36 of 138 windows.
