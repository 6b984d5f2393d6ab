.. ----------------------------------------------------------------------
.. wob-checks-3.rst  Own checks on the third routed top
.. ----------------------------------------------------------------------

==================================================
wob-checks-3: own checks on the third routed top
==================================================

1 Run
=====

The project's own checks ran on the top of wob-route-3 and on its slice,
both built by ``make signoff`` from a clean checkout (wob-signoff-3 gives
the commits). In that run the flat timing step stopped at its first miss,
so the clock checks that read its arrivals did not run. The step was
changed to run every mode and corner and to write the arrivals before it
judges slack (commit 426473f), and ``make wob-flat wob-level-checks`` then
ran on the same layout. The results are listed below, each with its make
target.

==========================  =======================================================  ======
Check                       Result                                                   Target
==========================  =======================================================  ======
flat timing, eight runs     **setup missed in func (-84.1 ps) and func_bol           ``make wob-flat``
                            (-21.7 ps) at the slow corner**; hold kept everywhere
clock insertion, slow       461.4 ps, limit 600 ps, port to every sink of both       ``make wob-level-checks``
                            levels (38,094 sinks)
clock skew, flat            80.7 ps slow, 54.0 ps fast, limit 100 ps                 ``make wob-level-checks``
non-leaf clock on M1-M4     1.2% of 31,627 um, limit 10%                             ``make wob-level-checks``
SLVT share                  13.2% of 81,030 cells, limit 28%                         ``make wob-level-checks``
floorplan                   outline 1.195:1, channels 11.52 to 11.97 um, slices in   ``make wob-floorplan-check``
                            a row, pin edges, register files, layers: all pass
scan shift                  9 chains of the top and the slice's 8 shift exactly in   ``make scan-shift``
                            their length (4,880 and 908 cycles)
four-state                  no control output unknown after reset, RTL and final     ``make four-state``
                            netlist
slice timing in context     all four slices pass (section 4)                         ``make context-timing``
==========================  =======================================================  ======

2 Flat timing
=============

Each mode and corner ran in a session of its own, with the top's final
netlist and parasitics and each slice's own routed netlist and parasitics
under its instance. The worst slacks are listed below.

==========  ======  ==========  ==========
Mode        Corner  Setup (ps)  Hold (ps)
==========  ======  ==========  ==========
func        slow    **-84.1**   +24.5
func        fast    +292.4      +7.4
func_bol    slow    **-21.7**   +27.4
func_bol    fast    +305.1      +9.2
shift       slow    +313.3      +24.5
shift       fast    +758.3      +7.4
shift_bol   slow    +358.0      +27.4
shift_bol   fast    +778.9      +9.2
==========  ======  ==========  ==========

Every failing path starts at ``rst_n`` and ends at a synchronous-reset flop
inside slice 0, under the constraint ``set_max_delay -ignore_clock_latency``
of one core period from that port. The worst runs 770 ps in the top
(through 19 repeaters and the core reset synchronizer's output gate) and
467 ps inside the slice, against 1,153 ps:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_slice0/u_payload_hop.take$_SDFF_PP0_
    711.86 v u_core_reset_sync/rebuffer58553/Y (BUFx3_ASAP7_75t_SL)
    769.76 v u_slice0/input14009/Y (BUFx4_ASAP7_75t_R)
   1237.06   data arrival time
   1152.98   data required time
    -84.08   slack (VIOLATED)

The slice's timing view folds the slice's own clock insertion into the
setup time of its ``rst_n`` pin (375 to 395 ps), and the constraint leaves
all clock insertion out, so the top's timer and the sign-off command, which
both time the slice by that view, see this path about 100 ps better than
the flat timer. A budget for the slices' reset pins, taken from the
constraint and the slices' own reset paths, would let the top's flow see
and repair it.

3 Clock
=======

The flat skew now keeps its limit: the 271 clock gates of the smallest
size whose registers lie over 15 um apart were strengthened before the
trees were built, and the owner gate of slot 113, whose seven flops set
the 132.8 ps of wob-checks-2, is among them.

4 Slice timing in context
=========================

Each slice was extracted alone and again with the top's routed wires over
it, each corner in a session of its own, in the ``func`` mode. The results
are listed below; the slices' own figures are those of the flow's timer on
one corner.

=========  ===========================  ===========================  ======
Slice      Setup, alone / context (ps)  Hold, alone / context (ps)   Result
=========  ===========================  ===========================  ======
u_slice0   11.4 / 11.2                  1.1 / 1.3                    pass
u_slice1   11.4 / 11.3                  1.1 / 1.1                    pass
u_slice2   11.4 / 10.0                  1.1 / 1.4                    pass
u_slice3   11.4 / 10.5                  1.1 / 1.6                    pass
=========  ===========================  ===========================  ======

5 Not checked
=============

The items below were not run or do not hold.

* Every figure rests on a route with 378 router markers, whose faults the
  extraction kept.
* The flat setup misses above were not repaired, since a repair changes the
  route that the sign-off run of record judged.
* The context check runs in the ``func`` mode only.
