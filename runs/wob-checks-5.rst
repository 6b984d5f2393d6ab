.. ----------------------------------------------------------------------
.. wob-checks-5.rst  Own checks on the top of trial K
.. ----------------------------------------------------------------------

==================================================
wob-checks-5: own checks on the top of trial K
==================================================

1 Run
=====

The project's own checks ran on the top of trial K of wob-route-4, the
layout of this round's record, and on its slice, each with its make target
in the worktree that built the layout. Its flow files are those of commit
fc19d89. ``make wob-level-checks`` stopped at the clock report's miss, so
its threshold-voltage step was run on its own
(``python3 scripts/vt_share.py build/wob/final.def --max-slvt 28``). The
results are listed below.

==========================  =======================================================  ======================
Check                       Result                                                   Target
==========================  =======================================================  ======================
flat timing, eight runs     setup +4.9 ps (func, SS), hold +4.9 ps (func, FF);       ``make wob-flat``
                            every mode and corner met (section 2)
clock insertion, slow       471.6 ps, limit 600 ps, port to every sink of both       ``make wob-level-checks``
                            levels (38,094 sinks)
clock skew, flat            **103.5 ps slow, missed** (limit 100 ps); 61.3 ps fast   ``make wob-level-checks``
non-leaf clock on M1-M4     0.9% of 29,406 um, limit 10%                             ``make wob-level-checks``
SLVT share                  15.2% of 84,318 cells, limit 28%                         ``scripts/vt_share.py``
floorplan                   outline 1.195:1, channels 11.52 to 11.97 um, slices in   ``make wob-floorplan-check``
                            a row, pin edges, register files, layers: all pass
scan shift                  9 chains of the top and the slice's 8 shift exactly in   ``make scan-shift``
                            their length (4,880 and 908 cycles)
four-state                  no control output unknown after reset, RTL and final     ``make four-state``
                            netlist
slice timing in context     all four slices pass (section 4)                         ``make context-timing``
==========================  =======================================================  ======================

2 Flat timing
=============

Each mode and corner ran in a session of its own, with the top's final
netlist and parasitics and each slice's own routed netlist and parasitics
under its instance.

==========  ======  ==========  ==========
Mode        Corner  Setup (ps)  Hold (ps)
==========  ======  ==========  ==========
func        slow    +4.9        +27.0
func        fast    +265.8      +4.9
func_bol    slow    +72.9       +27.0
func_bol    fast    +280.6      +9.6
shift       slow    +369.2      +27.0
shift       fast    +766.2      +4.9
shift_bol   slow    +411.7      +27.0
shift_bol   fast    +787.1      +9.6
==========  ======  ==========  ==========

3 Clock
=======

The flat skew at the slow corner, taken between the latest and earliest
late arrivals, misses its limit by 3.5 ps: the latest sink is the owner
register of slot 56 in the slot manager (471.6 ps) and the earliest a
payload register of slice 3 (368.1 ps). Trial J, from the same flow but the
previous abstract, had 72.7 ps (wob-checks-4); the top's tree is rebuilt
in every trial, and this draw left the slot manager's gated branches late.
The miss stands in ``signoff/pending`` (top-clock-skew). The sign-off
command's own clock checks, which time the slices by their views, pass
(wob-signoff-5).

4 Slice timing in context
=========================

Each slice was extracted alone and again with the top's routed wires over
it, each corner in a session of its own, in the ``func`` mode. The top's
wires are cut back from each slice pin by the width of the abstract's exact
band, within which a pin's own metal is part of the pin.

=========  ===========================  ===========================  ======
Slice      Setup, alone / context (ps)  Hold, alone / context (ps)   Result
=========  ===========================  ===========================  ======
u_slice0   11.4 / 11.0                  1.1 / 1.3                    pass
u_slice1   11.4 / 11.2                  1.1 / 1.2                    pass
u_slice2   11.4 / 10.4                  1.1 / 1.3                    pass
u_slice3   11.4 / 10.0                  1.1 / 1.5                    pass
=========  ===========================  ===========================  ======

5 Not checked
=============

The items below were not run or do not hold.

* The checks ran in the worktree of trial K, not by ``make signoff`` from a
  clean checkout.
* The context check runs in the ``func`` mode only, and leaves out the top's
  wires within 1.5 um of each slice pin.
