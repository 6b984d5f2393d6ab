.. ----------------------------------------------------------------------
.. slice-eco-1.rst  Scan enable repair and the routed ECO stage
.. ----------------------------------------------------------------------

=================================================
slice-eco-1: scan enable repair and routed ECO
=================================================

1 Run
=====

The flow was run again from synthesis after the fix of section 4 of
slice-route-1: the placement stage now repairs the ``scan_en`` and
``test_mode`` nets with their case analysis lifted. It added 146 buffers
(243 against 97 before). An ECO stage (``flow/wob_slice/eco.tcl``) was added
on the routed database. It extracts the routed wires, repairs slew with the
same lifted case analysis, then setup and hold, and routes the changes
incrementally before the finish stage takes its database.

2 Results
=========

The larger scan enable tree moved placement enough to cost the egress
feedthrough its margin at global route. The failing paths were again
``egr_in_*`` to ``egr_out_*`` (``egr_out_data[59]`` worst), whose window is
described in slice-clock-1. The ECO on extracted wires closed them. The
stage results are listed below.

==========================  ========  ========  =========  =======  =====
Stage                       WNS (ps)  TNS (ps)  Hold (ps)  Cells    SLVT
==========================  ========  ========  =========  =======  =====
place                       +49.9     0         (ideal)    40,709   7.1%
clock (estimated wires)     +2.8      0         +4.9       45,664   4.9%
global route                -24.8     -169.7    +0.9       45,664   4.9%
after repair on routes      -22.3     -542.7    +4.9       46,240   6.3%
routed, extracted           -14.3     -47.1     -0.1       46,240   6.3%
after ECO, extracted        +2.3      0         +2.1       46,455   6.3%
==========================  ========  ========  =========  =======  =====

The ECO added 68 buffers for slew and 147 for hold, and the incremental
route ended with no router violation. The clock report of the final layout
gives an insertion of 254.4 ps at the slow corner, a skew of 48.3 ps and
5.2% of the non-leaf clock wire on M1 to M4. SLVT is 6.3% of cells.

3 Open points
=============

* The repair on global routes could not close the feedthrough (-22.3 ps),
  and only the extracted wires of the ECO did. The margin left is 2.3 ps
  at the slow corner.
* A first version of the ECO let hold repair take setup slack on extracted
  wires without a second setup repair, and ended at -10.9 ps. The stage now
  repairs setup first and hold with no margin.

4 Second sign-off of timing
===========================

``--only slack,electrical`` on this layout passed slack in every mode and
corner (setup +45.0 ps, hold +5.5 ps) and failed electrical on two items:

* slew of 98 ps at six register file clock buffers, which copied the leaf
  buffer's size and drive both 25 fF clock pins of their macro;
* 540 ports that meet logic with no buffer between.

The clock stage now gives those buffers a fixed BUFx12f, and the placement
stage buffers the ports. The flow then ended at +7.3 ps setup and +2.0 ps
hold on extracted wires, with no router violation, an insertion of 244.3 ps,
a skew of 31.3 ps, 6.7% of the non-leaf clock wire on M1 to M4 and 10.4%
SLVT cells. Sign-off had not been run again on that layout when this record
was written.
