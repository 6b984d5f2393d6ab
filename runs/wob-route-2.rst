.. ----------------------------------------------------------------------
.. wob-route-2.rst  Second detailed route of the top
.. ----------------------------------------------------------------------

=============================================
wob-route-2: second detailed route of the top
=============================================

1 Cause
=======

wob-route-1 left 3,973 router markers, an IR drop of 3.2% at the east
register files and 351 V6 spacing faults. Three causes were known from it:
the core M6 strap pair that ran through the slices' top band, with its
M6-M7 vias beside the slice grid's, no M7 strap over the east register
files, and the crowding of the slot manager's channel. The RTL also changed
for the cases of the plan's second review (Godetia-WOB design review,
section 4), which added the PASID rule and the translation fence, put ready
and acknowledge on registers, and grew the slot manager.

2 Trials
========

Each trial ran ``make wob-route`` from the floorplan, with the router
started only when the repaired global route overflowed in at most 1,000
gcells. The table gives the first and the repaired global route. Trials 1
to 4 ran on the frozen RTL of wob-route-1, trials 5 to 7 on the changed
RTL.

=====  ================================================  ========  ==========  ===========  ========
Trial  Change                                            First     Repaired    WNS (ps)     Cells
                                                         (gcells)  (gcells)    repaired
=====  ================================================  ========  ==========  ===========  ========
1      core M5/M6 cut back at the slices, M7 straps      466       2,920       -75.8        84,104
       moved (offset 8.6 um) to cross the east register
       files, top scan flops after slice 3
2      1 with the kit's delay cells for hold repair      311       3,216       -56.4        81,490
3      2 with the M7 offset of wob-route-1 and a pair    520       943         -48.9        78,099
       of M7 straps of their own over the east register
       files
4      3 on the changed RTL                              1,383     2,915       -176.1       82,030
5      4 with one site of padding on each side of the    2,433     7,333       -269.7       84,368
       slot manager's cells
6      4 with the register port in the south channel's   738       1,761       -28.1        83,822
       east end
7      6 with the fence's busy flag from an OR over the  1,201     1,855       -8.9         84,323
       rows (the route of this record)
=====  ================================================  ========  ==========  ===========  ========

The delay cells (HB1xp67 to HB4xp67, barred from synthesis and every other
repair) cut the hold buffers of the clock stage from 7,144 to 4,153. Most
of the hold repair is on the root-port inputs, whose registers stand behind
the ingress clock gate about 57 ps after the mean clock arrival at the fast
corner. Trial 1's M7 offset put a strap pair beside the last-page register
files, and its repair piled the page table's cells into one spot of the
slice 0-1 channel (1,692 gcells there, 5,016 vertical tracks over); the
east register files' own straps of trial 3 gave the drop fix without moving
the core straps. Trial 3's router ended at 3,421 markers, 1,725 of them in
the slice 1-2 channel and 1,282 at the edges of slices 1 and 2 that face it;
the V6 markers of the supply grid were gone.

The translation fence (design review, R20) first counted the fenced slots
with references and read the fence bit of two slots a cycle through 128-way
multiplexers in the slot manager's channel (trial 4). Its cells and those of the slot manager's
spill then met the register port in the south channel beside the slice 2-3
channel (547 gcells over capacity there). Padding the slot manager's cells
spread them further into the channels it shares and was taken back. Moving
the register port to the south channel's east end (trial 6) and the fence's
busy flag to an OR over the 128 rows (trial 7) brought the repaired route to
1,855 gcells, now mostly at the north end of the slice 2-3 channel, where the
slot manager settled.

The picture ``wob-route-2-congestion.png`` shows the gcells over capacity of
trial 7's repaired global route.

3 Route
=======

The route stage now starts the router at up to 4,000 gcells of overflow and
-200 ps, so that it always ends with a routed database. Trial 7 was routed
in full by ``make wob-finish`` at commit cdc9225:

The figures of each step are listed below. Timing is at SS in the
``func`` mode with the long-life derates, hold at the fast corner.

=========================  ========  =========  =========  ========  ==============
Step                       WNS (ps)  TNS (ns)   Hold (ps)  Cells     Overflow, DRC
=========================  ========  =========  =========  ========  ==============
placement                  +41.1     0          -          66,679    -
clock tree and repair      +39.3     0          +6.0       74,538    -
first global route         -63.3     -0.89      -20.1      74,538    1,201 gcells
repair, second route       -8.9      -0.02      -22.9      84,323    1,855 gcells
detailed route, extracted  +4.1      0          -9.7       84,323    472 markers
ECO, extracted (final)     +4.1      0          +7.1       84,984    508 markers
=========================  ========  =========  =========  ========  ==============

The router stopped after eight rounds with 458 violations left, since the
count no longer fell, and named what is fixed at those places
(obstructions, straps, pins) as the cause; the ECO stage's router stopped
after two rounds (its log lines stand in Godetia-WOB flow tools, section 7).

The extracted route missed hold by 9.7 ps on three scan paths between
owner-tag rows of the slot manager, whose capture clocks came through long
leaf wires. The ECO stage (``flow/wob/eco.tcl``) repaired hold with scan
enable free from the extracted route, with 661 hold buffers, and routed the
changes. Its router also reported 34 slice pins (for example
``u_slice3/egr_in_data[121]`` on M4) at which no wire ends half a width
inside the pin, which the sign-off LVS may see as opens.

The markers of the final route are listed below by place, from the 502 of
the 508 whose box the router's check report gives. A slice's edge is its
outer 1.5 um.

===========================  ========  =============================================
Place                        Markers   Kinds
===========================  ========  =============================================
edges of the four slices     391       M6 and M4 spacing and shorts beside the bus
                                       pins, end-of-line keep-out on M5
slice 2-3 channel            53        end-of-line keep-out on M4 to M6, V5 cut
                                       spacing, where the slot manager settled
north and south channels     38        M5 spacing and shorts, end-of-line on M2
over the slices and others   20
===========================  ========  =============================================

4 Not checked
=============

The router was not run on trials 1, 2, 4, 5 and 6. Trial 3's route was not
extracted. The markers left by the router are counted by place from its
report; the sign-off DRC, LVS and routing checks of this route are in
wob-signoff-2.
