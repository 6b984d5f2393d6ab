.. ----------------------------------------------------------------------
.. integration.rst  What the chip team provides and receives
.. ----------------------------------------------------------------------

===============================
Godetia-WOB integration notes
===============================

1 Block
=======

Godetia-WOB orders the translated posted writes of one x16 root port. It sits
between the root port's transaction layer on its west edge, the IOMMU on its
north edge and the coherent fabric's write port on its east edge. The I/O die
carries eight copies, one for each root port. Each copy is a hard block of
293.058 x 245.160 um (wob-checks-7) with four identical slices inside, built
on ASAP7 for 850 MHz under the long-life set-up of the Godetia-WOB
specification, section 6.

The layout handed off is the response-ready ECO: the frozen top, trial R3
of wob-route-6 as its RTL and scripts rebuild it, with one gate added in
front of the buffer of ``iommu_rsp_ready`` by the ECO's mend stage on its
routed database (``eco/response_ready.patch``; wob-route-9), and the top
nets that ran too near slice metal outside the abstract that the top was
laid out on routed again by its pin metal stage (section 9), with the
mended slice. Both are signed off by the run of commit e97fef0, the frozen
top by ``signoff/wob.toml`` with the frozen design's slice and the ECO by
``signoff/wob_response_ready.toml``, which has the same limits and a
``[frozen]`` table on the frozen close database. The slice is signed off
(slice-signoff-13). Both tops' sign-offs are open on the same two items,
and the project's own checks miss one target on the ECO, clock
transition in the flat run, and a second, line-end spacing, on the
frozen top (wob-signoff-13, wob-eco-signoff-3, wob-checks-12). Section 11
lists them with their figures.

The ports, their budgets, the registers and the behaviour at each port are
defined in the Godetia-WOB interface specification. These notes add what the
chip must provide around the block and what it receives. The chip team must
provide the items below.

==================  ==================================================================
Item                Requirement
==================  ==================================================================
core clock          850 MHz on ``clk``, with the neighbours' port registers clocked at
                    the block's mean arrival (section 2)
register clock      200 MHz on ``reg_clk``, from any source
core reset          ``rst_n``, which also resets the IOMMU's and the fabric's ends of
                    their ports (section 3)
register reset      ``reg_rst_n``, with the register-port requester
fabric credits      the full credit count after every core reset (section 4)
register requester  a four-phase requester on ``reg_clk``, and the fence procedure
                    after each IOMMU invalidation (section 5)
test access         ``scan_en``, ``test_mode`` and nine scan chains (section 6)
supply              VDD and VSS on every M9 strap of the block (section 7)
==================  ==================================================================

The root port need not clear ``rp_pasid`` for a write without a PASID. The
block takes such a write as PASID 0 whatever those bits hold (interface
specification, section 2).

2 Clocks
========

2.1 Insertion and mean arrival
------------------------------

``clk`` enters at the middle of the south edge (x = 148.524 um) and
``reg_clk`` near its east end (x = 281.580 um), as section 8 lists. The two
clocks are asynchronous. The block synchronizes the only crossing itself, so
``reg_clk`` can come from any source.

The insertion delay from ``clk`` to any register of either level may be at
most 600 ps, and the skew inside the block at most 100 ps, counted flat
across both levels (Godetia-WOB specification, section 5.6). The measured
figures are listed below.

==========================================  ========  ========  ========  =======  =============
Figure (ps)                                 SS        TT        FF        Limit    Run
==========================================  ========  ========  ========  =======  =============
insertion, ``clk`` to any of 38,094 sinks   512.4     -         350.0     600      wob-checks-7
skew, flat over both levels                 96.3      -         82.7      100      wob-checks-7
insertion of the slice's own tree           233.4     -         -         -        wob-checks-7
mean arrival of ``clk`` at the registers    411.9     319.0     270.0     -        wob-signoff-8
mean arrival of ``reg_clk``                 62.1      46.4      38.6      -        wob-signoff-8
==========================================  ========  ========  ========  =======  =============

Every port budget in the interface specification, section 3, counts from
the mean clock arrival at the block's registers, and the mean arrivals above
are those from which the sign-off run counts them. The chip's clock tree must
therefore deliver ``clk`` to the port registers of the root port, the IOMMU
and the fabric port at that mean arrival. A neighbour balanced in this way
may take the full budget as its own external delay, and any offset between
its clock and the mean arrival comes out of its budget. The top's own
timing views (section 10) carry the same budgets.

