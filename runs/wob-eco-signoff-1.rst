.. ----------------------------------------------------------------------
.. wob-eco-signoff-1.rst  Response-ready ECO built and signed off at 78b06e2
.. ----------------------------------------------------------------------

===================================================================
wob-eco-signoff-1: response-ready ECO on the frozen top, signed off
===================================================================

1 Run
=====

``make signoff`` ran at commit 78b06e2 from a new checkout in an empty
build folder, with its default cores (slice-signoff-11 gives the set-up).
The ECO mends the response port's reset: ``iommu_rsp_ready`` rises only
once the top's unit reset has released the response register behind it,
which ``+test=reset_stray`` of the bench checks. After the frozen top's
layout (wob-signoff-11), ``make response-ready-wob-layout`` built the ECO
in ``build/wob_response_ready`` in 2 minutes:

* ``eco/response_ready.patch`` applied forward to a copy of the RTL,
  testbench and design description, and the design description rewritten
  to name the copies;
* the copy's synthesis for sign-off's comparison (41,476 cells by the
  synthesis tool's count);
* the frozen top's close database copied as the ECO's start;
* the mend stage, which adds one AND2 at ``iommu_rsp_ready`` in place of
  the fill cell under its site, and routes its nets incrementally;
* the final database, GDS, netlist, SPEF and views from the mend.

The sign-off command then ran ``signoff/wob_response_ready.toml``, which
includes the same locked limits file as the frozen top, beside the frozen
top's sign-off and the own checks (wob-checks-10), and took 42 minutes.

2 Mend
======

Lines from the ECO's layout step:

.. code-block:: text

   MEND unit reset taken from net25992, driver 3.8 um from the port, of 146 nets of true polarity
   MEND fill cells removed for the gate: FILLER_905_2990
   MEND u_iommu_port/response_ready_mend placed at 161.46 244.35 um, 0.7 um from the midpoint
   ROUTE markers after mending 0
   TIMING mend       WNS      9.1 ps  TNS        0.0 ps  hold     3.7 ps  cells  81349  SLVT 12.8%
   ROUTE router violations 0

The ECO's final DEF has the checksum ``44dd3af65436e20685c7d2726c8b8b0c``.

3 Frozen check and goals
========================

The configuration's ``[frozen]`` table starts from the frozen top's close
DEF and keeps ports, pins, pin order, outline, clock tree and placement.
The fill cell under the gate's site is the one exception, named in the
configuration: it gives way to the gate. The check's items and figures,
and the goals of the mend, are listed below.

=================  ==========  ================
Item or figure     Value       Result
=================  ==========  ================
ports              0 changes   pass
pins               0 changes   pass
pin order          0 changes   pass
outline            0 changes   pass
clock tree         0 changes   pass
placement          0 changes   pass
cells added        1           pass, at most 1
cells removed      0           pass, at most 0
cells resized      0           pass, at most 0
cells moved        0           pass, at most 0
nets rerouted      86          -
=================  ==========  ================

4 Verdict
=========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  frozen       6 of 6 items passed, 253 s
   PASS  lvs          7 of 7 items passed, 591 s
   PASS  rtl          6 of 6 items passed, 787 s
   PASS  bench        16 of 16 items passed, 857 s
   OPEN  electrical   12 of 25 items passed, 925 s
           fail slew/func/SS: 2 pins over; worst u_merge/u_page_low/u_macro/wclk 0.1038 ns (at most 0.08) ...
   PASS  slack        84 of 84 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1437 s
   PASS  gatesim      24 of 24 items passed, 1499 s
   OPEN  routing      5 of 7 items passed, 1548 s
           fail rules/Lef58EolKeepOut/M4: 3 ...
           fail rules/Lef58EolKeepOut/M6: 8 ...
   PASS  drc          3 of 3 items passed, 2420 s
   PASS  mutants      2 of 2 items passed, 2568 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN wob_response_ready (not signed off): 30 passed; open: routing, electrical; not applicable: antenna, faults

The sign-off is open on the frozen top's two items, which the mend leaves
as they are: the same 11 end-of-line keep-outs at the same coordinates,
and the same two register-file clock pins at 103.8 ps at SS (rows
``wob_response_ready:routing`` and ``wob_response_ready:electrical`` of
the pending list). Every other check passed. ``equiv`` proved the routed
netlist with the gate equal to the patched RTL, ``rtl`` proved the
synthesized netlist of that RTL, and the bench, gate-level runs and
mutants ran with ``+test=reset_stray``. ``rebuilt`` found the committed
top views equal to the ECO's. The record check found all 22 figures
equal to the ECO's rows of ``runs/signoff.csv``: setup +10.8 ps and hold
+5.2 ps, power 336.18 mW, 41,468 cells after synthesis as sign-off counts
them, 81,349 placed cells, cell area 11,625.3 um2, 752,629 um of wire.
Mutants caught 96.7% (control 95%), coverage 100% of lines and 99.3% of
branches.

5 Not checked
=============

The run used the default bars, not the release bars. The DRC deck ran on
the sampled windows that the sign-off command chooses. The failure of the
ECO's own steps on a bad input was seen at commit 044ccf2, not in this
run: a patch that no longer applies stops the source step and leaves no
copy, and ``tests/flow/test_eco_design.py`` fails on a changed copy of the
design description's script.
