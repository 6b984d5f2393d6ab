.. ----------------------------------------------------------------------
.. wob-checks-1.rst  Own checks on the first routed top
.. ----------------------------------------------------------------------

==========================================
wob-checks-1: own checks on the routed top
==========================================

1 Run
=====

The project's own checks ran on the top of wob-route-1 (final netlist,
DEF and parasitics of ``make wob-finish``, extracted with the route's
faults kept) and on the signed-off slice of slice-signoff-1. The results
are listed below, each with its make target.

==========================  =======================================================  ======
Check                       Result                                                   Target
==========================  =======================================================  ======
flat timing, eight runs     setup and hold kept in every mode at both corners        ``make wob-flat``
clock insertion, slow       505.5 ps, limit 600 ps, port to every sink of both       ``make wob-level-checks``
                            levels (37,962 sinks)
clock skew, flat            77.3 ps slow, 57.8 ps fast, limit 100 ps                 ``make wob-level-checks``
non-leaf clock on M1-M4     1.1% of 27,251 um, limit 10%                             ``make wob-level-checks``
SLVT share                  14.2% of 80,837 cells, limit 28%                         ``make wob-level-checks``
floorplan                   outline 1.195:1, channels 11.52 to 11.97 um, slices in   ``make wob-floorplan-check``
                            a row, pin edges, register files, layers: all pass
scan shift                  9 chains (8 through the four slices, 4,731 to 4,735     ``make scan-shift-wob``
                            flops each, and the register-clock chain of 59) shift
                            exactly in their length
four-state                  no control output unknown after reset, RTL and final     ``make four-state``
                            netlist
slice timing in context     see below                                                ``make context-timing``
==========================  =======================================================  ======

2 Flat timing
=============

Each mode and corner ran in a session of its own, with the top's final
netlist and parasitics and each slice's own routed netlist and parasitics
under its instance. The worst slacks are listed below.

==========  ======  ==========  ==========
Mode        Corner  Setup (ps)  Hold (ps)
==========  ======  ==========  ==========
func        slow    +26.6       +25.2
func        fast    +282.4      +6.2
func_bol    slow    +100.6      +27.4
func_bol    fast    +302.1      +7.9
shift       slow    +379.9      +25.2
shift       fast    +794.6      +6.2
shift_bol   slow    +418.7      +27.4
shift_bol   fast    +813.0      +7.9
==========  ======  ==========  ==========

Each run fails when setup at the slow corner or hold is below
``FLAT_MIN_SLACK`` (0 ps). With it set to 30 ps, the ``func`` run at the
slow corner failed as it must::

   FLOW-FAIL: setup of func at slow is 26.6 ps, below 30 ps

The worst setup end is inside the top, as in its own timing. The slices'
SPEF files were extracted alone, so these figures leave out the coupling of
the top's wires over the slices, which the context check measures.

3 Slice timing in context
=========================

Each slice was extracted alone and again with the top's routed wires over
it, each corner in a session of its own, in the ``func`` mode. The results
are listed below. The slice's own figures here are those of the flow's
timer on one corner, lower than the sign-off command's (+51.0 ps and
+8.5 ps).

=========  ===========================  ===========================  ======
Slice      Setup, alone / context (ps)  Hold, alone / context (ps)   Result
=========  ===========================  ===========================  ======
u_slice0   11.4 / 10.3                  1.1 / 1.6                    pass
u_slice1   -                            -                            fail
u_slice2   11.4 / 10.2                  1.1 / 1.7                    pass
u_slice3   11.4 / 10.8                  1.1 / 1.7                    pass
=========  ===========================  ===========================  ======

The extraction of u_slice1 in context stops at the top's shorts to its own
wires (for example to ``egr_out_be[33]``), so the check fails there until
the route is clean over slice 1. Clock arrival moved by at most 1.3 ps.

4 Not checked
=============

The items below were not run or do not hold.

* Every figure rests on a route with 3,973 router markers, 771 of them
  shorts, whose faults the extraction kept.
* The context check runs in the ``func`` mode only.
