.. ----------------------------------------------------------------------
.. wob-route-9.rst  Response-port mend: new run, then ECO
.. ----------------------------------------------------------------------

===========================================================
wob-route-9: response-port mend, new run and ECO
===========================================================

1 Cause
=======

``iommu_rsp_ready`` came straight from its own reset synchronizer copy,
while the response register behind it is reset by the top's unit reset, one
flop behind the core synchronizer. A stray response transferred at the
first edge with ready at 1 was dropped uncounted (``+test=reset_stray``).
The RTL now takes ready as the AND of the synchronizer copy and the unit
reset (commit 6e4a8cc). The change is one gate, and the layout had to carry
it. Two ways were tried, both from commit 6e4a8cc's sources with the
register-file derate of commit 65ef8e5 in both SDCs.

2 New run
=========

The unchanged flow synthesized the mended RTL to 41,476 cells, against
41,688 for the RTL before it, and the placement and routes took their own
course from there. The flow's figures at each stage are listed below.

=============  ==========  ==========  =========  ========  ====================================
Stage          WNS (ps)    TNS (ps)    Hold (ps)  Cells     Route
=============  ==========  ==========  =========  ========  ====================================
clock          +39.6       0           +6.0       72,813    -
global route   -113.6      -3,301      -22.9      72,813    675 gcells over capacity
after repair   -42.8       -315        +6.1       78,902    836 gcells over, congestion 850
route          -5.9        -6          +7.5       78,902    94 router violations
ECO, fix       -121.1      -1,078      +5.8       79,911    94 router violations
=============  ==========  ==========  =========  ========  ====================================

The route's violations are mostly M6 shorts (48) and end-of-line keep-outs
(14) in a column about 49 um from each slice's west edge (x = 60.7, 131.1
and 201.2 um), where the slice abstract leaves 6 to 16 horizontal tracks
per gcell for the top's wires over the slice. After repair, 374 of the 836
gcells over capacity lie within 1 um of that column (48 to 50 um from the
west edge). The layout of record has 117 of its 528 there and routes
clean. The ECO stage's repair on
extracted wires left a BUFx3 driving 34.8 fF at 196 ps slew on the slot
manager's revoke path (-121.1 ps), and the port's new gate stood 175 ps of
buffers from its synchronizer (``rst_n`` to ``iommu_rsp_ready`` at
-22.9 ps). The run was stopped in its close stage. Its flow files are those
of commit 65ef8e5 with the RTL of 6e4a8cc, so it rebuilds from that commit.

3 ECO on the layout of record
=============================

The layout stages now start from the netlist of a copy of the RTL with the
mend (``eco/response_ready.patch``) taken back. That netlist equals the one
of the layout of record byte for byte, and the stages through close rebuild
that layout byte for byte (``close.def`` equal to a build of commit
a4b2e0c). A new stage, mend, then adds the gate on the routed database: an
AND2x2 whose inputs are the port's synchronizer net and the net of the unit
reset tree of true polarity whose driver lies nearest the port, placed at
the port and routed incrementally. Lines from its log:

.. code-block:: text

   MEND unit reset taken from net25992, driver 3.8 um from the port, of 146 nets of true polarity
   MEND u_iommu_port/response_ready_mend placed at 161.46 244.35 um, 0.7 um from its first site
   ROUTE markers after mending 0
   TIMING mend       WNS      9.1 ps  TNS        0.0 ps  hold     3.7 ps  cells  81349  SLVT 12.8%
   ROUTE router violations 0

The gate's two paths at SS in ``func`` are listed below.

================================  =========  ==========
Path                              Slack      Slew at port
================================  =========  ==========
``core_rst_n`` to the port        +24.8 ps   57.8 ps
``rst_n`` to the port             +231.4 ps  44.1 ps
================================  =========  ==========

The flow's final report reads setup +9.1 ps and hold +3.7 ps, as the layout
of record, with 81,349 cells and no router marker. The stage stops when
the database does not hold what it edits: run from a copy of the script
with the flop's name changed, it ended with ``FLOW-FAIL: no flop
core_rst_n_missing`` and exit 1, and the reversed patch fails on a copy of
the RTL that already lacks the mend (``Unreversed patch detected!``, exit
1). The sign-off of both
levels on this layout is wob-signoff-10 and slice-signoff-10.

4 Not checked
=============

The new run's close stage did not end, so its final figures are unknown.
No other placement of the mended netlist was tried.
