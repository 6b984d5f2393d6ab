.. ----------------------------------------------------------------------
.. wob-route-5.rst  Fifth detailed route of the top
.. ----------------------------------------------------------------------

============================================
wob-route-5: fifth detailed route of the top
============================================

1 Cause
=======

wob-signoff-5, wob-checks-5 and trial L of wob-route-4 left these misses
on the top, each with a cause read from its reports:

* 1,047 end-of-line keep-outs in the sign-off routing check (trial L):
  each slice pin's port ends at the inner edge of the abstract's exact
  band, and the grown obstruction of the same wire began 0.04 um beyond
  it. The technology's end-of-line keep-out on M4 to M6 reaches 0.048 um
  forward (0.031 um is the reach on M2 and M3).
* 398 pins over the 80 ps data limit in trial L's final report, on 178
  nets. Their routed wire was up to 18 times their half-perimeter (90 um
  on a net of 5 um at the register port, where the global route's
  congestion report had a column of gcells 3 or 4 tracks over capacity
  beside an M5 and M7 strap pair at x = 271.5 um), so the repeaters that
  the route stage had sized on global routes drove far more wire than
  planned. The rest lay in the slice 0-1 channel beside the page table's
  register files and in the slice 2-3 channel.
* Pins of clock nets over the 40 ps clock limit at SS, which no check of
  the project measured: 96 on the top (trial M) and 44 in the slice,
  mostly clock gates driving their leaf buffers over long wires and the
  register files' clock buffers.

2 Changes
=========

* The abstract's grown obstructions keep 0.06 um from the ports
  (commit 55dfc2a).
* The ECO stage sizes up each clock gate or clock buffer whose output net
  has a pin over the clock limit less 10%, before its hold repair, and
  repairs design rules on the extracted route with scan enable and test
  mode held as in the functional modes, after the port buffers and before
  its last setup repair (commit 6a941b6).
* A project check of the clock nets' limit at both levels (commit
  f15119b).

3 Trials
========

Trial M ran the top from synthesis on the new abstract; M2 to M4 reran its
ECO stage from M's routed database. Trial S reran the slice's ECO stage
with the clock driver sizing, and trial N the top from synthesis on S's
slice with M4's flow. The figures are the flow's own: setup at SS
(``func``), hold at FF, and the pins over each limit in the final report.

=====  ==============================================  =========  ==========  =========  ========  =============  ===========
Trial  Change                                          Placed     Repaired    Markers    Final     Data pins      Clock pins
                                                       WNS (ps)   global      after ECO  WNS /     over 80 ps     over 40 ps
                                                                  route                  hold (ps)
=====  ==============================================  =========  ==========  =========  ========  =============  ===========
M      clearance 0.06 um (flow of commit 55dfc2a)      +56.4      528 gcells, 0          -0.6 /    190            96
                                                                  -36.0 ps               +6.9
M2     M with design repair in the ECO stage           -          -           0          -0.8 /    38             89
                                                                                         +6.9
M3     M2 with clock drivers sized after hold repair   -          -           0          +1.3 /    35             37
                                                                                         -14.1
M4     M2 with clock drivers sized before hold         -          -           0          +2.3 /    50             35
       repair (flow of commit 6a941b6)                                                   +1.1
M5     M4 with nets over register files kept from      -          -           0          +10.0 /   128            39
       design repair, and a second extraction and
       design repair
M6     M4 with hold repaired to 5 ps and the register  -          -           0          -25.2 /   -              -
       files' clock buffers kept at their size                                           +3.3
M7     M6 with hold repaired to 2 ps                   -          -           0          -25.2 /   36             34
                                                                                         +3.3
M8     M4 with the fix stage (commit c2bedd1)          -          -           0          +2.3 /    55             35
                                                                                         +3.3
N      M4 on trial S's slice, from synthesis           +27.7      5,159       -          -         -              -
                                                                  gcells,
                                                                  -132.6 ps
=====  ==============================================  =========  ==========  =========  ========  =============  ===========

Trial M2's repair found 237 slew misses and 116 long wires and put in 272
buffers (trial H of wob-route-4, with scan enable free, had put in 1,622
and left 232 router markers); the router then ended with no marker. Its
flat timing (``make wob-flat``) missed setup by 9.9 ps in ``func`` at SS,
on the path from ``u_merge/fab_be[31]`` to its output port, and met every
other mode and corner.

Sized after the hold repair (M3), the 109 larger clock drivers moved the
clock arrivals that the hold buffers had been sized against, and hold
ended at -14.1 ps. Sized first (M4), the hold repair put in 1,431 buffers
(845 in M2) and hold ended at +1.1 ps.

M4's ECO stage, rerun with the committed script, gave the same final DEF
and netlist byte for byte.