The minimum external delay at all ports is 0 ns. A neighbour's output must
not change before the block's mean clock arrival, and the block's outputs do
not change before it either.

2.2 Port registers
------------------

The specification gives no window of its own for the registers at the
ports. Its port budgets allow each of them a clock offset from the mean
arrival of up to half the skew, 50 ps, inside the block's share of the cycle
(Godetia-WOB specification, section 7.3). The sign-off run holds every
register on a port path within 5% of the period of the mean arrival. There
the worst of 1,456 core-clock port registers stands 24.0 ps from it at SS
(``u_merge/fab_addr[13]``), against 58.8 ps, and the worst of 58
register-clock port registers 0.8 ps (wob-signoff-8).

The spread of each interface's registers in the flat run of both levels is
listed below. The registers were traced through the logic from each port in
the top's final netlist. Their arrivals are the late ones, with the
long-life derates, from the clock arrival table of wob-checks-7, whose mean
over all sinks is 439.2 ps at SS and 288.0 ps at FF. That table holds the
core clock's sinks only. The register-port figures therefore come from the
``reg_clk`` paths of the same run's flat timing reports, which show 34 of
those 57 registers at SS and 36 at FF. The trace finds a few port
registers fewer than the sign-off run counts.

==========  =========  ================  ==============  ================  ==============
Group       Registers  SS arrival (ps)   SS spread (ps)  FF arrival (ps)   FF spread (ps)
==========  =========  ================  ==============  ================  ==============
``rp_``     673        436.6 to 470.1    33.5            290.5 to 315.6    25.1
``iommu_``  153        440.0 to 459.1    19.1            288.2 to 301.7    13.5
``fab_``    624        440.8 to 478.2    37.4            282.3 to 313.9    31.6
``csr_``    57         67.5 to 69.0      1.5             41.4 to 43.0      1.6
==========  =========  ================  ==============  ================  ==============

The latest registers of the fabric port (``fab_addr`` and ``fab_be``) stand
39.0 ps after the table's mean at SS. The flat run counts the port budget
from the register nearest the mean over both levels' registers. On the
handed-off layout every port path meets there; counted from a register of
slice 0, two ``fab_be`` outputs and ``iommu_rsp_ready`` miss (section 11).

3 Resets
========

3.1 Each reset alone
--------------------

``rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously
and released inside the block through two-stage synchronizers on its own
clock (Godetia-WOB specification, section 4.2). Either can be asserted
alone, and they need no order between them. What each does at the ports is
listed below.

=============  ================================================================
Reset          Effect
=============  ================================================================
``rst_n``      discards the buffered writes, the translation slots, every fence,
               the counters and the fabric credits. ``rp_ready`` falls at the
               first edge of ``clk`` after ``rst_n`` falls and the logic behind
               it is reset from the next edge. ``iommu_rsp_ready`` falls with
               ``rst_n`` without waiting for an edge. A register request made
               during the reset stays unanswered until the core domain is out
               of reset.
``reg_rst_n``  abandons a register handshake in progress. ``csr_ack`` falls at
               the next edge of ``reg_clk`` and the requester must start the
               access again. The core domain is not disturbed.
=============  ================================================================

``rp_ready`` and ``csr_ack`` are register outputs and change only at edges of
their clocks, also when a reset asserts. A root port or register requester
that keeps running through the reset therefore sees a clean handshake. A
write transferred at the first edge is taken in and discarded with the
other buffered writes. The path from ``rst_n`` to ``iommu_rsp_ready``
starts at an asynchronous input and is not timed against a clock.

The core reset domain includes the IOMMU's and the fabric's ends of their
ports, as follows:

* The IOMMU must drop all responses to requests issued before the core
  reset. The block reuses its tags from the start after a reset, and an old
  response could otherwise meet a new request with the same tag.
* The fabric must return its full credit count after the core reset, by the
  rule of section 4.

3.2 Order of release
--------------------

After ``rst_n`` rises, the core domain leaves reset in the order below
(interface specification, section 8.1). The three core synchronizers can
release one cycle apart. ``reg_rst_n`` may be released at any time in this
sequence.

=====  ==================================================  ==============================================
Step   Event                                               Neighbour
=====  ==================================================  ==============================================
1      ``rst_n`` rises, at any time                        -
2      the credit counter leaves reset as its              -
       synchronizer releases
