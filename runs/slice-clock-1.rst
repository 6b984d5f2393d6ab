.. ----------------------------------------------------------------------
.. slice-clock-1.rst  Clock tree and repair of the slice at two corners
.. ----------------------------------------------------------------------

===================================================
slice-clock-1: clock tree and two-corner repair
===================================================

1 Run
=====

The clock stage was run on the placed slice (WNS +54 ps at the slow corner
with ideal clocks). The tree was built with the register files taken off the
clock net, and each register file was then hung on a buffer of its own, a
sibling of the nearest leaf buffer of the ungated tree. After the tree the
constraints were read again with ``clock_tree_built`` set, so that the port
budgets count from the mean register arrival, and setup and hold were
repaired with the slow and fast corners loaded together. The runs that
decided the stage's settings are listed below. Timing is on estimated wires.

=====  ===================================  ===========  ========  ==========  =========  ============
Run    Change                               Latency      WNS (ps)  TNS (ps)    Hold (ps)  Hold buffers
=====  ===================================  ===========  ========  ==========  =========  ============
A      LVT tree, hold margin 15 ps          236-248 ps   +4.3      0           -7.7       4,600
B      hold margin 5 ps                     236-248 ps   +1.4      0           -7.7       3,353
C      hold may take setup slack, then      236-248 ps   -19.6     -3,084      +4.9       3,392
       setup repaired again
D      SLVT tree buffers                    194-204 ps   -0.0      0           +4.9       (not kept)
E      SRAMs on pin tracks (route fix)      191-213 ps   +2.3      0           +4.9       2,974
=====  ===================================  ===========  ========  ==========  =========  ============

2 Diagnosis
===========

Every path that missed in runs A to C was an egress feedthrough, from
``egr_in_*`` through the slice's OR gate to ``egr_out_*``. Both ports count
from the same reference register, and the timer applies the early and late
derates to that register's clock path at both ends without removing the
common part (the report shows 0 ps of reconvergence pessimism). The
feedthrough therefore has a window whose width shrinks as the tree grows:

* hold at the fast corner needs the feedthrough to last longer than the
  spread of the reference pin's clock arrival plus the 8 ps uncertainty;
* setup at the slow corner leaves it 150 ps less that spread.

Run B's worst hold path shows the numbers (fast corner, LVT tree)::

     133.01  clock network delay (propagated)     launch, early
     161.90  data arrival time                    egr_out_data[350]
     161.51  clock network delay (propagated)     capture, late
     169.51  data required time
      -7.61  slack (VIOLATED)

With the LVT tree the spread was 28.5 ps at the fast corner and 50 ps at the
slow one, so the feedthrough had to last 37 ps at the fast corner and at most
about 100 ps at the slow one. The slow-to-fast delay ratio of the cells is
2.0 to 2.7, so the window was nearly closed, and the repair gave up either
hold (A, B) or setup (C).

3 Fix
=====

The tree was built from SLVT buffers, which cut the latency by about 20%
and the spread with it. With the hold margin at 5 ps and hold repair allowed
to take setup slack before a second setup repair, both checks were met
(run D). Clock cells add about 400 SLVT cells, and the SLVT share stayed near
9% of cells.

The latency from the ``clk`` port is now about 200 ps (247 ps at the slow
corner once extracted, section 4 of slice-route-1), below the 350 ps planned
for the slice within the top's 600 ps. A longer tree would close the egress
window again: at 350 ps the spread alone would take about 66 ps of the
feedthrough's 150 ps at the slow corner.

4 Open points
=============

* The egress window depends on the timer taking the reference pin's clock
  derates without reconvergence credit. The constraints of the egress chain
  should be reviewed with that in mind, since the top will see the same
  effect on each slice's feedthrough.
* Hold repair added about 3,000 buffers, nearly all on port paths, whose
  budgets have a hold bound of 0 ps against the mean arrival.
