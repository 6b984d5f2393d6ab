.. ----------------------------------------------------------------------
.. wob-checks-2.rst  Own checks on the second routed top
.. ----------------------------------------------------------------------

===================================================
wob-checks-2: own checks on the second routed top
===================================================

1 Run
=====

The project's own checks ran on the top of wob-route-2 (final netlist, DEF
and parasitics of ``make wob-finish`` at commit c0a90e2, after its ECO
stage) and on the slice of slice-signoff-3, both built from an empty build
folder. The results are listed below, each with its make target.

==========================  =======================================================  ======
Check                       Result                                                   Target
==========================  =======================================================  ======
flat timing, eight runs     setup and hold kept in every mode at both corners        ``make wob-flat``
clock insertion, slow       518.1 ps, limit 600 ps, port to every sink of both       ``make wob-level-checks``
                            levels (38,094 sinks)
clock skew, flat            **132.8 ps slow (missed)**, 68.3 ps fast, limit 100 ps   ``make wob-level-checks``
non-leaf clock on M1-M4     0.9% of 31,140 um, limit 10%                             ``make wob-level-checks``
SLVT share                  14.3% of 84,988 cells, limit 28%                         ``python3 scripts/vt_share.py``
floorplan                   outline 1.195:1, channels 11.52 to 11.97 um, slices in   ``make wob-floorplan-check``
                            a row, pin edges, register files, layers: all pass
scan shift                  9 chains (8 through the four slices, 4,747 to 4,752     ``make scan-shift``
                            flops each, and the register-clock chain of 60) shift
                            exactly in their length; the slice's 8 chains too
four-state                  no control output unknown after reset, RTL and final     ``make four-state``
                            netlist
slice timing in context     all four slices pass (section 3)                         ``make context-timing``
==========================  =======================================================  ======

2 Flat timing and clock
=======================

Each mode and corner ran in a session of its own, with the top's final
netlist and parasitics and each slice's own routed netlist and parasitics
under its instance. The worst slacks are listed below.

==========  ======  ==========  ==========
Mode        Corner  Setup (ps)  Hold (ps)
==========  ======  ==========  ==========
func        slow    +4.1        +27.4
func        fast    +276.3      +7.1
func_bol    slow    +63.4       +27.4
func_bol    fast    +299.3      +8.9
shift       slow    +361.3      +27.4
shift       fast    +779.4      +7.1
shift_bol   slow    +404.6      +27.4
shift_bol   fast    +799.4      +8.9
==========  ======  ==========  ==========

The flat skew misses its limit at the slow corner. The late arrivals of
38,087 sinks lie between 385.4 and 458.4 ps (73.1 ps apart), and seven lie
above 500 ps: the owner-tag flops ``u_slot_manager/g_slot[113].owner[0:6]``,
whose clock comes from one leaf buffer through a long wire (51 ps of that
leaf at the fast corner). In the final layout that buffer
(``clkbuf_leaf_0_u_slot_manager__06185_``) stands at y = 47.0 um, 13 um
south of its clock gate and 20 to 28 um south of the seven flops it drives. The same sinks set the three hold misses that the
ECO stage repaired. The make target stops at the failing clock figure, so
the threshold-voltage share was run on its own.

3 Slice timing in context
=========================

Each slice was extracted alone and again with the top's routed wires over
it, each corner in a session of its own, in the ``func`` mode. The results
are listed below; the slices' own figures are those of the flow's timer on
one corner.

=========  ===========================  ===========================  ======
Slice      Setup, alone / context (ps)  Hold, alone / context (ps)   Result
=========  ===========================  ===========================  ======
u_slice0   11.4 / 11.1                  1.1 / 1.4                    pass
u_slice1   11.4 / 11.1                  1.1 / 1.3                    pass
u_slice2   11.4 / 10.8                  1.1 / 1.4                    pass
u_slice3   11.4 / 10.6                  1.1 / 1.7                    pass
=========  ===========================  ===========================  ======

Slice 1, which the shorts of wob-route-1 had kept from extraction, now
extracts and passes.

4 Not checked
=============

The items below were not run or do not hold.

* Every figure rests on a route with 508 router markers, whose faults the
  extraction kept.
* The context check runs in the ``func`` mode only.
* The skew miss was not repaired: a new clock tree would need the route
  and the whole sign-off run again.
