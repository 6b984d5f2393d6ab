.. ----------------------------------------------------------------------
.. slice-context-1.rst  Slice timing under the top's wires, first runs
.. ----------------------------------------------------------------------

===================================================
slice-context-1: slice timing under the top's wires
===================================================

1 Cause
=======

The top routes its own signals over the slices on M4 to M7, between the
slice's own wires. The slice was extracted and signed off alone, so neither
its sign-off nor the top's flat timing, which reads the slice's own SPEF,
sees the capacitance that the top's wires add to the slice's nets.

2 Check
=======

``make context-timing`` reads the slice's final database with one corner's
libraries and its constraints in the chosen mode (``CONTEXT_MODE``, func by
default), extracts it alone and times it. It then takes the top's regular
wiring on M4 to M7 that overlaps one slice instance from the newer of the
top's route and final DEF, clips it to the instance and moves it into the
slice's frame. The pieces become special wires of one added net, marked as
signal, without pins, and the slice is extracted and timed again. Setup is
checked at the slow corner and hold at the fast one, each slice and corner
in a session of its own.

The extractor refuses shapes of two nets that touch. The top's wires end on
the slice's pins, so every context piece is cut back from a pin on its
layer by the layer's spacing. Via metal of the top is left out.

The figures of each run are listed below.

================  ==================================================
Figure            Meaning
================  ==================================================
setup, hold       worst slack at the run's corner
clock_first       earliest clock arrival at a register clock pin
clock_last        latest clock arrival at a register clock pin
clock_spread      clock_last less clock_first
================  ==================================================

Arrivals are the late ones at the slow corner and the early ones at the
fast corner. A run fails when the slack in context is below
``CONTEXT_MIN_SLACK`` (0 ps), when a file is missing, when no top wire lies
over the instance, when extraction fails, or when no slice net gains more
than 1% in capacitance.

3 Synthetic context
===================

Until the top was routed, the check ran on wiring made by
``make context-fixture`` from the slice's own clock nets. The normal case
copies every second M5 and M6 clock segment one track to the low side,
where the free track is confirmed against the slice's wires, vias and
straps. The tight case takes both sides of every segment and adds M7 over
each M5 segment. The table below gives u_slice0 at both corners in func
mode.

=========  ======  ============  ===========  ===========  ========================
Case       Corner  Figure        Alone (ps)   Context      clknet_4_11__f_clk (fF)
=========  ======  ============  ===========  ===========  ========================
normal     slow    setup         11.4         10.7         14.56 to 18.45 (+26.7%)
normal     slow    clock_spread  25.2         27.7
normal     fast    hold          1.1          0.6
normal     fast    clock_spread  19.6         21.0
tight      slow    setup         11.4         6.7          14.56 to 29.26 (+100.9%)
tight      slow    clock_spread  25.2         26.6
tight      fast    hold          1.1          -1.7
tight      fast    clock_spread  19.6         21.6
=========  ======  ============  ===========  ===========  ========================

The tight case fails as intended::

  CONTEXT u_slice0  func     fast hold          alone      1.1 ps  context     -1.7 ps  change   -2.8 ps
  FLOW-FAIL: hold of u_slice0 in context is -1.7 ps, below 0.0 ps

The other three slices give the same figures for the same fixture, which
shows that each instance's position is taken from the top's components.
The stale route DEF of the top, which carries no regular wiring, fails with
"no wires of the top on M4 M5 M6 M7 lie over u_slice0".

4 Top's route
=============

The check then ran on a copy of the top's route DEF of 06:17 (sha256
289f6805a0a0...), whose route left 3,973 router violations. The table
below gives each slice in func mode, with the slice net whose capacitance
rose most.

========  ===========  ===========  ===========  ===========  ======  ===================================
Slice     Setup alone  Setup        Hold alone   Hold         Result  Largest rise (fF)
          (ps)         context      (ps)         context
========  ===========  ===========  ===========  ===========  ======  ===================================
u_slice0  11.4         10.3         1.1          1.6          pass    net6485, 2.05 to 4.35 (+112%)
u_slice1  11.4         -            1.1          -            FAIL    extraction refused
u_slice2  11.4         10.2         1.1          1.7          pass    net6982, 4.42 to 6.99 (+58%)
u_slice3  11.4         10.8         1.1          1.7          pass    net15946, 5.39 to 8.31 (+54%)
========  ===========  ===========  ===========  ===========  ======  ===================================

The clock arrival moved by at most 1.3 ps and the spread by at most
0.4 ps. The clock nets rose by 2.6% to 5.3%, since the abstract keeps the
top's wires 0.2 um from them. The worst setup and hold paths are egress
feedthroughs from egr_in to egr_out, port to port. Their wires
gain capacitance in context, which costs setup and adds to hold.

At u_slice1 the extractor refused the layout, because the top's wires
touch the slice's own wires of egr_out_be[33], egr_out_data[332] and
ing_out_be[32]. These are shorts of the top's route, which its own check
lists against u_slice1, for example::

  violation type: Short
  	srcs: net:net32845 inst:u_slice1
  	bbox = (137.9730, 209.2800) - (138.0420, 209.3120) on Layer M6

With the eight top nets that the route check lists as shorted to u_slice1
taken out of a copy of the DEF, u_slice1 gives setup 10.9 ps and hold
1.5 ps in context. This is a diagnostic only. The check stays failed
until the top's route is clean over u_slice1.

Note that the top's M6 wires run on the tracks next to net6485, 32 nm from
its edges on both sides along its 14 um. The abstract's M6 obstruction of
that wire (27.685 to 42.035 um by 37.312 to 37.344 um) is grown by 7 nm at
its ends and not at all across it, so the growth by two spacings does not
hold across the slice's wires.

5 Not checked
=============

Via metal of the top is left out, which understates the context
capacitance slightly. Points that follow a via on the same path are
counted and left out, and none were found. The other modes were not run.

Note that the slice's figures alone differ from those of its finish stage
(setup 14.0 ps, hold 2.7 ps), which loads both corners in one session. The
check loads one corner a session, as the views do, and compares alone and
in context within the same session.
