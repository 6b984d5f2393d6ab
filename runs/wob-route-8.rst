.. ----------------------------------------------------------------------
.. wob-route-8.rst  Closure trials on clock nets, pins and fences
.. ----------------------------------------------------------------------

==============================================================
wob-route-8: closure trials on clock nets, pins and fences
==============================================================

1 Cause
=======

The make signoff run of commit 4063f71 (slice-signoff-8, wob-signoff-8,
wob-checks-7) left four classes of misses. Read from its reports:

* Clock nets over the specification's 40 ps at SS: 44 pins in each slice
  (one BUFx12f drives both 25 fF clock pins of each register file,
  55.1 ps), and 35 at the top. At the top, the worst are the merge's lower
  register file (102.6 ps, its BUFx24 37 um from the pins) and the leaf
  buffers behind the page table's owner-row clock gates (77.5 ps). The 30
  registers of one owner row stand up to 242 um apart, because each bit
  lies by its read-out column, and 130 gates have registers more than
  30 um apart.
* Sign-off electrical: the two clock pins of the merge's lower register
  file, 103.8 ps at SS.
* Sign-off routing: 11 end-of-line keep-outs where a top wire ends at a
  slice pin beside other slice metal.
* Flat setup: -16.6 ps at SS on ``fab_be[31]``.

2 Trials
========

Trials A to A6 change only the top's clock stage and what follows, on the
placement of record. Trial B changes the slice, and the top on it from
synthesis. The flow files of trials A, A6, B and C stand in commits 88d1ed4,
d658181, a8e2b1b and 9edbe05, each reverted after it; A2 to A5 differ from A only
in the lines that section 2.2 describes. The figures are the flow's own: setup at SS in ``func``, hold
at FF, the global route's overflow after repair, and the data pins over
80 ps in the final report.

=====  =================================================  ============  ==========  =========  ==========  ============
Trial  Change                                             Global route  Final       Final      Data pins   Clock pins
                                                          (gcells, ps)  setup (ps)  hold (ps)  over 80 ps  over 40 ps
=====  =================================================  ============  ==========  =========  ==========  ============
R3     layout of record                                   528, -36.0    +9.1        +3.7       0           35
A      gates split by region; BUFx24 held beside each     696, +26.1    +38.0       +6.9       52          6
       file's pins where a row end has room
A2     A, with a buffer for each pin of the lower         392, +7.8     stopped at  -          -           -
       page-table file                                                  -70.9
A3     A2, buffers held where the tree builder put them   337, +6.6     +14.4       +2.9       29          5
A4     A, buffers held where the tree builder put them    426, -11.1    stopped at  -          -           -
                                                                        -40.3
A5     gates split; a buffer for each register file       424, -18.1    stopped at  -          -           -
       clock pin, none held                                             -86.4
A6     gates split only                                   296, +12.7    stopped at  -          -           -
                                                                        +5.7
C      A6, with a site beside each file's clock pins      263, -98.0    stopped in  -          -           -
       held from the floorplan for its buffer                           route
                                                                        stage
=====  =================================================  ============  ==========  =========  ==========  ============

Trial C's global route figures are those before repair, which it did
not finish.

2.1 Clock gates split by region
-------------------------------

Before the trees are built, each clock gate keeps the registers within a
30 um square of its westmost register, and a copy of the gate on the same
clock, enable and test enable takes each further group. 130 gates became
309. In trial A the leaf nets behind the page table's gates left the
clock transition list, the hold cells fell from 11,445 to 7,957 (6,914 to
2,973 on scan hops, counted as in cell-count-1), and flat timing met setup
in every mode and corner (+15.9 ps in ``func`` at SS, -16.6 ps before),
with the insertion down from 512.4 to 447.8 ps.

2.2 Register file clock buffers
-------------------------------

