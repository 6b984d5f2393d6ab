.. ----------------------------------------------------------------------
.. design_review.rst  Review findings on the plan and their cover
.. ----------------------------------------------------------------------

===========================
Godetia-WOB design review
===========================

1 Findings
==========

The plan was reviewed before design work started, with the requirements
and the plan as the review's only inputs. The review worked concrete cases
through the plan, recomputed its budgets and recorded each fault that a
case could show. The plan was fixed as listed below, and each finding names
the run that covers it. A testbench run is named by its plusargs, a
protocol model run by its make target, and a layout run by the title of its
record.

+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| No.  | Failing case                       | Severity | Fix, or the reason for none        | Covered by                                       |
+======+====================================+==========+====================================+==================================================+
| R1   | A grant takes four edges to show   | high     | Each stream keeps its head and the | ``+test=one_stream``, one stream in slice 0 and  |
|      | in the advertisement, not three.   |          | three entries behind it, and a     | in slice 3 with no idle cycle in or out.         |
|      | With an advertisement of three at  |          | slice advertises 0 to 4.           | ``make model-pipeline-drain`` and                |
|      | most, one stream drains three      |          |                                    | ``make model-pipeline-drain-no-FULL_WINDOW``.    |
|      | writes in four cycles (40.8 GB/s), |          |                                    |                                                  |
|      | or the top grants more than the    |          |                                    |                                                  |
|      | slice holds.                       |          |                                    |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R2   | The ready bits in a slice were     | high     | The header that allocated a slot   | ``+test=recycle``, every slot reused under a     |
|      | only ever set. A stream whose      |          | carries a new-slot flag, its slice | backlog with the physical address of each write  |
|      | backlog crosses a page gets a      |          | clears the slot's bits on          | checked.                                         |
|      | recycled slot with its old bit at  |          | insertion, and the IOMMU request   | ``make model-message-no-NEW_SLOT_CLEAR``,        |
|      | 1, and drains with another page's  |          | leaves only after that insertion.  | ``make model-pipeline-no-NEW_SLOT_CLEAR`` and    |
|      | physical address.                  |          |                                    | ``make model-message-no-REQUEST_AFTER_INSERT``.  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R3   | A response one edge ahead of the   | high     | An inserted write takes its ready  | ``+test=race``, a response at each offset from   |
|      | sample of a hit at I4 is lost. The |          | bit from its slice's own slot      | -3 to +10 cycles around one or two hits on its   |
|      | write is inserted after the wakeup |          | bits, with a wakeup of the same    | slot.                                            |
|      | with its ready bit at 0, and its   |          | cycle forwarded.                   | ``make model-pipeline-no-WAKEUP_FORWARD``.       |
|      | stream never drains.               |          |                                    |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R4   | In a two-by-two floorplan the cut  | high     | The slices stand in a row and pass | "wob-place-2: second placement and global route  |
|      | between the slice columns carried  |          | both buses through their own       | of wob", with the global route's overflow by     |
|      | about 1,230 bus bits against 1,311 |          | routing, so every bus crossing at  | channel and its congestion map.                  |
|      | M4 and M6 tracks, and each split   |          | the top is a hop between facing    | The detailed route of the top, which would give  |
|      | or join crossed up to 640 bits     |          | edges.                             | the routed congestion, has not been run.         |
|      | through one 12 um channel.         |          |                                    |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R5   | The top's flip-flop arrays came to | high     | The payload goes straight to its   | "wob-place-2: second placement and global route  |
|      | about 10,700, and the west channel |          | slice and only the header passes   | of wob", with the synthesized cell count and the |
|      | held 117% of its area in           |          | the lookup. The owner tags and     | placed utilization of each channel.              |
|      | flip-flops alone.                  |          | slot manager stand in the channels |                                                  |
|      |                                    |          | between slices, and the top is     |                                                  |
|      |                                    |          | expected near 21,000 cells.        |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R6   | A core reset alone with IOMMU      | high     | The IOMMU's end of the port is in  | ``+test=resets``, a core reset in mid-traffic    |
|      | requests outstanding. The free     |          | the core reset domain and drops    | with requests outstanding. ``+test=registers``   |
|      | list starts again, a reused tag    |          | responses to older requests. The   | and ``+test=case`` (its faults file), which      |
|      | meets the old response, and a      |          | block drops and counts a response  | inject stray responses.                          |
|      | write goes to another requester's  |          | whose slot is not waiting.         | ``make model-message-no-IOMMU_RESET_DROP`` and   |
|      | physical page.                     |          |                                    | ``make model-message-no-STRAY_NO_WAKEUP``.       |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R7   | Fabric credits returned during a   | high     | The fabric's end of the port is in | ``+test=resets``, core reset pulses of half a    |
|      | core reset alone are lost or       |          | the core reset domain and returns  | cycle to two cycles over a fabric write. The     |
|      | counted twice, and the block then  |          | its full credit count after the    | fabric model fails any write that finds no       |
|      | overruns the fabric or stops       |          | reset. The block's counter resets  | credit, in every run.                            |
|      | sending.                           |          | to zero.                           |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R8   | Freeing a slot at zero references  | high     | Idle slots keep their translation  | ``+test=case`` (its reuse file), sparse          |
|      | makes a sparse stream miss on      |          | and are reallocated oldest first,  | streams with their request count, then a request |
|      | every write. Keeping a referenced  |          | and every slot stops taking hits   | sent again after the age limit.                  |
|      | slot without bound lets writes use |          | at the AGE_LIMIT register's age    | ``+test=sweep``, the idle order and the age      |
|      | a translation long after the IOMMU |          | after its response (4,096 cycles   | expiry against a slot model.                     |
|      | invalidated it.                    |          | at reset).                         |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R9   | A core reset in mid-handshake      | medium   | The crossing's data registers are  | ``+test=resets``, with register reads that meet  |
|      | cleared the read data while the    |          | not reset, and every ready and     | the core reset, a register reset in              |
|      | register domain captured it, and a |          | acknowledge output is gated by its | mid-handshake and a write offered as the core    |
|      | registered ready completed a       |          | domain's reset as it asserts.      | reset asserts. The port checks of every run.     |
|      | transfer at the edge where reset   |          |                                    |                                                  |
|      | arrived.                           |          |                                    |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R10  | Sign-off puts 10% OCV on the       | medium   | The long-life set-up applies 1.166 | The sign-off timing run of the top, with its     |
|      | typical-only macros, so their aged |          | late and 0.90 early to the macros. | derate report at the slow corner.                |
|      | late derate is 1.166, not 1.113.   |          |                                    | It has not been run.                             |
|      | The read paths at I2, E7 and E8    |          |                                    |                                                  |
|      | are affected.                      |          |                                    |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R11  | Above 128 entries the 64-bit-wide  | medium   | The documents state the macro      | "Run record: slice sizing (synthesis)".          |
|      | 128-deep macros no longer hold a   |          | count that follows from the chosen |                                                  |
|      | field, and 192 entries need twenty |          | depth (84 for 129 to 192 entries). |                                                  |
|      | macros a slice, so the count of 44 |          |                                    |                                                  |
|      | holds only up to 128.              |          |                                    |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+


