.. ----------------------------------------------------------------------
.. wob-place-2.rst  Second placement and global route of the top
.. ----------------------------------------------------------------------

======================================================
wob-place-2: second placement and global route of wob
======================================================

1 Run
=====

The top was placed and globally routed again after the slice was resized
to 96 entries and the top RTL was restructured. The changes from
wob-place-1 are listed below.

* The slice's views were written from its placed database with stitched
  scan, one corner per session and without input drivers, so every arc
  now carries the slice's own wire delays.
* The outline follows the new slice (section 2).
* Synthesis keeps the six units as modules, so that every cell carries its
  unit's name and can be fenced.
* Each fence is sized to its unit at 70% of the room, in its home channel
  and, where that is too small, in a span of the north or south channel
  beside it (section 3). Fences hold only during global placement.
* Global placement is a stage of its own, saved before repair, at a
  target density of 0.60.
* Setup repair may swap pins and rebuild cones of logic (section 5).
* Clock wires are estimated on M6 and M7. Signals route on M2 to M7, and
  only M7 passes over the slices.

The RTL changed several times during the run, so the floorplan trials were
made on two frozen copies of it, called A and B below. Figures taken from
different copies cannot be compared. The RTL as it stood at the end of the
run synthesizes to the same netlist as copy B. All timing is at SS in the
``func`` mode with the long-life derates, on estimated wires after
placement, with ideal clocks. The SRAM views are typical only and the
slice views rest on its placement, so every figure is an estimate.

2 Outline
=========

The slice now measures 58.752 x 221.400 um, and the (4w + 60) x (h + 24)
rule with positions snapped to the track grid gives the outline below.

==========================  ========================
Item                        Value
==========================  ========================
Die                         293.058 x 245.160 um
Aspect                      1.195
West, gaps, east channels   11.520, 11.520, 11.970 um
North, south channels       11.856, 11.904 um
==========================  ========================

3 Fences
========

Global placement keeps every unfenced cell out of the fences, so a fence
that takes a whole channel for a small unit wastes that channel. Each
fence is therefore sized to its unit's cell area at 70%, and a small unit
without macros takes only the length of channel that it needs. The
choices and their reasons are listed below (copy B).

===============  ==============================  ===========  =====================================
Unit             Fence (um)                      Cells (um2)  Reason
===============  ==============================  ===========  =====================================
page table       slice 0-1 channel, and north    1,680        the specification lets the owner
                 channel from x 43.5 to 108.6                 tags spill north over slices 0 and 1
slot manager     slice 1-2 channel, and south    3,069        the north span would meet the page
                 channel from x 56.2 to 236.4                 table's, and the south channel is free
ingress          west channel, y 179.7 to 233.3  395          its queue head feeds the owner-tag
                                                              compare, which sits north
csr              slice 2-3 channel, y 11.9 to    179          register port pins on the south edge
                 36.3
merge            east channel                    233          slot SRAMs and fabric pins
IOMMU port       none                            380 placed   its response register moves toward
                                                              the slot state that it wakes
===============  ==============================  ===========  =====================================

4 Synthesis across unit borders
===============================

The committed synthesis keeps the units as modules but optimises logic
across their borders and then assigns each cell to a module, which moves
logic between the page table and the slot manager. The table below counts
the signals that cross each border in the synthesized netlist of copy B.

=============================  ======================  ==========================
Border                         Optimised across        RTL ports kept
=============================  ======================  ==========================
page table, slot manager       2,053                   75
ingress, page table            421                     161
IOMMU port, page table         102                     102
=============================  ======================  ==========================

With the two units fenced in different channels, the 2,053 signals run
through the north and south channels, because no horizontal layer crosses
a slice. A synthesis that keeps each unit's RTL ports (run from a copy of
the synthesis script in the build folder, not from make) gave the last
column of section 5 through the committed layout stages. The committed
synthesis script must change before make can reproduce it.

5 Results
=========

The table below gives wob-place-1 and the two syntheses of copy B through
the committed layout stages. The per-channel figures of the rest of this
record are those of the last column.

==============================  ==============  ==============  ==============
Figure                          wob-place-1     Optimised       RTL ports
                                                across          kept
==============================  ==============  ==============  ==============
Synthesized cells               54,926          32,002          33,352
Placed cells (taps aside)       140,952         59,919          47,607
WNS                             -2.396 ns       -0.775 ns       -0.252 ns
TNS                             -3,697 ns       -78.77 ns       -2.59 ns
Failing registers               912             477             10
SLVT share                      26.5%           27.6%           18.1%
Global route overflow (tracks)  5,531,244 [1]_  126,874         5,296
Die above 100% of tracks                        33.9%           5.1%
Global route wire length                        1.366 m         0.614 m
==============================  ==============  ==============  ==============

.. [1] Read in the first rounds, since that route was stopped.

