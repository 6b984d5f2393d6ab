.. ----------------------------------------------------------------------
.. wob-eco-signoff-3.rst  Response-ready ECO on the mended slice at e97fef0
.. ----------------------------------------------------------------------

=====================================================================
wob-eco-signoff-3: response-ready ECO on the mended slice
=====================================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran at commit e97fef0 from a new
checkout in an empty build folder (slice-signoff-13 gives the set-up).
After the frozen top (wob-signoff-13), ``make response-ready-wob-layout``
built the ECO from the frozen close database with the mended slice:

* the mend stage puts the AND2 of ``iommu_rsp_ready`` in front of the
  buffer that drives the port alone, so that the port keeps its buffer;
* the pin metal stage reads the slice metal outside the abstract that the
  top was laid out on, and the mended slice's abstract outside it (1,412
  pieces a slice), makes each piece an obstruction on all four slices,
  and routes again the nets that the router's check then marks; the nets
  with a pin over its slew limit less 10% on the frozen route are routed
  first, so that they give way last (trial C of wob-eco-1).

2 Layout
========

Lines from the ECO's layout step:

.. code-block:: text

   MEND u_iommu_port/response_ready_mend placed at 160.33 244.89 um, 0.7 um from the midpoint
   TIMING mend       WNS      9.1 ps  TNS        0.0 ps  hold     3.7 ps  cells  81349  SLVT 12.8%
   MEND pin metal: 35 slew and capacitance violators before_route
   MEND pin metal: 109 pins over the limits less margin on the frozen route
   MEND pin metal: 5648 obstructions over 1412 pieces of 4 slices
   MEND pin metal: router markers before 379, nets touched 131: ...
   MEND pin metal: 44 nets with little slew to spare give way last
   ROUTE markers after mending 0
   MEND pin metal: 16 nets slowed by the route over the limits less margin: ...
   MEND pin metal: 35 slew and capacitance violators routed
   MEND pin metal: router markers with the obstructions 0
   ROUTE router violations 0
   TIMING final      WNS      4.5 ps  TNS        0.0 ps  hold     3.8 ps  cells  81349  SLVT 12.8%

The 35 violators before and after the route are the same pins, all of
clock nets, over their 40 ps limit in the flow's extraction. Of the pins
of the 16 nets that the route left slower than on the frozen route, over
the limits less margin, only ``clkbuf_10_10_0_clk/A`` on
``clknet_9_8_0_clk`` is over its limit, 43.4 ps against 41.2 ps on the
frozen route, and it is among those 35. The ECO's final DEF has the checksum
``2c405f574886a7cde250ea17106c2535``. The line-end check passes on its
GDS:

.. code-block:: text

   LINE-END wob_response_ready M4.S.2 40 nm: 799123 shapes, 0 markers
   LINE-END wob_response_ready M5.S.2 40 nm: 532574 shapes, 0 markers
   LINE-END wob_response_ready M6.S.2 40 nm: 245712 shapes, 0 markers
   LINE-END wob_response_ready M7.S.2 40 nm: 91836 shapes, 0 markers
   LINE-END PASS wob_response_ready

3 Verdict
=========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  frozen       6 of 6 items passed, 270 s
   PASS  lvs          7 of 7 items passed, 595 s
   OPEN  electrical   13 of 25 items passed, 826 s
   PASS  slack        84 of 84 items passed, 831 s
   PASS  bench        16 of 16 items passed, 1034 s
   OPEN  routing      5 of 7 items passed, 1679 s
   PASS  ir           2 of 2 items passed, 1862 s
   PASS  gatesim      24 of 24 items passed, 1907 s
   PASS  drc          3 of 3 items passed, 2779 s
           note: the deck ran on 150 of the die's 750 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2974 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wob_response_ready (not signed off): 28 passed; open: routing, electrical; not applicable: lock, antenna, faults, record

The frozen check passed with one cell added and none removed, resized or
moved, the clock tree and placement unchanged, and 2,886 nets rerouted.
The electrical check fails on the two clock pins of the merge's lower
register file only, ``u_merge/u_page_low/u_macro/wclk`` and ``rclk`` at
103.8 and 103.7 ps at SS, which the frozen top has: no data pin is over
80 ps, and the port buffer item passes, since the gate stands in front
of the port's buffer. The routing check's 11 end-of-line keep-outs are
the frozen top's. The rows ``wob_response_ready:electrical`` and
``wob_response_ready:routing`` of the pending list cover them, and the
run's pending-pins step read every failing pin named in its row:

.. code-block:: text

   PENDING-PINS wob_slice: no electrical item fails
   PENDING-PINS wob:electrical: 2 failing pins, 2 named by wob:electrical
   PENDING-PINS wob_response_ready:electrical: 2 failing pins, 2 named by wob_response_ready:electrical
   PENDING-PINS wob_slice_frozen: no electrical item fails
   PENDING-PINS top-clock-transition: 35 failing pins, 35 named by top-clock-transition
   PENDING-PINS PASS: every pending row names exactly the pins that fail under it

Setup slack is +11.2 ps and hold +5.3 ps, IR drop 1.489% (10.4 mV, VDD)
and 1.458% (VSS), power 336.55 mW, 753,676 um of wire, 41,468 cells
after synthesis of the patched RTL; these rows of the record were written
again. The committed Liberty views of the top are those of this layout.
Mutants caught 96.7% (control 95%), lines 100% and branches 99.3%. The
fault of the advertisement's adder is not planted here, because this
configuration reads patched copies of the sources that the fault's patch
does not reach; the frozen top's and the slice's configurations plant
it.

4 Not checked
=============

The sign-off DRC ran on the default draw of windows only; the line-end
check covers the tip-to-tip rules of M4 to M7 over the whole die, and no
other rule. The context timing of the slices under the top's wires was
not run on this layout. The ECO was placed and repaired on the slice's
views from before its clock mend stage; it is timed and signed off with
the mended slice's views.
