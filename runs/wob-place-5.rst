.. ----------------------------------------------------------------------
.. wob-place-5.rst  Top routed over the slices, payload registers by row
.. ----------------------------------------------------------------------

==========================================================
wob-place-5: routing over the slices and the payload rows
==========================================================

1 Cause
=======

The global route of wob-place-4 overflowed by 233,052 tracks. The wire that
the placed nets ask for was summed by channel against the channel's tracks
(``scripts/channel_demand.py``, each net's bounding box spread over 2 um
bins, 20% of the tracks held back). The table below gives the result for
wob-place-4.

========  ==========  ===============  ===============
Channel   Area (um2)  Horizontal use   Vertical use
========  ==========  ===============  ===============
west      2,551       12%              99%
gap01     2,551       23%              55%
gap12     2,551       25%              96%
gap23     2,551       22%              96%
east      2,650       7%               48%
north     3,474       71%              17%
south     3,489       47%              15%
========  ==========  ===============  ===============

Bounding boxes alone filled the vertical tracks of three channels before
any detour. The slice's abstract closed M1 to M6 over its whole outline, so
the top could not use the slice's free tracks, although the slice uses only
18% of its M5 and 19% of its M6 tracks for its own signals. Over a slice the
top had M7 alone, which it could reach from no channel.

Two faults of the top's floorplan added to this. The root-port pins stood
anywhere on the west edge, and the output inverters of the ingress payload
registers (the scan flop has only QN) stayed in the ingress fence at the
channel's north end. Each of the 576 payload bits ran from its register up
the channel to its inverter and back down to slice 0, 90 um each way on
average.

2 Trials
========

Each trial below ran the floorplan, placement and a global route of the
placement without repair, six rounds (``make wob-trial-route``), on the RTL
of wob-place-4. The slice abstract's open layers keep their shapes as drawn,
and closed layers are blocked over the whole slice.

=====  ==============================================  ==========  ===========
Trial  Change                                          WNS (ps)    Overflow
=====  ==============================================  ==========  ===========
-      wob-place-4                                     -62.0       233,052
1      pins level with slice pins, payload unfenced,   -189.1      217,963
       north and south density capped at 55%
2      as 1 without the cap                            -170.5      236,967
3      abstract open on M1 to M6                       +73.0       21,025
4      abstract open on M5 and M6                      +82.5       52,738
5      4 with the pins of 2                            -37.9       59,166
6      open on M4 to M6, pins of 2                     +21.7       40,673
7      6 with the ingress payload registers in the     +48.4       36,250
       rows of their pins
8      7 with the cells that free registers drive      +34.8       1,704
       left out of the fences
9      8 with the abstract closed again                -479.4      138,872
10     8 with M4 closed over the register files and    +56.4       3,631
       clock keep-outs
11     10 with the merge's payload registers by row    +52.1       2,831
       and its register files at the die edge
=====  ==============================================  ==========  ===========

Trials 1 and 2 show that the pins alone gain nothing while the top cannot
cross the slices. Trial 9 shows that the floorplan fixes alone do not close
the route either. Only both together do (trial 8).

3 Changes
=========

The abstract of the slice keeps the shapes of its M4, M5 and M6 wires and
pins as drawn, with shapes closer than two spacings merged, and closes M1
to M3. Trial 8's
abstract was reviewed apart from its flow (Godetia-WOB design review,
section 3), and two findings changed it before trial 10.
M4 is closed over each register file with a 0.2 um margin, because the
register files' views carry no layout that a check could compare with. The
slice's clock wires on M4 to M6 keep the top 0.2 um further away, because
the slice's clock timing was signed off without the top's wires.

The payload registers of the ingress and the merge stand in the rows of
their slice pins in four columns, and the root-port and fabric data pins
are level with the slice pins. Beside the merge's register files only the
first column is free, so those register files stand 0.2 um from the die
edge rather than 1.0 um. Cells that a register left out of a fence drives
directly leave the fence too.

4 Not checked
=============

The items below were not run or are open.

* The coupling between the top's wires and the slice's own nets is not
  timed by any check (design review, R14).
* The trials' overflow is that of six rounds without repair. The route
  stage's own global route follows the clock tree and hold repair.