Neither the WNS target of -0.059 ns nor a route without overflow was
reached. The top's own cell count after placement, 47,607, is 1.5 times
the specification's limit of 32,000, since repair adds about 14,000
buffers and resized copies to the 33,352 synthesized cells.

Setup repair was first run with the logic kept as synthesized. The table
below compares it with a repair that may swap pins and rebuild cones, from
the same global placement of each synthesis.

==================  ==============================  ==============================
Synthesis           Logic kept                      Pins swapped, cones rebuilt
==================  ==============================  ==============================
RTL ports kept      -503 ps, -13.21 ns, 358 regs,   -252 ps, -2.59 ns, 10 regs,
                    3,755 tracks                    5,296 tracks
Optimised across    -597 ps, -8.86 ns, 49 regs,     -775 ps, -78.77 ns, 477 regs,
                    128,345 tracks                  126,874 tracks
==================  ==============================  ==============================

The flow keeps the rebuilding, which serves the synthesis that the fences
need. It costs 1,541 tracks of overflow and makes the equivalence check of
the placed netlist longer. With the committed synthesis it raises the SLVT
share to 27.6%, near the specification's limit of 28%.

The placed utilization of each channel, which review item R5 asks for,
is listed below (cells, taps and buffers over the room that the SRAMs
leave).

========  ==========  ===========  ======  ======
Channel   Room (um2)  Cells (um2)  Cells   Util
========  ==========  ===========  ======  ======
west      2550.5      705.8        6823    27.7%
gap01     2082.4      1429.1       9442    68.6%
gap12     2550.5      1991.4       14385   78.1%
gap23     2550.5      283.4        3682    11.1%
east      2182.0      389.9        4656    17.9%
north     3474.5      1058.9       6486    30.5%
south     3488.6      1715.3       11893   49.2%
========  ==========  ===========  ======  ======

The global route ended with 5,296 tracks of overflow on 5,296 gcell
edges. Its tightest gcell, at (67.3, 165.3) um below the last-page SRAMs,
asks for 323% of its tracks, and 5.1% of the die is above 100%.

The overflow of the crowded gcells is summed by channel below
(``make wob-congestion``). The report lists each gcell once over all
layers, so its total of 4,314 tracks is below the router's count. Gcells
over a slice have no horizontal track, so their overflow is demand of the
channel beside them that found no room.

========  ======  ==========  ========
Channel   Gcells  Horizontal  Vertical
========  ======  ==========  ========
west      0       0           0
gap01     176     0           361
gap12     15      15          0
gap23     0       0           0
east      0       0           0
north     0       0           0
south     283     569         5
slices    2,502   3,340       24
========  ======  ==========  ========

.. image:: wob-place-2-congestion.png
   :alt: Overflow of the global route, slices in grey, yellow one track to red eight

The map shows two crowded places. The first is the slice 0-1 channel just
below the last-page SRAMs, where the page table's logic reaches the SRAM
pins through the strip beside them. The second is the corner where the
slot manager's south span meets its channel. Away from these two places
the bus hops between facing slice edges add no overflow in the gap
channels, as review item R4 expects. With the committed synthesis the crowding spreads over every
channel that the two units' borders cross (``wob-place-2-congestion-merged.png``).

6 Failing paths
===============

The failing registers of the last column are listed below, with the
time spent in logic, repair buffers and wire, and the distance between
the ends against the length of wire that the path runs.

=============================  =============================  =======  =====  ======  ====  =====  ======
Start                          End                            Slack    Logic  Buffer  Wire  Gates  Length
                                                              (ps)     (ps)   (ps)    (ps)         / dist
                                                                                                   (um)
=============================  =============================  =======  =====  ======  ====  =====  ======
u_page_table entry SRAM        u_page_table.i3_slot           -252.3   478    414     239   26     766/168
u_page_table entry SRAM        u_page_table.i3_fresh          -199.6   414    404     238   21     763/150
u_page_table entry SRAM        u_page_table.i3_hit            -179.4   432    398     218   22     747/122
u_ingress.read_pointer         u_page_table.i2_owner_match    -133.7   472    540     186   16     644/88
u_slice3 scan_out              scan_out                       -116.3   0      262     47    0      293/233
scan_in                        u_slice0 scan_in               -94.9    0      293     38    0      324/233
u_iommu_port.wake_slot         u_slice0 wake_valid            -15.3    278    596     165   12     858/276
u_iommu_port.wake_slot         u_slot_manager.state[42]       -7.7     403    488     184   16     885/121
u_ready_reset_sync             rp_ready                       -6.7     85     464     68    3      508/479
u_iommu_port.wake_slot         u_slot_manager.state[41]       -2.2     403    486     181   16     887/112
=============================  =============================  =======  =====  ======  ====  =====  ======