The merge's files have one row end within reach of their pins, in the
1.84 um rows between slice 3 and the files. Those rows hold the fabric's
payload registers, one a row, and 1.9 um of free sites in all. Each
variant that put a clock buffer there (A: a BUFx24 in two rows; A3 and
A4: the builder's BUFx12f held in place) took the room of the repeaters
that the payload registers need on their way to the east pins, which
were then legalized under the files, 26 um away: 45 data pins over 80 ps
in sign-off's electrical check of trial A (``fab_data[510]`` at 226 ps),
29 in the flow's report of A3. The clock pins themselves were met
(trial A: merge files under 40 ps). A buffer for each pin without a held
site (A5) left the page table's files with their buffers moved by the ECO
stage's sizing, and setup into ``u_entry_high`` missed by 86.4 ps after
the ECO stage. The lower page-table file has no row end within 3 um of
its pins at all: the rows beside it are 0.7 um wide, where a BUFx4f
(62 ps at 23 fF) is the largest buffer that fits. With a buffer for each
pin 26 um below it (A3), ``rclk`` read 50.5 ps.

2.3 Slice with a buffer for each register file clock pin (trial B)
------------------------------------------------------------------

The slice's clock stage hangs each register file clock pin on a BUFx12f
of its own, its ECO stage sizes the clock drivers to the clock transition
limit, and its grid stage blocks the M4 and M6 tracks on both sides of
every west and east pin for 2 um from the edge (4,884 routing
obstructions), so that only the pin's own wire meets the top's wire end
in the abstract's exact band. The slice routed with no marker, +10.2 ps
setup and +3.3 ps hold in the flow (+14.0 and +2.7 ps before), 47,500
cells, and no clock pin over 40 ps (44 before).

The top on this slice, from synthesis, placed at -252.5 ps (+56.4 ps on
the slice of record) with 26% of the slot manager in the south channel
(5% before) and 34% of the page table in the slice 0 to 1 channel (6%).
Two fence sets were tried to hold the units where the layout of record
has them:

* the slot manager over the three slice channels and the north channel,
  the page table over the west and south channels, less the other fences:
  global placement stopped, since no free rows were left for the cells
  outside every fence;
* the same with only the lower half of the north channel for the slot
  manager: global placement stopped, the cells outside every fence needing
  277% of the rows left to them.

With the earlier fence of the slot manager to the slice 1 to 3 channels
(205 ps worse than free, specification section 5.3), three fence sets
have failed. The placer keeps regions exclusive, while 938 um2 of the
top's own cells, mostly buffers that timing-driven placement inserts, and
the IOMMU port share every channel with the two units.

3 Trial A6
==========

A6 keeps the register files' clock buffers as in the layout of record and
splits the clock gates only. Its global route had the least overflow of
the round (296 gcells after repair, 528 in the layout of record) and
routed with no marker. The ECO stage left setup at -17.4 ps on
``fab_data[496]`` to its port, with 192 pins at or over a limit at the
close stage's first extraction (the data limit with scan enable free, and
the clock limit). The close stage's repair rounds brought setup to
+5.7 ps by round 12 and the pins to 100 by round 22, where it was
stopped; the layout of record's close stage ended at 35.

=====  ==========  =========  ========================
Round  Setup (ps)  Hold (ps)  Pins at or over a limit
=====  ==========  =========  ========================
first  -17.4       +8.1       192
3      +66.1       +8.1       159
12     +5.7        +8.1       113
22     +5.7        +8.1       100
=====  ==========  =========  ========================

3.1 Trial C
-----------

Trial C holds, from the floorplan on, the row end beside each register
file's clock pins where one within 3 um has room for a BUFx24 between its
end caps (the merge's two files and the page table's upper file), with
decap cells that the clock stage replaces by the file's clock buffer at
that size, and it splits the clock gates as A6 does. The held sites moved
the top's placement: it placed at +18.5 ps (+56.4 ps in the layout of
record), 213 gates became 562, and the global route overflowed in 263
gcells before repair, at -98.0 ps. The route stage's repair then read
-2.1 ns at ``u_page_table/i3_slot[5]`` and had not ended after 68 minutes
at low priority beside the release run, so the trial was stopped. The
cause of that figure was not found.

4 Result
========

No trial was adopted. The release's layout stays that of record (trial R3
of wob-route-6). The round shows that:

* splitting the owner-row clock gates removes their slow leaf nets, the
  flat setup miss and 3,500 hold cells (trial A), but each of its routes
  left more pins over a limit than the layout of record, for the reasons
  below;
* the merge's register files cannot have a clock buffer beside their pins
  while the same rows carry the fabric's payload registers and their
  repeaters; the floorplan must leave those rows room for it (C2 in the
  Godetia-WOB design review, section 5);
* a slice with a clock buffer for each register file clock pin and pin
  keep-outs signs off its clock nets under 40 ps, but the top moves on it,
  and exclusive fences cannot hold the two large units while the top's
  own cells share every channel.

Trial A's partial sign-off (``signoff run signoff/wob.toml --only
routing,electrical,slack,clocks,ir``), lines from its log:

.. code-block:: text

   OPEN  electrical   13 of 25 items passed, 1151 s
           fail slew/func/SS: 45 pins over; worst wire50668/A 0.2262 ns (at most 0.08),
                u_merge/fab_data[510]$_DFF_P_/QN 0.2247 ns (at most 0.08)
   PASS  slack        84 of 84 items passed, 1156 s
   OPEN  routing      5 of 7 items passed, 2376 s
           fail rules/Lef58EolKeepOut/M4: 3 ...
           fail rules/Lef58EolKeepOut/M6: 8 ...
   PASS  ir           2 of 2 items passed, 2484 s
   PASS  clocks       32 of 32 items passed, 4703 s
   figures: wire_length_um=7.216e+05 period_ns=1.176 setup_slack_ns=0.040075 hold_slack_ns=0.006703

5 Not checked
=============

Trials A2, A4 and A5 were stopped after their ECO or fix stage, A6 in
its close stage, and C in its route stage. Trial B's top was not routed, and trial B's slice was
not signed off. Sign-off ran only on trial A, in part (``--only
routing,electrical,slack,clocks,ir``): slack passed in every mode and
corner, IR drop read 1.11% on VDD and 1.01% on VSS, the routing check
read the same 11 end-of-line keep-outs as wob-signoff-8, and the
electrical check 45 pins over 80 ps at SS, and the clocks group passed
all 32 items with the 309 split clock gates (setup +40.1 ps, hold
+6.7 ps). Equivalence, gate-level simulation and structure were not run
on any trial. Flat timing of trial
A met setup and hold in every mode and corner; its flat skew was 103.6 ps
at SS, set by the lower page-table file's ``wclk`` pin (447.8 ps against
the next latest sink at 400.7 ps).