3      ``iommu_rsp_ready`` rises no earlier than the       the IOMMU may transfer responses and the
       third rising edge of ``clk`` after ``rst_n`` is     fabric may return credits
       released, once the response register is out of
       reset, so the first response is transferred no
       earlier than the fourth
4      ``rp_ready`` rises no earlier than the fourth       the root port may transfer writes
       rising edge of ``clk`` after ``rst_n`` is
       released, so the first write is transferred no
       earlier than the fifth
5      the core domain answers register accesses, from     the register requester's time-out must cover
       31 cycles after its reset ends                      the core reset and these cycles
=====  ==================================================  ==============================================

4 Fabric credits
================

A write to the fabric needs one credit, and each cycle with ``fab_credit`` = 1
returns one (interface specification, section 6.2). The fabric must keep to
the rules below.

* After each core reset the block holds no credit. The fabric must return
  its full count, at most 255, starting no earlier than the first edge at
  which ``iommu_rsp_ready`` is 1. The counter takes every credit from that
  edge. A credit returned earlier can be lost, because the counter may still
  be held in reset.
* The block never sends a write without a credit. A credit returned in the
  cycle of a write counts.
* A write whose translation faulted takes a credit when it is granted and
  gives it back inside the block when it is dropped. The fabric sees neither
  the write nor the credit.

``STATUS`` bits [7:0] read the credits held. The sign-off bench returns full
counts of 255, 64 and 5 at the first allowed edge and checks that a credit
returned while the synchronizer holds the counter in reset is lost
(``+test=credits``, Godetia-WOB design review, section 4).

5 Register port
===============

5.1 Handshake
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, defined in the interface specification, section 7. The
requester holds ``csr_write``, ``csr_addr`` and ``csr_wdata`` with ``csr_req``
until ``csr_ack`` rises, and waits for ``csr_ack`` to fall before the next
request. Each access crosses into the core domain and back, so it takes a
few ``reg_clk`` cycles. The budget of the ``csr_`` ports is 2.5 ns in each
direction from the mean ``reg_clk`` arrival.

5.2 Translation fence
---------------------

The block has no invalidation input, and the age limit (``AGE_LIMIT``) only
stops new hits on a translation. After each IOMMU invalidation that can
affect this root port's requesters, software must complete it at the block
with the steps below (interface specification, section 5.4).

1. Write ``FENCE`` (0x20) with bit 0 set. From the edge at which the write
   takes effect in the core domain, every slot that holds or awaits a
   translation is fenced and takes no further hit.
2. Read ``FENCE`` until bit 0 is 0. The bit is 1 while any write that uses a
   translation from before the fence is buffered or still in the lookup.
3. Treat the invalidation as complete at the block. No write sent to the
   fabric after that read uses a translation from before the fence.

The fence waits for every buffered write that holds an old translation, so
its time follows the slowest of those writes, including any fabric stall.
Software must therefore not end the polling after a fixed count. A fence
written while another is pending fences every slot used since reset as well,
and a core reset clears every fence. The bench checks the fence at the ports
only, and a fenced slot that faults is not counted by it (Godetia-WOB design
review, section 4).

6 Test
======

The block is full scan, with the test ports on the south edge. The values
of the test pins in each mode are listed below.

===========  ==================  ==================  ===================================
Mode         ``scan_en``         ``test_mode``       Clocks
===========  ==================  ==================  ===================================
functional   0                   0                   ``clk`` 1.176 ns, ``reg_clk`` 5.0 ns
shift        1                   1                   both 10 ns
capture      0                   1                   both 10 ns
===========  ==================  ==================  ===================================

Chains 0 to 7 are clocked by ``clk`` and pass through the four slices. Each
holds 4,747 to 4,752 flip-flops. Chain 8 is clocked by ``reg_clk`` and
holds 60. All nine shift exactly in their length in a simulation of the
final netlists (wob-checks-7). In test mode the reset synchronizers are
bypassed, so ``rst_n`` and ``reg_rst_n`` drive the registers' resets
directly and must be held high while shifting. The clock gates inside the
block pass the clock whenever ``scan_en`` is 1.

In the shift modes every port has a budget of 0.470 ns. In the functional
modes the scan ports keep a budget of 0.200 ns, so the tester's or chip's
scan register should stand next to the south edge.

7 Power
=======

7.1 Supply and grid
-------------------