The worst path leaves the last-page SRAM in the slice 0-1 channel, passes
through the slot manager in the slice 1-2 channel to check the slot that
the entry names, and returns to the page table's I3 registers::

   254.19  254.19 v u_page_table/u_entry_high/u_macro/rdata_out[56] (fakeregfile_64x64)
    42.66  433.59 v u_page_table/rebuffer7912/Y (BUFx6f_ASAP7_75t_SL)
    13.32  511.62 ^ u_slot_manager/remap28538/Y (NOR2x2_ASAP7_75t_SL)
    ...
    36.36 1027.62 v u_slot_manager/load_slew30002/Y (BUFx3_ASAP7_75t_SL)
    16.13 1076.66 ^ u_page_table/remap29591/Y (INVx2_ASAP7_75t_SL)
    ...
    14.94 1384.91 v u_page_table/load_slew22244/Y (BUFx6f_ASAP7_75t_SL)

7 Floorplan trials
==================

The trials below were run on copy A with everything else fixed. Trials
1 to 4 fenced the ingress at the south end of its channel and the IOMMU
port in the north channel over slices 2 and 3. Trial 5 is the chosen plan
of section 3, and each later trial changes one thing from 5 or from the
trial it names. The overflow is given where the global route was run.
Every trial kept the logic as synthesized in setup repair.

=====  ====================================================  ========  ========  =====  ========
Trial  Plan                                                  WNS (ps)  TNS (ns)  Regs   Overflow
=====  ====================================================  ========  ========  =====  ========
1      optimised across borders, fences of 70%               -830      -966.5    610
2      RTL ports kept, fences of 70%                         -335      -23.1     371
3      optimised across, page table and slot manager free    -378      -377.9    683
4      RTL ports kept, page table and slot manager free      -469      -47.9     555
5      RTL ports kept, ingress north, IOMMU port free        -135      -1.9      15     6,776
6      5 with the slot manager spilling north                -158      -2.5      35
7      5 with the last-page SRAMs in the middle of gap01     -593      -400.5    556
8      5 with fences of 60%                                  -199      -2.0      9      29,402
9      5 with the slot manager spilling half north and half  -369      -4.5      76     1,775
       south
10     9 with fences of 60%                                  -264      -313.4    599    3,540
11     9 with stronger routability in global placement       -677      -6.7      28     2,080
12     5 optimised across borders                            -638      -562.5    540
=====  ====================================================  ========  ========  =====  ========

On copy B, still with the logic kept, the split spill gave -859 ps,
-112 ns and 2,783 tracks, and the last-page SRAMs at the south end of
gap01 gave -1,315 ps and 5,071 tracks, against -503 ps and 3,755 tracks
for the chosen plan. With cones rebuilt, the slot manager spilling north
gave -146 ps, -81.1 ns, 488 registers and 3,099 tracks, against -252 ps,
-2.59 ns, 10 registers and 5,296 tracks. A global route of the chosen plan
with 100 rounds and no early end still left 4,862 tracks. Fencing the
large units keeps their paths short only where their borders are the RTL
ports. The split spill halves the traffic at each corner and gives the
least overflow, but loses timing on both copies.

8 Diagnosis
===========

Wire and repair buffers still take more than half of each failing path,
because the large units lie along 221 um channels. The path length is
three to eight times the distance between its ends, since the cells of a
wide compare or multiplexer stand wherever its many inputs pull them. The
remaining misses are mostly in the RTL, and each needs a register or a
shorter cone there.

* The last-page SRAM read goes to the slot manager to check the slot that
  the entry names and comes back into ``i3_slot``, ``i3_hit`` and
  ``i3_fresh`` in the same cycle (-252 ps). The round trip crosses slice 1
  twice through the north or south channel.
* The ingress queue head is read, multiplexed and compared with the owner
  tags in one cycle (-134 ps).
* ``scan_in`` and ``scan_out`` are timed in ``func`` at half a cycle, and
  run 233 um between the south-edge ports and the slices' north-edge scan
  pins (-116 ps). The interface specification calls these ports shift
  mode only.
* The IOMMU port's wakeup register drives all four slices and the 128
  slot states (-15 ps), and the core ready synchronizer stands far from
  ``rp_ready`` because no fence holds it (-7 ps). Both are within reach of
  placement.

The global route overflows where the page table reaches its SRAM pins
through the narrow strip beside them, and at the corner of the slot
manager's fence. Both grow with the units' size, which is still 1.5 times
the limit after placement.

9 Not checked
=============

The items below were not run or were left open.

* No clock tree, so the figures use ideal clocks, and the clock trunk in
  the south channel is not yet among the route's demand.
* The top's flip-flops are not swapped for scan flip-flops, which will add
  about a quarter to their area.
* Hold, the fast corner, the ``func_bol`` and shift modes were not timed.
* No detailed route, so the overflow is that of the global route only.
* The unit-port figures come from a synthesis outside make. The committed
  flow gives the middle column of section 5.
* The placed netlist, whose cones setup repair rebuilds, was not checked
  for equivalence.
* Runs of the same plan on copies A and B differ by up to 370 ps in WNS,
  so the ranking of close trials is not settled.
