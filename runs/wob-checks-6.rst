.. ----------------------------------------------------------------------
.. wob-checks-6.rst  Own checks on the top of trial M8
.. ----------------------------------------------------------------------

===============================================
wob-checks-6: own checks on the top of trial M8
===============================================

1 Run
=====

The project's own checks ran on both levels as ``make signoff`` built them
from a clean checkout of commit c2bedd1 (trial M8 of wob-route-5; the
top's final DEF is byte for byte the trial's). The slice's checks and the
top's floorplan check ran inside ``make signoff``; that run was stopped
when its top sign-off began (wob-signoff-7), and the top's other checks
were run again by the same steps (``make wob-floorplan-check wob-flat
wob-level-checks scan-shift four-state``), then ``make context-timing``,
which ``make signoff`` does not run. The results are listed below.

==========================  =======================================================  ========================
Check                       Result                                                   Target
==========================  =======================================================  ========================
flat timing, eight runs     **setup -7.6 ps (func, SS), missed** on one port path;   ``make wob-flat``
                            hold +7.0 ps (func, FF); every other mode and corner
                            met (section 2)
clock insertion, slow       508.9 ps, limit 600 ps, port to every sink of both       ``make wob-level-checks``
                            levels (38,094 sinks)
clock skew, flat            92.8 ps slow, 80.1 ps fast, limit 100 ps                 ``make wob-level-checks``
non-leaf clock on M1-M4     1.1% of 28,788 um, limit 10%                             ``make wob-level-checks``
SLVT share                  12.8% of 81,277 cells, limit 28%                         ``make wob-level-checks``
clock transition, flat      **211 pins of clock nets over 40 ps at SS, missed**      ``make wob-level-checks``
                            (section 3)
floorplan                   outline 293.06 x 245.16 um (1.195:1), channels 11.52     ``make wob-floorplan-check``
                            to 11.97 um, slices in a row, pin edges, register
                            files, layers: all pass
scan shift                  9 chains of the top and the slice's 8 shift exactly in   ``make scan-shift``
                            their length (4,880 and 908 cycles)
four-state                  no control output unknown after reset, RTL and final     ``make four-state``
                            netlist
slice clock and threshold   insertion 233.4 ps, skew 25.2 ps, SLVT 7.7%: pass;       ``make level-checks``
                            **44 pins of clock nets over 40 ps, missed** (worst
                            55.1 ps)
slice timing in context     all four slices pass (section 4)                         ``make context-timing``
==========================  =======================================================  ========================

2 Flat timing
=============

Each mode and corner ran in a session of its own, with the top's final
netlist and parasitics and each slice's own routed netlist and parasitics
under its instance.

==========  ======  ==========  ==========
Mode        Corner  Setup (ps)  Hold (ps)
==========  ======  ==========  ==========
func        slow    **-7.6**    +27.4
func        fast    +275.2      +7.0
func_bol    slow    +62.6       +27.4
func_bol    fast    +310.0      +9.6
shift       slow    +313.8      +27.4
shift       fast    +755.2      +7.0
shift_bol   slow    +360.3      +27.4
shift_bol   fast    +777.5      +9.6
==========  ======  ==========  ==========

The one miss is the path from the payload register ``u_merge/fab_be[31]``
to its output port. The register stands at y = 212.2 um, west of the east
register files, and its pin at y = 168.3 um, beyond them; the ECO stage's
design repair drove the wire through ten repeaters round the register
files, where no cell can stand over them (wob-route-5). The flow's own
timing reads the path met (+2.3 ps): its port budget counts from the mean
clock arrival at the top's registers, and the flat run's from the mean
over both levels' registers. The sign-off command's slack check, which
reads the slices by their views, passes (wob-signoff-6). The miss stands
in ``signoff/pending`` (top-flat-setup).

3 Clock transitions
===================

The specification limits every pin of a clock net to 40 ps at SS. The
check reads the flat run's violators report at SS (``func``), which holds
both levels. 211 pins are over: 176 in the four slices (44 each, the
slice's own figure) and 35 on the top. The worst are the clock pins of the
merge's lower register file (100.9 ps), whose clock buffer legalization
took 30 um from its pins, where the rows between the register files and
slice 3 have no free site; then the leaf buffers behind one of the page
table's clock gates (77.6 ps), which the gate drives over a long wire. In
the slice the worst are the register files' clock buffers (55.1 ps, a
BUFx12f driving two 25 fF clock pins); trial S of wob-route-5 brought the
slice to 8 pins (41.2 ps) by sizing them, and was not adopted. Both misses
stand in ``signoff/pending``. The sign-off command's clock check reads the
registers' clock pins at TT against 60 ps and passes; its slew check reads
every pin at SS against 80 ps, and counts the register file's clock pins
(102.0 ps there) among its 76 pins (wob-signoff-6).

4 Slice timing in context
=========================

Each slice was extracted alone and again with the top's routed wires over
it, each corner in a session of its own, in the ``func`` mode. The top's
wires are cut back from each slice pin by the width of the abstract's exact
band, within which a pin's own metal is part of the pin.

=========  ===========================  ===========================  ======
Slice      Setup, alone / context (ps)  Hold, alone / context (ps)   Result
=========  ===========================  ===========================  ======
u_slice0   11.4 / 11.2                  1.1 / 1.2                    pass
u_slice1   11.4 / 11.3                  1.1 / 1.1                    pass
u_slice2   11.4 / 10.8                  1.1 / 1.3                    pass
u_slice3   11.4 / 10.4                  1.1 / 1.4                    pass
=========  ===========================  ===========================  ======

5 Not checked
=============

* The context check runs in the ``func`` mode only, and leaves out the
  top's wires within 1.5 um of each slice pin.
* The clock transition check reads the flat run of the ``func`` mode at
  SS only.