The block has one supply, with the nets VDD and VSS. Its grid uses M7 to M9
at the top level and M1 to M6 inside the slices (Godetia-WOB specification,
section 5.7). The block's supply pins are its M9 straps, 40 for each net,
2.0 um wide at a 7.2 um pitch and running the full height of the die.
Section 8 gives their positions.

The sign-off configuration gives no bump or source positions. The top's
sign-off run therefore takes each net as an ideal supply over all of its
40 M9 straps (wob-signoff-8), and the slice's run over the 41 M6 supply pins
of each net (slice-signoff-8). The chip's grid must feed every strap,
because with fewer feed points the drop inside the block can exceed the
figures of section 7.2.

7.2 IR drop
-----------

The static drop is limited to 2.5% of the supply on each rail and shared
between the levels as below (Godetia-WOB specification, section 7.6). The
drop is taken at the typical corner (0.70 V).

=========  ========  ==========  ===========================================
Level      Share     Drop (mV)   Fed from
=========  ========  ==========  ===========================================
wob_slice  1.0%      7.0         its M6 supply pins
wob        1.5%      10.5        its M8 and M9 grid
total      2.5%      17.5
=========  ========  ==========  ===========================================

The measured drops are listed below. The top's run includes the slices' own
drop, and its figure is the drop from the M9 straps to any cell of the block.

=====================  =================  =================  =================================  ===============
Level                  VDD                VSS                Worst point                        Run
=====================  =================  =================  =================================  ===============
wob_slice alone        0.53% (3.7 mV)     0.59% (4.15 mV)    register files' clock buffers      slice-signoff-8
wob, slices included   1.487% (10.4 mV)   1.456% (10.2 mV)   slice 2 (VDD), slice 0 (VSS)       wob-signoff-8
=====================  =================  =================  =================================  ===============

The drop of the chip's grid up to the M9 straps comes on top of these and
must be budgeted by the chip.

7.3 Power at the sustained workload
-----------------------------------

The power is taken on the bench's sustained workload (``+test=workload
+seed=1``, 7,671.6 ns at one write a cycle in and out) in the ``func`` mode
at the typical corner. It is listed below.

==========================================  ===============  ===============
Part (mW)                                   wob_slice        wob
==========================================  ===============  ===============
register files, and the slices at the top   58.2             315.9
clock network                               3.4              5.6
registers                                   6.5              5.1
other logic                                 4.8              9.6
total                                       72.9             336.2
leakage, within the rows above              1.4              0.8
run                                         slice-signoff-8  wob-signoff-8
==========================================  ===============  ===============

The top counts each slice with the 72.87 mW of the slice's own run. The
eight copies on the I/O die draw 2.69 W at this workload, eight times the
figure of wob-signoff-8. The activity comes from a run without cell delays,
so glitch power is left out. The register files' power is only what their
typical views and the figures of the Godetia-WOB specification, section 3,
state, and every figure here is an estimate for that reason.

8 Outline and pins
==================

The outline is a rectangle of 293.058 x 245.160 um (1.195:1), as the
floorplan check of wob-checks-7 measured it. The block uses M1 to M7 for
signals and M8 and M9 for its grid, so the chip routes nothing over it. The
pin groups face their neighbours as listed below.

=======  ==================  =======================================
Edge     Neighbour           Ports
=======  ==================  =======================================
west     root port           ``rp_``
north    IOMMU               ``iommu_req_``, ``iommu_rsp_``
east     coherent fabric     ``fab_``
south    chip control        ``csr_``, clocks, resets, test ports
=======  ==================  =======================================

The ``rp_`` and ``fab_`` groups carry 679 and 624 pins along an edge of
245 um, so the root port and the fabric port should be placed directly
against those edges. Each root-port and fabric data bit stands level with
the slice pin that it feeds or comes from, on that pin's layer, and those
buses take both M4 and M6 for that reason. The register-port pins are spread along the
whole south edge.

The tables below are generated by the pin table script
(``scripts/pin_table.py``) from the final DEF of trial R3 of wob-route-6,
the layout that wob-signoff-8 judged. The generated file records the DEF's
checksum, which matches that of the sign-off run's input.

.. include:: generated/pins.rst

9 Routing over the slices
=========================