A sign-off run on trial M4 (``signoff run signoff/wob.toml -j 8``, stopped
after 45 minutes, before DRC, mutants and the constraint checks, to free
the cores for M8) gave: LVS, power, IR, parasitics, gatesim and the other
checks it reached pass; routing down from 1,071 end-of-line keep-outs to
11; slew over 80 ps on 74 pins at SS (408 in wob-signoff-5), worst
272.5 ps; and one hold path at -0.15 ps at FF, from slice 3's
``slot_id[2]`` into the merge's lower register file, whose input the flow
read at +1.1 ps. Its flat timing (``make wob-flat``) missed setup by
6.9 ps on the path from ``u_merge/fab_be[31]`` to its port: the register
stands 44 um from its pin (at y = 212.2 um, the pin at 168.3 um, beyond
the east register files), and the ECO's design repair drove the wire
through ten repeaters round the register files.

M5 kept the nets over register files from the design repair and repaired
design rules again after a second extraction: flat setup still -7.8 ps on
the same path, and 128 data pins over 80 ps in the flow's final report
(hold buffers in chains on the IOMMU port's inputs at up to 270 ps), so it
was dropped. M6 repaired hold to 5 ps in the ECO stage and left the
register files' clock buffers at their size; M7 only the latter. Both
ended at -25.2 ps on the same port path: the ECO's repairs move with any
change, and that path is the one that breaks.

M8 keeps M4's ECO stage and adds a stage after it that extracts the routed
top and gives each register file input under 3 ps of hold slack a delay
cell (commit c2bedd1): one input padded, no router marker, hold +3.3 ps in
the flow; flat setup -7.6 ps on the same port path. Trial M8 is the layout
of record: wob-signoff-6 signs it off, and ``make signoff`` rebuilt it from
a clean checkout (wob-signoff-7).

Trial S sized 13 of the slice's clock drivers (24 steps: the ten register
files' clock buffers from BUFx12f to BUFx24) in its ECO stage, ahead of
its repairs: the slice's pins over the clock limit went from 44 (worst
55.1 ps) to 8 (worst 41.2 ps, the BUFx24's own output at two 25 fF clock
pins), with setup +14.0 ps and hold +2.7 ps as before. A second version,
which passed a request from a driver of the largest size on to the driver
ahead of it, left 7 pins (worst 41.0 ps) and hold at -0.1 ps, and was
dropped. Trial N then built the top on S's slice: its first global route
overflowed in 2,851 gcells, 2,249 of them between x = 120 and 160 um
and y = 160 and 240 um (the north half of the slice 1-2 channel and the
slices' edges beside it), and the repaired route in 5,159, over the flow's limit
of 4,000, so the flow stopped there. With no time for another draw of the
top's placement, S's change was not adopted and the slice keeps the
layout of slice-signoff-5; the change is not in the flow files.

4 Route
=======

The figures of each step of trial M8 (M4's steps and the fix stage) are
listed below, as the flow's own reports give them.

=========================  ========  =========  =========  ========  ==============
Step                       WNS (ps)  TNS (ns)   Hold (ps)  Cells     Overflow, DRC
=========================  ========  =========  =========  ========  ==============
placement                  +56.4     0          -          65,331    -
clock tree                 -119.1    -0.23      -91.0      67,219    -
clock tree and repair      +40.8     0          +5.9       72,601    -
first global route         -100.9    -1.75      -15.1      72,601    546 gcells
repair, second route       -36.0     -0.14      +7.2       79,514    528 gcells
detailed route, extracted  -5.3      -0.01      +6.5       79,514    0 markers
ECO, extracted             +2.3      0          +1.1       81,272    0 markers
fix stage (final)          +2.3      0          +3.3       81,273    0 markers
=========================  ========  =========  =========  ========  ==============

The ECO stage sized 109 clock drivers, put in 1,431 hold buffers, buffered
49 input ports, and in its design repair put in 278 buffers and resized
270 cells. Its last setup repair could not reach its 5 ps margin (the
worst path runs from ``iommu_req_ready`` through two hold buffers). The
flow's final report lists 50 data pins over 80 ps (worst 194.4 ps at
``u_iommu_port/hold62730/A``, in a chain of hold buffers on the IOMMU
port's inputs, which the design repair may not resize) and 35 pins of
clock nets over 40 ps: the clock pins of
the merge's lower register file at 100.9 ps and of the page table's
lower one at 67.4 ps, whose clock buffers the placement legalized 27 to
30 um away from their pins (the rows beside the pins, between the
register files and the slices, are 0.7 and 1.8 um long and hold fixed
end cells, so no site there takes a BUFx24 of 1.6 um), and the leaf buffers behind one of
the page table's clock gates at up to 77.6 ps, which that gate drives over
a long wire. The layout picture is ``wob-route.png`` (``make
wob-picture``).

5 Not checked
=============

The trials other than M4 and M8 were not signed off, and M4's run was
stopped before its DRC; M2, M4, M5 and M8 ran the flat timing. Each trial is one draw of a placement that small changes move, and
N shows a draw whose route did not converge: the trials compare layouts,
not the worth of each change alone.