2 State of the cover
====================

The testbench runs above pass in the sign-off bench check. The
``+test=case`` run replays every case file (identities, faults, reuse and
the protocol models' third counterexample), and ``+test=protocol`` plays the
other counterexamples of the protocol models as directed cases. The protocol model runs give the results recorded in the Godetia-WOB
protocol models, section 6. The state of each finding's cover is listed
below.

=====  ===========================================================================
No.    State
=====  ===========================================================================
R1     Met. One stream drains at 54.42 GB/s in slices 0 and 3.
R2     Met in the testbench and the models.
R3     Met in the testbench and the models.
R4     Met for the bus hops. The fourth detailed route of the top, with the
       slices' exact shapes in the abstract within 1.5 um of their edges,
       ends with no router marker (wob-route-4); its sign-off finds three
       shorts where a top wire passes over a slice pin's own metal beside
       the pin (wob-signoff-4).
R5     Open. The top's logic synthesizes to 41,688 cells, above the 21,000
       expected, and is routed over the slices with no router marker after
       its ECO stage (wob-route-4).
R6     Met in the testbench and the models.
R7     Met in the testbench.
R8     Met in ``+test=case`` (reuse file) and ``+test=sweep``.
R9     Met in the testbench for the register read that meets the core reset.
       The gating of the ready outputs was replaced by R23: a transfer at the
       first edge of a reset is now completed while the logic behind the port
       is still out of reset, and discarded at the next edge.
R10    Met in timing at both levels. The set-up applies 1.166 to the
       register files, and the top's whole sign-off run passes slack in every
       mode and corner under it (wob-signoff-1), as the slice's does
       (slice-signoff-2). The register files' views are typical only, so
       these figures are estimates.
R11    Met. ``SLICE_ENTRIES`` is 96, so a slice has ten macros and the block 44.
=====  ===========================================================================

3 Review of routing over the slices
====================================

The top's first routes overflowed its channels (wob-place-4), and the plan
was changed so that the top routes over the slices on M4 to M7, between the
slice's own wires, whose shapes the slice's abstract keeps (wob-place-5).
The change was reviewed in the same way, from the requirements, the plan
and the change with its measured figures. The findings and their cover are
listed below.

+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| No.  | Failing case                       | Severity | Fix, or the reason for none        | Covered by                                       |
+======+====================================+==========+====================================+==================================================+
| R12  | If the abstract keeps only the     | high     | M4 is closed over each register    | The abstract's make rule, which fails when no    |
|      | slice's own wires on M4, the top   |          | file with a 0.2 um margin. The     | register file is found in the slice's layout.    |
|      | can route M4 across the 40         |          | written abstract also keeps the    | "wob-place-5: routing over the slices and the    |
|      | register files, whose views have   |          | register files' own obstructions   | payload rows", section 3.                        |
|      | no layout, so no DRC or LVS run    |          | (98 to 99.7% of each footprint     |                                                  |
|      | can see a short.                   |          | closed on M4 before the margin).   |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R13  | Pins grown with the obstructions   | medium   | None needed. The abstract keeps    | The top's detailed route (pin access) and the    |
|      | would let a top wire end on the    |          | each pin as drawn and grows only   | sign-off LVS of the top.                         |
|      | grown edge, an open in the GDS.    |          | the obstructions.                  |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R14  | No check times the coupling        | high     | The slice's clock wires keep the   | ``make context-timing``: each slice extracted    |
|      | between the levels. A 50 um slice  |          | top's wires 0.2 um further away.   | alone and under the top's routed wires, timed at |
|      | M6 net gains 27 to 50% of its      |          | Data nets are not protected, and   | both corners ("slice-context-1: slice timing     |
|      | capacitance with top wires beside  |          | the slice's hold margin of 8.5 ps  | under the top's wires").                         |
|      | and above it, and the slice was    |          | is the only allowance.             |                                                  |
|      | signed off alone.                  |          |                                    |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R15  | The top's supply reaches the       | medium   | None needed. The top's grid,       | The sign-off grid and IR checks of the top.      |
|      | slices' M6 pins through M7 and V7  |          | with its M7 straps and stacks over |                                                  |
|      | stacks over the slices, which take |          | the slices, is built before        |                                                  |
|      | M7 tracks that the routing         |          | placement, so every trial route    |                                                  |
|      | figures may not count.             |          | counts it.                         |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R16  | Any new route of the slice (an ECO | medium   | None. The slice is frozen, and a   | The sign-off checks of the top's macros (LEF     |
|      | or a rebuild) moves its M4 to M6   |          | change to it needs the top routed  | against GDS) and LVS.                            |
|      | wires under the top's existing     |          | again. The integration notes say   |                                                  |
|      | wires.                             |          | so.                                |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R17  | Sign-off DRC on this kit checks a  | medium   | The line-end check measures the    | ``make signoff`` runs the line-end check on the  |
|      | sample of the die's windows, so a  |          | tip-to-tip rules of M4 to M7 over  | slice, the frozen top and the ECO. It finds two  |
|      | spacing fault between the levels   |          | the whole GDS of each level. The   | M6 line ends 10 nm from slice pin metal on the   |
|      | may go unseen.                     |          | ECO's pin metal stage routes the   | frozen top and none on the ECO (wob-checks-11).  |
|      |                                    |          | top clear of the slice pin metal   | The other rules are checked only in the sampled  |
|      |                                    |          | that the abstract leaves out.      | windows.                                         |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R18  | The handed-off SPEF files of the   | low      | The integration notes say so.      | Godetia-WOB integration notes.                   |
|      | levels leave out the coupling      |          |                                    |                                                  |
|      | between them.                      |          |                                    |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+

The review found the metal spacing between the levels sound, taking the
abstract's shapes as grown by two spacings. The abstract written by the
layout tool merges shapes that lie closer than that but keeps each shape's
own edges (a slice M6 wire grows by 7 nm at its ends), so a top wire can run
at the minimum spacing beside a slice wire, which the router keeps as it
does between its own wires. The exception is the 60 nm of each edge pin's
wire just outside the abstract's exact band, which is in no pin or
obstruction, so the router ended two top M6 wires of the frozen top 10 nm
from it (R17). The coupling that this adds is measured by the
context check of R14 ("slice-context-1: slice timing under the top's
wires"), where a slice M6 net
with top wires on the next tracks on both sides gained 112% of its
capacitance. V4 and V5 cuts of the two levels are kept apart by the
router's own cut spacing, and M3 is closed, so no top V3 lands over a
slice.

4 Second review of the plan
===========================

A second reading of the plan and the requirements, with nothing run, gave
the five cases below. Each was made a directed testbench run from the
interface specification and run on the RTL as it stood, and the design was
changed only where the run failed. The cases and their outcome are listed
below.

+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| No.  | Failing case                       | Outcome  | Fix, or the reason for none        | Covered by                                       |
+======+====================================+==========+====================================+==================================================+
| R19  | The stream hash reads the PASID    | fixed    | The input register stores the      | ``+test=pasid_stream``: a data write and a flag  |
|      | bits also when ``pasid_valid`` is  |          | PASID as 0 while ``pasid_valid``   | write of requester 0x0100 with PASID bits 3 and  |
|      | 0, so two writes of one requester  |          | is 0, ahead of the hash, header    | 7, the flag's page answered first. It failed     |
|      | without a PASID can land in two    |          | and IOMMU request (interface       | (the flag left 398 cycles ahead of the data).    |
|      | streams and leave out of order.    |          | specification, section 2).         | Every run now drives random PASID bits without   |
|      |                                    |          |                                    | ``pasid_valid``.                                 |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R20  | The age limit stops only new hits. | fixed    | Register ``FENCE``: a write marks  | ``+test=fence``: a write held 3,000 cycles       |
|      | A write buffered behind a slow     |          | every slot used since reset and    | behind a slow page walk, a fabric stall, an idle |
|      | page walk or a fabric stall keeps  |          | revokes every stream's last-page   | fence, a second fence and a core reset. It       |
|      | using its translation after an     |          | entry, and bit 0 reads 1 until no  | failed (no register), and passes now.            |
|      | invalidation, and software cannot  |          | marked slot has a reference        |                                                  |
|      | learn when it has drained.         |          | (interface specification, section  |                                                  |
|      |                                    |          | 5.4).                              |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R21  | Fabric credits returned while the  | already  | The interface already requires the | ``+test=credits``: full counts of 255, 64 and 5  |
|      | block is still in reset are lost,  | handled  | fabric to return its credits from  | returned from that edge, all counted, and a      |
|      | and no output tells the fabric     |          | the first edge at which            | second part showing that credits returned while  |
|      | when the block has left reset.     |          | ``iommu_rsp_ready`` is 1, and the  | the synchronizer holds the counter in reset are  |
|      |                                    |          | credit counter leaves reset no     | lost. Its credit checks passed on the design as  |
|      |                                    |          | later than that edge (sections 6.2 | it stood. ``+test=reset_stray`` also checks the  |
|      |                                    |          | and 8.1).                          | first credit after a reset, in the ECO's bench.  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R22  | One IOMMU request register, held   | already  | The design has a seven-entry       | ``+test=scattered_misses``: 4,000 writes, each   |
|      | until its header is inserted,      | handled  | request queue, and each request    | to a new page, over all streams, with an IOMMU   |
|      | would take one miss every 3.5      |          | leaves at a fixed four edges after | answering after 40 cycles. 54.42 GB/s in and out |
|      | cycles (about 15.5 GB/s).          |          | its header (specification, section | on the design as it stood.                       |
|      |                                    |          | 2.2).                              |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| R23  | ``rp_ready`` and ``csr_ack`` were  | fixed    | Both are plain register outputs,   | ``+test=reset_edges``: ``rst_n`` falling 30 ps   |
|      | gated by the reset as it asserted, |          | cleared at the first edge of their | before and after an edge and mid-cycle, pulses   |
|      | so they could fall inside the      |          | domain's reset, and the logic      | shorter than a cycle, and ``reg_rst_n`` falling  |
|      | setup window of a neighbour that   |          | behind them is reset one edge      | before each edge of a read. A port check in      |
|      | keeps running.                     |          | later (specification, section      | every run holds both outputs to changes at clock |
|      |                                    |          | 4.2).                              | edges. It failed, and passes now.                |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+

The runs of R19 to R23 pass in the sign-off bench on the changed design. The
fence is checked by the testbench only at the ports, and a fenced slot that
faults is not counted by the bench.

5 Review of the first full pass
===============================

A review of the layout of record after its first full sign-off
(wob-signoff-8, wob-checks-7), of its run records, pictures and worst
paths, gave the seven findings below. Each is listed with the failing
case, the fix, the run that covers it and its state. Trials A to A6 and B
are those of wob-route-8. The top's layout handed off is still trial R3 of
wob-route-6 with the response-ready ECO; of the findings below only C2's
slice half has changed it, through the slice's clock mend stage.

+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| Item | Failing case                       | State    | Fix                                | Run                                              |
+======+====================================+==========+====================================+==================================================+
| C1   | The top's placement is not held by | open     | Fences over the channels where the | wob-route-8, section 2.3: global placement       |
|      | its floorplan. On a changed slice  |          | layout of record placed each unit  | stopped with no rows left for the cells outside  |
|      | the slot manager moved half into   |          | (slot manager: the three slice     | the fences, and with the north channel's upper   |
|      | the south channel (trials N, P, Q  |          | channels and the north channel;    | half left free they needed 277% of it. With the  |
|      | of wob-route-5 and -6; 2,591 to    |          | page table: west and south), and   | fence of specification section 5.3 (205 ps       |
|      | 5,159 gcells of overflow), and in  |          | the same with half of the north    | worse), three fence sets have failed. The placer |
|      | trial B it placed at -252.5 ps     |          | channel left free.                 | keeps regions exclusive, and the top's own cells |
|      | with 26% of it there.              |          |                                    | and the IOMMU port share every channel.          |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| C2   | No room for the register files'    | open at  | Slice: the clock mend stage gives  | slice-signoff-13 and wob-checks-12: the slice    |
|      | clock drivers. The merge's lower   | the top; | each file clock pin a BUFx12f of   | has no clock pin over 40 ps (worst 38.4 ps) and  |
|      | file's buffer stands 37 um from    | met in   | its own and sizes up the drivers   | signs off; the ECO that is handed off carries    |
|      | its pins (103.8 ps at SS, wob-     | the      | of clock nets over 38 ps. Top: the | it, while the frozen top keeps the slice it was  |
|      | signoff-8). In each slice one      | slice    | buffer held at the row end beside  | laid out on. Trial A: the merge files' pins      |
|      | BUFx12f drove both 25 fF clock     |          | the pins (A), held where the tree  | under 40 ps, but the payload registers'          |
|      | pins of a file (55.1 ps).          |          | builder put it (A3, A4), or a      | repeaters lost the room in those rows and 45     |
|      |                                    |          | buffer for each pin (A5).          | data pins read over 80 ps at sign-off; A5 missed |
|      |                                    |          |                                    | setup by 86.4 ps after its ECO stage. The rows   |
|      |                                    |          |                                    | beside the merge files must give up one payload  |
|      |                                    |          |                                    | register's room in the floorplan.                |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| C3   | A page-table clock gate drives     | open     | Each clock gate keeps its          | Trial A: the page table's leaf nets leave the    |
|      | leaf buffers over 128 um of the    |          | registers within 30 um of its      | list, clock pins over 40 ps at the top fall from |
|      | south channel (77.5 ps at SS). One |          | westmost, and a copy of the gate   | 35 to 6, hold cells from 11,445 to 7,957, flat   |
|      | owner row's 30 registers stand up  |          | takes each further group, in the   | setup is met, and sign-off's clocks group passes |
|      | to 242 um apart.                   |          | clock stage (130 gates become      | with the copies. Not adopted: its routes (A, A6) |
|      |                                    |          | 309).                              | left more pins over a limit than the layout of   |
|      |                                    |          |                                    | record (C2).                                     |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| C4   | The root-port input registers are  | open     | Windows around the flat mean for   | cell-count-1 and the flat runs of wob-checks-7:  |
|      | clocked after the mean arrival,    |          | each interface's registers         | the root-port input registers stand 16.7 ps      |
|      | so every input bit carries hold    |          | (specification, section 7.3).      | after the flat mean at FF, outside the window of |
|      | padding. The review's figure of    |          | The tree is not yet built to them. | -50 to 0 ps, with 1,513 hold cells; the fabric   |
|      | about 11,000 cells is the top's    |          |                                    | output registers 17.8 ps after it at SS, inside  |
|      | total of hold cells; 1,513 of them |          |                                    | -50 to +50 ps. Trial A: 8.7 ps and 2,571 cells.  |
|      | pad the root port.                 |          |                                    |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| C5   | Slice pins and the abstract        | open     | In the slice, the tracks on both   | Trial B: the slice routes with no marker. Its    |
|      | disagree: 11 end-of-line keep-outs |          | sides of every west and east pin   | top was not routed (C1), so the keep-outs are    |
|      | where a top wire ends beside other |          | are blocked on the pin's layer for | not yet checked against it, and the context      |
|      | slice metal (wob-signoff-8).       |          | 2 um from the edge (4,884 routing  | check did not run. The abstract's cut rules are  |
|      |                                    |          | obstructions), so only the pin's   | unchanged.                                       |
|      |                                    |          | own wire lies in the exact band.   |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| C6   | IR drop has no margin: 1.487%      | met      | None needed while the check        | The release run (wob-signoff-9). Trial A read    |
|      | against 1.5% on VDD.               |          | passes. The drop peaks at slice 2; | 1.11% on VDD with 4,550 fewer cells.             |
|      |                                    |          | the grid there is the place to     |                                                  |
|      |                                    |          | strengthen.                        |                                                  |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+
| C7   | Cell counts are not accounted for: | open     | Counts by unit and by class at     | cell-count-1. The largest classes with a cause:  |
|      | 41,680 synthesized top cells       |          | every stage of both levels         | hold cells on scan hops that cross clock gates   |
|      | against 16,000 estimated, and the  |          | (specification, section 7.7).      | (6,914 at the top), the slices' neighbour inputs |
|      | slice grows from 27,632 to 47,091  |          |                                    | (1,623 a slice), and the buffers that timing-    |
|      | cells by the route.                |          |                                    | driven placement inserts (20,319 at the top).    |
|      |                                    |          |                                    | Each serves a function; the fixes proposed there |
|      |                                    |          |                                    | (chains stitched by clock gate, a minimum input  |
|      |                                    |          |                                    | delay at the slices' ports) are not yet tried.   |
+------+------------------------------------+----------+------------------------------------+--------------------------------------------------+

A third trial for C2 and C3 together (trial C of wob-route-8) held a
site beside each merge file's clock pins from the floorplan on, so that
the payload registers' repeaters keep their room, and split the clock
gates. The held sites moved the top's placement, and the trial was
stopped in its route stage with its repair unfinished, so C2 and C3 stay
open with three trials each.