The top routes over every slice, between the slice's own wires, because its
channels alone cannot carry its wiring (Godetia-WOB specification,
section 5.4). The slice's abstract sets what the top may use. The layers
over each 58.752 x 221.400 um slice are listed below. The M4 and M6 track
counts are those of the specification, and the M5 and M7 counts follow from
the slice's width and the kit's track pitch.

=========  ==========  ===========  ============  ===============================================
Layer      Direction   Pitch (um)   Tracks        Top's wires over a slice
=========  ==========  ===========  ============  ===============================================
M1 to M3   -           -            -             none, closed over the whole slice
M4         horizontal  0.048        4,612         between the slice's own wires and pins, and
                                                  none over the slice's register files or within
                                                  0.2 um of them
M5         vertical    0.048        1,224         between the slice's own wires, which take 18%
                                                  of the tracks
M6         horizontal  0.064        3,459         between the slice's own wires (19% of the
                                                  tracks) and its M6 supply pins
M7         vertical    0.064        918           all, except under the top grid's M7 straps
=========  ==========  ===========  ============  ===============================================

The abstract keeps the slice's M4 to M6 wires and pins as drawn, with shapes
closer than two spacings merged. The slice's clock wires keep the top's
wires 0.2 um further away, because the slice's clock timing was signed off
without them. Within 1.5 um of the slice's edges the open layers keep their
exact shapes and each pin's own metal there joins its port. The pin's wire
is cut at the band's inner edge, and the 60 nm of it just outside the band
is in no pin or obstruction: 1,133 pieces on M6, 132 on M4 and 2 on M5 in
each slice. A router that works from the abstract must keep the kit's
40 nm of line-end spacing from them. Make lists them from the slice's GDS
and abstract, and the ECO's pin metal stage routes the top's wires clear of
them. The grown
obstructions keep 0.06 um from a port's end, and V4 and V5 are closed over
that band. The top grid's M7 straps stand in pairs of 0.544 um at a 10.8 um
pitch, six pairs over slices 0 and 2 and five over slices 1 and 3, in the
layout of wob-signoff-8.

The slice's layout and the top's routing therefore belong together. A new
route of the slice, even a small ECO, moves its M4 to M6 wires and needs the
top routed again (Godetia-WOB design review, section 3, R16). The slice's
clock mend stage, which gives each register file clock pin a buffer of its
own, moved wires of the slice's clock nets on M4 to M6 near the register
files. The top was laid out on the slice's abstract from before that stage,
which its databases carry; the ECO's pin metal stage therefore takes as
obstructions every piece of the mended slice's metal, and of the mended
slice's abstract, outside that abstract (1,412 a slice: 1,142 on M6, 240
on M4, 30 on M5, the moved clock wires and their keep-outs among them)
and routes the top's wires clear of them. It routes the top nets with
little slew to spare first, so that they give way last to the new wires,
and changes wires only, since the ECO keeps every cell of the frozen
design. Each level's
parasitics are extracted alone, so a flat timing run from the handed-off
SPEF files leaves out the coupling between the levels (R18). The context
check times each slice extracted under the top's wires, and all four
slices keep their timing there in the ``func`` mode (wob-checks-7).

10 Hand-off views
=================

``make handoff`` writes the views of each level into
``build/handoff/wob_slice/`` and ``build/handoff/wob/``, and ``make
signoff`` runs it after the layouts. Each folder holds the files below and
a manifest that lists every file with its size and SHA-256 checksum.

===================================  ======================================================
File                                 Contents
===================================  ======================================================
``LEVEL.gds``                        the level, with the slices and register files merged
``LEVEL.v``                          routed Verilog netlist
``LEVEL.lef``                        abstract: the slice's with M1 to M3 closed and M4 to
                                     M6 shapes as drawn, the top's with every layer that it
                                     uses closed
``LEVEL_slow.lib``, ``_fast.lib``,   timing views, each written in a session of its own
``_typical.lib``                     corner from constraints without a driving cell
``LEVEL_slow.spef``,                 extracted parasitics
``_fast.spef``, ``_typical.spef``
``LEVEL.MODE.sdc``                   the constraints of each mode (``func``,
                                     ``func_bol``, ``shift``, ``shift_bol``) as read on
                                     the final layout, with every value resolved
``longlife.tcl``                     the long-life set-up that the constraints apply
``clock_report.txt``                 insertion, skew and the share of non-leaf clock wire
                                     on M1 to M4
``timing/MODE.CORNER.rpt``           worst setup and hold paths and slack of each mode and
                                     corner, with ``timing/summary.txt``
``MANIFEST.txt``                     every file with its size and checksum
===================================  ======================================================

The kit's extraction rules hold one RC corner, so the SPEF files of the
three corners are one extraction under three names and carry the same
checksum. The top's views read the slices by their own views. The top's
timing views leave out the path exceptions that name the slices' reset
pins, so they can be tighter than the block on those paths.

The LEF and Liberty views of both levels are also kept in the repository
under ``views/``. They are generated files, and sign-off compares each of
them with the view just built. ``views/wob_slice_frozen/`` keeps the
slice's views from before its clock mend stage, on which the frozen top
was laid out; the hand-off views of the slice are those in
``views/wob_slice/``. ``make commit-views`` refreshes them from
the build. The chip is timed under the same long-life set-up as the block,
as the Godetia-WOB specification, section 6, defines it.

11 Known misses
===============

The block is not signed off. The misses that stand at hand-off are listed
below with their figures, as the sign-off pending list and the
Godetia-WOB 1.0 release notes, section 4, give them.

===========================  =====================================================  =================
Item                         Figure                                                 Run
===========================  =====================================================  =================
sign-off routing             11 end-of-line keep-outs (M4 3, M6 8) between the      wob-eco-signoff-3
                             top's wires at slice pins and the slices' abstract,
                             at ``ing_in_be[29]`` and ``ing_in_be[58]`` of each
                             slice and ``hdr_out_pasid[13]`` of slices 0 to 2
sign-off slew (80 ps)        2 pins over in every mode and corner, the clock pins   wob-eco-signoff-3
                             of the merge's lower register file, 103.8 ps at SS,
                             99.8 ps at TT, 97.7 ps at FF
clock transition (40 ps)     35 clock pins over at SS in the flat run, all on the   wob-checks-12
                             top, worst 102.6 ps at the clock pins of the merge's
                             lower register file; none in the slices
top cells                    41,468 after synthesis against the specification's     wob-eco-signoff-3
                             limit of 32,000, inside the sign-off size bar of
                             48,000
===========================  =====================================================  =================

The flat run on the handed-off layout meets setup (+4.5 ps at SS),
but the port paths of ``fab_be[31]``, ``fab_be[0]`` and
``iommu_rsp_ready`` meet only because its port budgets count from a top
register on the clock branch of the ports' registers. Counted from a
register of slice 0, as with the slice before its clock mend stage, the
same routed top misses by 17.7 ps on ``fab_be[31]``, 8.5 ps on
``iommu_rsp_ready`` and 7.2 ps on ``fab_be[0]``, TNS -33.4 ps;
``fab_be[29]`` meets there (wob-checks-12). Until the top is placed
again, the IOMMU's register that samples ``iommu_rsp_ready`` should take
8.5 ps less than the 0.590 ns budget, and the fabric's input registers of
``fab_be[31]`` and ``fab_be[0]`` 17.7 and 7.2 ps less than the 0.530 ns
budget. The sign-off run, which reads
the slices by their views, meets these paths (wob-eco-signoff-3). The
frozen top, which is not handed off, also has two M6 line ends 10 nm from
slice pin metal (wob-checks-12).

The weaknesses below fail no check but bear on the chip:

* The sign-off DRC ran on 150 of the die's 750 windows. The project's
  line-end check measures the tip-to-tip rules of M4 to M7 over the whole
  GDS and passes on the ECO; every other rule is judged in the sampled
  windows only (wob-eco-signoff-3, wob-checks-12, Godetia-WOB design
  review, R17).
* The IR drop holds only for a supply fed over every M9 strap (section 7.1).
* Every figure that rests on the register files' typical-only views is an
  estimate, among them the read paths, the power and the IR drop.
* The context check runs in the ``func`` mode only and leaves out the top's
  wires within 1.5 um of each slice pin (wob-checks-7). It was not run on
  the handed-off layout, the ECO on the mended slice.
* The handed-off top was placed and repaired on the slice's views from
  before its clock mend stage; it is timed and signed off with the mended
  slice's views, and only its wires near the moved slice metal were
  routed again.
* The top's placement and route are sensitive to small changes. A change
  that moves the placement, the ECO stage or the close stage needs the
  layout judged again (wob-route-5, wob-route-7). A new run of the
  patched RTL, with the response port's mend, left 94 router violations
  (wob-route-9).
