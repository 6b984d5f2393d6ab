.. ----------------------------------------------------------------------
.. specification.rst  Design, floorplan and budgets of Godetia-WOB
.. ----------------------------------------------------------------------

===========================
Godetia-WOB specification
===========================

1 Design
========

Godetia-WOB is the translated-write ordering buffer of one x16 root port in a
server root complex. It takes posted 64-byte writes in order from the root
port's transaction layer, obtains the page translation of each write from the
IOMMU, holds the writes until their translations have returned and sends them
to the coherent fabric. Writes of one stream leave in the order in which they
arrived. A stream that waits for its translation does not hold back the
others.

The block accepts and sends one write per core-clock cycle at 850 MHz, which
is 54.4 GB/s in each direction, also when all writes belong to one stream.
Without contention, the first write that waits for a translation reaches the
fabric port 9 cycles after the IOMMU response, against a limit of 10.

The block has two levels. The slice ``wob_slice`` is hardened once and placed
four times in a row. The top level ``wob`` holds the ingress, lookup,
translation, merge and register logic in the channels around the slices. Both
levels are closed on ASAP7 at the slow corner (0.63 V, 100 C) under the
long-life set-up of section 6, for a ten-year continuous-duty grade. The I/O
die carries eight copies of the block, one for each root port.

The main figures are listed below. Section 8 gives the run behind each
measured one.

==============================  ==============================================================
Item                            Value
==============================  ==============================================================
Core clock                      850 MHz (1.176 ns), a quarter of the DDR5-6800 memory clock
Register clock                  200 MHz (5.0 ns), asynchronous to the core clock
Rate                            one 64-byte write a cycle in and out, 54.4 GB/s
Response-to-fabric latency      9 cycles, 10 at most
Streams                         128, of which 32 in each slice
Translation slots               128
Writes held                     ``SLICE_ENTRIES`` = 96 in each slice, 384 in all
Memories                        44 register-file macros
Cells of a slice                27,701 synthesized, 46,455 after the routed ECO
Cells of the top's own logic    33,352 synthesized, 47,607 placed
Outline                         293.1 x 245.2 um, 1.195:1 (section 5.2)
==============================  ==============================================================

The ports, registers and the outcome of colliding events are defined
in the Godetia-WOB interface specification, which this document does not
repeat.

2 Units and pipeline
====================

2.1 Top level
-------------

The top level contains six units, one module each. The channel in
which each one is placed is given in section 5.3.

=============  ================================================================
Unit           Function
=============  ================================================================
ingress        input register, identity hash, free-entry credits for each
               slice, header queue of two entries
page table     last requested page of each stream in two 64x64 macros, owner
               tags in flip-flops, forwarding of updates in flight
slot manager   128 translation slots with reference counts, owner stream,
               state and age, and the list of idle slots in the order in
               which they became idle
IOMMU port     request queue of seven entries, request register, response
               register and stray check
merge          grant arbiter, fabric credits, physical page in two 64x64
               macros, fabric output register
csr            register port, clock-domain crossing, control and counters
=============  ================================================================

The owner tags, the slot state, the request queue and the header queue are
clocked through one clock gate for each row or entry, which opens only in a
cycle that writes it.

2.2 Ingress and lookup
----------------------

The ingress register hashes the 37-bit identity {``pasid_valid``, ``pasid``,
``rid``} as the interface specification, section 2, defines. It stores the
PASID as 0 while ``pasid_valid`` is 0, so the writes of a requester without a
PASID share one stream whatever the root port leaves on the PASID bits, and
the header and IOMMU request carry the same value. The low 7 bits
of the hash are the stream. Bits [1:0] of the stream select the slice and
bits [6:2] give the stream index within the slice. The upper 30 bits form the
owner tag.

The payload (data and byte enables) is sent to its slice straight from the
input register against a free-entry credit, and the slice allocates the entry
when the payload arrives. Only the header passes through the lookup, in the
four stages listed below.

=====  =====================================================================
Edge   Stage
=====  =====================================================================
I1     input register, hash, slice credit, payload sent toward the slice
I2     last-page macro and owner tag read
I3     compare, with forwarding from I3 and I4, hit or miss, slot chosen
I4     last-page and owner tag update, reference count, header sent toward
       the slice with its new-slot flag
=====  =====================================================================

A header enters I2 only when a free or idle slot and a request-queue entry
are there for itself and for every header in I2 and I3. Once admitted, a
header never waits, so the lookup has no stall and the forwarding from I3 and
I4 covers every update that has not reached the last-page macro. Headers
that are not admitted wait in the header queue. ``rp_ready`` is registered
and falls while any slice lacks credit, or the queue lacks room, for the
write in I1 and one more transfer.

A miss places its request in the request queue at I4. The request waits
there three edges and enters the request register at the fourth, so
``iommu_req_valid`` rises at I4 + 4. The request is then transferred no
earlier than I4 + 5, the edge at which the farthest slice inserts the header
and clears the slot's bits (rule 3 of section 2.7). At one miss a cycle, four
requests wait in the queue while two more headers are in the lookup, so seven
entries keep misses flowing at that rate.

2.3 Translation slots
---------------------

A miss takes a slot and requests its translation with the slot number as the
tag. It takes a slot that has not been used since reset, or else the idle slot
that became idle first. A hit adds a reference to the slot of its stream, and
a write returns its reference when it drains. A slot without references is
idle and keeps its translation, so a sparse stream still reuses it.

The idle list is kept exactly in order. A slot joins its tail at its last
release and leaves it when it is hit or taken, and a hit and the last release
of one slot in the same cycle cancel.

Each slot stops accepting hits at an age limit after its response. The limit
is the ``AGE_LIMIT`` register, 4,096 cycles at reset. It bounds only new hits,
since a buffered write keeps its slot until it drains. Each slot's response time is stamped in ticks of 128
cycles, and a sweep compares two slots a cycle with the limit, so a slot
stops taking hits between 4 and 195 cycles after its limit. A stream's
last-page entry is used only while its slot still belongs to that stream and
is within its age.

The block has no invalidation input, so software completes an IOMMU
invalidation with a fence (``FENCE`` register, interface specification section
5.4). The fence marks every slot used since reset, and the page table revokes
the last-page entry of every stream at the next edge, so no marked slot takes a
new hit. ``FENCE`` reads 1 while any marked slot still has references, and for
three edges after the fence, which cover the headers that had already hit in I3
and I4. A write returns its reference two edges after the merge has read its
physical page, so the fence cannot end while a write still has to read an old
translation. The fence costs 131 flip-flops in the slot manager and one OR over
its 128 rows.

Two identities can share a stream, so a hit also needs the owner tag to match.
The 128 owner tags (30 bits each) are kept in flip-flops, because the 64-bit
last-page word is filled by {valid, slot[6:0], vpn[51:0]}.

The response is registered as it arrives, and the check that its slot is
waiting is made behind that register. The check is therefore not on the
IOMMU's input path, and a stray response is dropped and counted before it
reaches the slices.

2.4 Slice
---------

Each slice holds ``SLICE_ENTRIES`` = 96 writes in ten 128x64 macros, of which
rows 96 to 127 are unused. Eight macros hold the payload, one holds the byte
enables and one holds the header {``rid``, ``pasid``, ``pasid_valid``, line,
slot}, which is 50 bits wide. A payload whose header has not arrived yet
waits in a list of 32 entries.

The order of each stream is kept by an indexed chain with one root for each
stream and one link for each entry, as in the chained store buffer of
"iCFP: Tolerating All Level Cache Misses in In-Order Processors" (HPCA-15,
section "Chained Store Buffer"). It replaces an associative search. The links
and the slot number of each entry are flip-flop arrays (96 x 7 bits each),
because the drain loop reads them every cycle.

The stream table holds, for each of the 32 streams, the tail, the head and the
three entries behind the head, with the ready bit of each of these four
(``WINDOW`` = 4). A pick uses registered ready bits only. When a stream is
popped, the entry three behind the new head is fetched by its link, and its
ready bit is read from the slot bits.

Each slice keeps a copy of the ready and fault bits of all 128 slots. A wakeup
sets them. The header that allocated a slot carries the new-slot flag, and its
slice clears that slot's bits when it inserts the header. A write that is
inserted or fetched into the window takes its ready bit from these bits, with
a wakeup of the same cycle forwarded into it.

The buses pass through the slices. A slice registers the ingress and header
buses that arrive on its west edge and drives them on from its east edge. It
ORs its granted write into the egress bus that arrives on its west edge and
drives the result from its east edge, with no register between. Only one
slice is granted in a cycle, and a slice that is not granted drives zero into
the OR. At the top, the egress input of slice 0 is tied to zero and the
ingress outputs of slice 3 are left open.

2.5 Drain and advertisement
---------------------------

Each slice advertises in a registered port how many writes it can drain
without further wakeups, from 0 to 4. The top grants one slice a cycle against
a fabric credit, and never grants a slice more than it advertised less the
grants still in flight. A grant needs four edges to show in the advertisement
(grant register, slice grant register, pop, advertisement register), so an
advertisement of four keeps one stream draining back to back.

The slice returns the slot of the granted write a cycle ahead of its data, so
the top reads the physical page while the slice reads the payload. A write
whose slot faulted is granted like any other, dropped at the output register,
counted in ``FAULT_DROPS``, and its fabric credit is returned inside the block.

2.6 Latency
-----------

The path from a translation response to the fabric port passes the nine edges
below. The interface specification, section 10.2, gives the same events as
they are seen at the slice ports (edges R to G + 4).

=====  ===========  =========  ==============================================
Edge   Level        Interface  Event
=====  ===========  =========  ==============================================
E1     top          R          response register, one register for all slices
E2     slice        R + 1      wakeup port register
E3     slice        R + 2      slot ready bits and stream window
E4     slice        R + 3      advertisement port register
E5     top          G          grant register
E6     slice        G + 1      grant port register, pick
E7     slice        G + 2      payload macro read, slot port register
E8     slice, top   G + 3      egress register, physical-page macro read
E9     top          G + 4      fabric output register, after the egress OR chain
=====  ===========  =========  ==============================================

Without contention G is R + 4, and the write is on the fabric port in the
ninth cycle after the response, one cycle inside the limit of 10. The spare
cycle can take a repeater stage on the wakeup broadcast or on the slot and
egress paths (section 7.5). It cannot go into the grant loop (E4 to E6),
because a longer loop would need an advertisement of five to keep one stream
back to back.

2.7 Hazards
-----------

The pipeline forwards, stalls or orders events in six cases, and their
outcomes are rows 1 to 6 of the ordering outcomes in the interface
specification, section 9. They are handled as follows:

1. An older update of the same stream in I3 or I4 is forwarded to the
   last-page read of a younger header.
2. A hit and the last release of the same slot in one cycle leave the slot
   referenced.
3. A reallocated slot sends its IOMMU request only after its new-slot header
   has been inserted and has cleared the slot bits in its slice, so no
   wakeup of the new translation can come before the clear.
4. A wakeup in the cycle that a write is inserted or fetched into the window is
   forwarded into its ready bit.
5. A pop and an append of one stream in one cycle are both applied.
6. An idle slot that a header in I3 has hit is skipped by the reallocation,
   and a younger header whose entry names a slot just taken by an older
   header misses.

These rules, and the message-level rules of slots, translations and credits,
were model-checked before the RTL of the page table, slot manager and stream
table was written. The models, their sizes and their counterexamples are
described in the Godetia-WOB protocol models.

3 Memories
==========

The design has 44 macros, all 1R1W register files of the platform, each behind
a wrapper (``wob_sram_128x64``, ``wob_sram_64x64``). They are listed below.

=========  ====================  =====  ============  ==========  =============================
Level      Macro                 Count  Size (um)     Area (um2)  Use
=========  ====================  =====  ============  ==========  =============================
wob_slice  fakeregfile_128x64    40     8.36 x 33.6   280.9       payload, byte enables, header
wob        fakeregfile_64x64     2      8.36 x 28.0   234.1       last page of each stream
wob        fakeregfile_64x64     2      8.36 x 28.0   234.1       physical page and fault of
                                                                  each slot
=========  ====================  =====  ============  ==========  =============================

The macros take 2,809 um2 in each slice and 936 um2 at the top. All pins are
on one vertical edge in M4, and the obstructions reach M4 only, so M5 and M6
pass over them. The platform provides typical Liberty only, with a read
clock-to-output of 218 ps and setup and hold of 50 ps at every corner. Every
figure that depends on the macros (the read paths at I2, E7 and E8, the
power and the IR drop) is therefore an estimate. The platform's simulation
model of these macros has other ports than the LEF, so the project keeps its
own models (``macros/``). For IR analysis each 128x64 macro draws 1.1 mW and
each 64x64 macro 1.4 mW.

The macro count follows from ``SLICE_ENTRIES``, as listed below. The rate does
not change with the depth, and the share of misses that the block can cover
grows with it.

===============  ==================================  ==============
SLICE_ENTRIES    Macros in a slice                   Macros in all
===============  ==================================  ==============
96 to 128        10 (128x64)                         44
129 to 192       20 (10 of 128x64 and 10 of 64x64)   84
===============  ==================================  ==============

The flow's synthesis of the slice gave 27,701 cells at 96 entries, 30,845 at
128 and 38,840 at 192, against an estimate of 26,000. ``SLICE_ENTRIES`` is
set to 96, the count nearest the estimate, as recorded in "Run record: slice
sizing (synthesis)". The block therefore buffers 384 writes in 44 macros.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has the two clocks below, asynchronous to each other. The slice has
the core clock only.

===========  ========  ===========  ==========  ======================================
Clock        Port      Period (ns)  Frequency   Domain
===========  ========  ===========  ==========  ======================================
core_clk     clk       1.176        850 MHz     datapath, lookup, slots, counters
reg_clk      reg_clk   5.0          200 MHz     register-port handshake
===========  ========  ===========  ==========  ======================================

The uncertainty is 35 ps for setup and 8 ps for hold on both clocks.

The register port is the only crossing. Its request flag is synchronized into
the core domain and its acknowledge flag back into the register domain, each
through a two-stage synchronizer (``wob_sync``). The address, write data and
read data cross as held buses. They are stable while the flags pass, which the
four-phase handshake guarantees. The crossing's data registers are not reset,
so a core reset cannot corrupt a read in progress.

4.2 Resets
----------

Each domain has an active-low reset (``rst_n``, ``reg_rst_n``). It is
asserted asynchronously and released through a two-stage synchronizer
(``wob_reset_sync``). All other flip-flops use a synchronous reset, because
the kit's scan flip-flops have no reset pin. In test mode the synchronizer is
bypassed, so the reset pin controls the logic directly during scan.

The core reset has three synchronizers. The first resets the slices at
once, and one register behind it gives the synchronous reset of the top's
units, so the top's logic is reset from the second edge of a reset. The
second clears the ``rp_ready`` register at the first edge. The third takes
``iommu_rsp_ready`` low, resets the fabric credits and clears the fabric and
IOMMU request valid registers. ``iommu_rsp_ready`` rises only when the top's
units are out of reset as well, at the third edge after release or later, so
no response is transferred while the response register is held. The copies
stand apart from the reset tree, so that each is placed at its port, and the
credits count from an edge no later than the first at which the fabric may
return one. The synchronizers can release one cycle apart.

``rp_ready`` and ``csr_ack`` are plain register outputs. Each falls at the
first edge of its domain's reset, one edge before the logic behind it is
reset, so a root port or register requester that keeps running never sees
its handshake change inside a cycle, and a transfer completed at that edge
is taken in and then discarded with the rest. The register domain has the
same pair: its synchronizer clears ``csr_ack`` and a register behind it
resets the rest of the register side. Only ``iommu_rsp_ready`` still falls
as ``rst_n`` asserts, because the IOMMU's end of the port is reset with the
block. The paths from ``rst_n`` and ``reg_rst_n`` through the synchronizers
start at asynchronous inputs and carry a written timing exception.

A core reset discards the buffered writes, the slots and the counters. The
core reset domain extends to the IOMMU's and the fabric's ends of their ports,
as the Godetia-WOB integration notes require. A register reset alone abandons
a handshake in progress without disturbing the core domain. The interface
specification, section 8, gives what each reset alone does at the ports.

4.3 Modes
---------

The four timing modes are listed below. The aging derate of section 6 is
applied in ``func`` and ``shift`` at every corner. ``func_bol`` and
``shift_bol`` (beginning of life) are timed without it at the slow and fast
corners, so hold at the fast corner is checked both with and without aging.
The slice has ``scan_en`` only, since its reset comes from the top's
synchronizer.

===========  ======================  =========  ==========  =====================
Mode         Clocks (ns)             Aging      Corners     scan_en, test_mode
===========  ======================  =========  ==========  =====================
func         core 1.176, reg 5.0     yes        SS, TT, FF  0, 0
func_bol     core 1.176, reg 5.0     no         SS, FF      0, 0
shift        both 10.0 (100 MHz)     yes        SS, TT, FF  1, 1
shift_bol    both 10.0 (100 MHz)     no         SS, FF      1, 1
===========  ======================  =========  ==========  =====================

4.4 Scan
--------

The block is full scan. Each slice has eight core-clock chains
(``scan_in[7:0]``, ``scan_out[7:0]``). The top has eight core-clock chains,
each passing through the slice chains of the same index in slices 0 to 3 and
through a share of the top's core-clock flip-flops, and one register-clock
chain (index 8). The scan flip-flops are swapped in after the floorplan and
the chains are stitched by location after the first global placement. Chain
lengths follow from the placed flip-flop counts and are recorded with the scan
run.

4.5 Clock gates
---------------

Clock gates are the kit's integrated clock gate (ICGx1) behind the wrapper
``wob_clock_gate``. Its test enable is tied to ``scan_en``, so the gated
flip-flops shift in scan mode.

5 Floorplan and clocking
========================

5.1 Slice
---------

The slice's shape is solved from its area. The core holds the cells and
macros at 53% utilization, and four slices in a row, with a 12 um channel
(c) at each end, between them and along the north and south edges, must
give the top an outline of 1.2:1. With a core margin m on each side and a
core of w x h, this reads

   4 (w + 2m) + 5c = 1.2 (h + 2m + 2c),  w h = core area,

a quadratic in w. The width is rounded up to an even number of sites and the
height to an even number of rows. The figures below use the cell area of the
flow's synthesis at 96 entries.

==========================================  ================
Item                                        Value
==========================================  ================
cells, synthesis at 96 entries              3,766 um2
ten 128x64 macros                           2,809 um2
core area at 53%                            12,406 um2
core width, 1,048 sites of 0.054 um         56.59 um
core height, 812 rows of 0.270 um           219.24 um
core margin on each side, 4 rows            1.08 um
slice outline (w x h)                       58.75 x 221.40 um
==========================================  ================

The flow computes the shape again from each synthesis, so the figures move
with the cell area. The ten macros stand in two columns of five. The west
column is mirrored so that the pin edges of both columns face the logic
between them. Their origins sit on a 2.16 um grid, the least common multiple
of the row height and the M4 pitch, which puts every macro pin on an M4
track. The ingress, header and egress buses enter on the west edge and leave
on the east edge. The wakeup, advertisement, grant, slot, reset and scan pins
are on the north edge, and ``clk`` is at the middle of the south edge.

5.2 Top outline
---------------

The slices stand in a row from west to east, all in R0, so the buses flow in
the direction of the pins: root port, slice 0 to slice 3, fabric. With a
12 um channel on each side of each slice, the outline is (4w + 60) x
(h + 24) um for a slice of w x h, which gives 295.0 x 245.4 um. Each slice's
position is then snapped down to the top's track grid (0.576 um across and
0.192 um up), so that the slices' pins land on the top's tracks. The outline
that results is listed below, from the record "wob-place-2: second placement
and global route of wob".

==========================  =============================
Item                        Value
==========================  =============================
die                         293.058 x 245.160 um
aspect ratio                1.195:1
area                        71,846 um2
four slices                 52,031 um2
channels                    19,815 um2
==========================  =============================

5.3 Channels
------------

The ingress, csr and merge are fenced at 70% of their cell area, the
ingress at the north end of the west channel, the csr in the south channel
below the slice 2 to 3 channel and the merge over the whole east channel.
The grant arbiter is fenced in the north channel over the slices'
advertisement pins. The page table, slot manager and IOMMU port are left to
global placement, which placed each of them better than any fence. The
fences hold during global placement only.

The 576 payload registers of the ingress and the 576 of the merge stand in
the rows of the slice pins that they feed or read, in four columns of their
channel, and the root-port and fabric data pins are level with those slice
pins. Every payload bit therefore crosses its end channel in its own row. A
cell that such a register drives directly, such as the inverter behind a
scan flop with only QN, is left out of its unit's fence as well.

The channels, their room beside the macros and their placed utilization in
wob-place-5 are listed below.

=============  ===============  ==========  ==========================================  ======
Channel        Size (um)        Room (um2)  Contents                                    Util
=============  ===============  ==========  ==========================================  ======
west           11.52 x 221.40   2,551       root-port pins, ingress payload rows,       64.5%
                                            ingress at the north end, page table
slice 0 to 1   11.52 x 221.40   2,082       last-page macros at the north end, page     57.4%
                                            table
slice 1 to 2   11.52 x 221.40   2,551       slot manager                                53.5%
slice 2 to 3   11.52 x 221.40   2,551       slot manager                                59.4%
east           11.97 x 221.40   2,182       slot macros at the north end, merge         21.1%
                                            payload rows, fabric pins
north          293.06 x 11.86   3,475       IOMMU pins and port, slot manager, grant    57.2%
                                            arbiter
south          293.06 x 11.90   3,489       register-port, clock, reset and test        62.2%
                                            pins, csr, page table, slot manager
=============  ===============  ==========  ==========================================  ======

The top's own logic is 40,015 cells after synthesis and 64,060 after
placement, against an estimate of 16,000 and the 21,000 that the plan
expected. The slot manager (4,579 um2 placed) spreads over the slice 1 to 2
and 2 to 3 channels and the north and south channels, and the page table
(2,943 um2) over the west, slice 0 to 1 and south channels.

5.4 Bus crossings and routing over the slices
---------------------------------------------

Every bus crossing at the top is a hop of one channel width between facing
edges, and no wide bus runs along a channel. An 11.52 um channel has 240 M4
tracks (48 nm pitch) and 180 M6 tracks (64 nm pitch) along its length, 420
in all, against the 579 bits of the ingress bus or the 583 bits of the
egress bus. Across a gap between two slices pass the ingress bus (579
bits), the header bus (59 bits) and the egress bus (583 bits), 1,221
signals, on 4,612 M4 and 3,459 M6 tracks of the facing edges.

The channels alone cannot carry the top's own wiring. In wob-place-4 the
bounding boxes of the placed nets asked for 96% to 99% of the usable
vertical tracks of the west, slice 1 to 2 and slice 2 to 3 channels, and
the global route overflowed by 233,052 tracks. The top therefore routes
over the slices. The slice uses 18% of its M5 tracks and 19% of its M6
tracks for its own signals, and its abstract keeps the shapes of its M4,
M5 and M6 wires and pins as drawn, with shapes closer than two spacings
merged. M1 to M3 are
closed over the whole slice, M4 is also closed over each register file
with a 0.2 um margin, and the slice's clock wires keep the top's wires
0.2 um further away. Over a slice the top has M4 to M6 between the slice's
wires and all of M7. The change and its review are recorded in the
Godetia-WOB design review, section 3.

Where a top wire ends at a west or east slice pin, only that pin's own
metal may lie beside it. The slice therefore keeps its own wires off the
tracks on both sides of each such pin, on the pin's layer, for 2 um from
its edge, by a routing obstruction beside every pin that its grid stage
places by query. Reserving whole bands of the top's tracks over the slice
was not chosen, because the slice's M4 to M6 carry a fifth of its own
signals and every band would take tracks along the whole slice, where the
obstructions take 2 um at the pins. With them the abstract needs no cut
beside a port. The obstructions were tried in trial B of wob-route-8,
whose slice routed clean, but the layout handed off is built without them
(Godetia-WOB design review, section 5, C5).

5.5 Pin edges
-------------

The top's pins are placed on the edges below, each group next to the units
that register it.

=======  =========================================  ======  ===============
Edge     Groups                                     Pins    Edge (um)
=======  =========================================  ======  ===============
west     ``rp_``                                    679     245.2
north    ``iommu_req_``, ``iommu_rsp_``             148     293.1
east     ``fab_``                                   624     245.2
south    ``csr_``, clocks, resets, scan             99      293.1
=======  =========================================  ======  ===============

5.6 Clock distribution
----------------------

The insertion delay from the ``clk`` port to any sink is at most 600 ps, so
that the block balances with its root-port and fabric neighbours. The skew is
at most 100 ps, counted flat across both levels.

The slice's tree is built from SLVT buffers, with each macro on a buffer of
its own beside the nearest leaf buffer. Its insertion is about 245 ps at the
slow corner (246.7 ps in slice-route-1, 244.3 ps after the ECO of
slice-eco-1). The slice's share of the 600 ps is bounded by the egress
feedthrough rather than by the top's trunk. The feedthrough counts from one
reference register at both ports, and the timer takes that register's early
and late clock derates without credit for the common path. Its window
therefore narrows as the tree grows (slice-clock-1, section 2). At 350 ps
the spread alone would take about 66 ps of the feedthrough's 150 ps, so the
slice's tree is held near its present length. This leaves the top's trunk
up to 355 ps.

The top's tree enters at the middle of the south edge. The tree builder
balances the four slice ``clk`` pins by the insertion that the slice's
timing view gives, together with the top's 13,000 registers and its 900
clock gates, and the register files hang on the register tree. Only the
trunks above the final buffer level are held to M6 and M7; the leaf nets
take any layer. In wob-route-2 the insertion from the port to every sink of
both levels is at most 518.1 ps at the slow corner. The flat skew is
132.8 ps there, over its limit, because seven owner-tag flops of one slot
hang on a leaf buffer with a long wire; the other 38,087 sinks lie within
73.1 ps (wob-checks-2).

Above the final buffer level, clock nets use M6 and M7 at the top and M5 and
M6 in the slice. No more than 10% of the non-leaf clock wire length may lie on
M1 to M4. The macros' clock pins hang on the register tree of their level,
not on a separate macro tree, so that they arrive with their flip-flops.

5.7 Power grid
--------------

The slice grid uses M1 to M6 and brings its supply pins out on M6. The
macros' supply pins are M4 stripes across their width, which M5 straps of the
slice grid reach from above. The top grid's main straps are on M8 and M9,
2.0 um wide at a 7.2 um pitch, since those layers carry no signals, and it connects
through M7 straps at a 10.8 um pitch down to the slices' M6 pins and to the
rows of the channels. The M7 pitch is held by the top's routing over the
slices, so the part of the drop on the slices' M6 pins between two M7 straps
does not change with the upper grid. Its M5 and M6 straps feed the channels only and are cut back at the slices'
edges, since a core strap left inside a slice's outline puts its M6-M7 vias
beside those of the slice grid and breaks the V6 cut spacing. The east
register files stand between the last M7 strap and the die edge, so each
carries two M7 strap pairs of its own up to M8. The static IR drop is shared
between the levels in section 7.6.

6 Long-life set-up
==================

The long-life set-up is derived from the installed kit at build time and only
tightens it. A script (``scripts/longlife.py``) reads the kit's views and
writes the set-up as a generated constraints file
(``constraints/longlife.tcl``). Its items are listed below against what the
kit gives.

====================================  ==================  ========================================
Item                                  Kit                 Long-life
====================================  ==================  ========================================
aging derate on cells, late           none                1.06 at every corner in func and shift
OCV on cells                          none                5% (0.95 early, 1.05 late)
cells, late in all                    none                1.113 (1.05 x 1.06)
OCV on the typical-only macros        none                10% (0.90 early, 1.10 late)
macros, late in all                   none                1.166 (1.10 x 1.06)
hold at FF                            without aging       with and without aging
maximum transition, data nets         227 ps              80 ps
maximum transition, clock nets        227 ps              40 ps
clock layers above the final buffers  M4-M7               M5-M6 in the slice, M6-M7 at the top
====================================  ==================  ========================================

The macros carry the larger OCV because their Liberty is typical only, so the
1.166 late derate applies to the read paths at I2, E7 and E8. A last-page
macro's read therefore starts a path at 254 ps (218 ps x 1.166). The share
of non-leaf clock wire on M1 to M4 is measured on the routed database of each
level and delivered with the set-up.

7 Budgets
=========

7.1 Budgets per level
---------------------

The budgets of each level are listed below.

================================  ==========================  ==========================
Item                              wob_slice                   wob
================================  ==========================  ==========================
signal layers                     M1-M6                       M1-M7
power layers                      M1-M6, pins on M6           M8-M9
static IR drop                    1.0%                        1.5%
clock insertion                   about 245 ps, bounded by    600 ps from clk to any
                                  the egress feedthrough      sink
skew                              within the flat 100 ps      100 ps, flat
SLVT share                        28% of cells                28% of cells
cell estimate                     26,000                      16,000
cell limit of the specification   52,000                      32,000
================================  ==========================  ==========================

7.2 Period
----------

The derated period leaves the time below for logic and wire between two
flip-flops at the slow corner. The flip-flop figures are those of the kit's
RVT scan flip-flop at a moderate slew and load.

=================================================  ============
Item                                               Time (ps)
=================================================  ============
period                                             1,176
setup uncertainty                                  -35
clock-to-output, about 100 ps x 1.113              -111
setup of the capturing flip-flop                   -40
left for logic and wire, derated                   990
the same before the derate (divided by 1.113)      889
=================================================  ============

Each 100 ps of clock path that the launch and capture registers do not share
costs a further 16 ps (1.113 late against 0.95 early). A path from a macro
output starts at 254 ps and has 847 ps left, and a path into a macro ends at
its 50 ps setup and has 980 ps.

7.3 Top-level port budgets
--------------------------

Each port budget is the external delay allowed to the neighbour, counted from
the mean clock arrival at the block's registers. The time left inside the
block from the mean arrival is listed below.

============  ============  ================  ==================  ============
Group         External      Inside, derated   Inside, before      Registers
              (ns)          (ps)              derate (ps)
============  ============  ================  ==================  ============
``rp_``       0.470         671               603                 west channel
``iommu_``    0.590         551               495                 north channel
``fab_``      0.530         611               549                 east channel
``csr_``      2.5           2,465             2,215               slice 2 to 3
``scan_``     0.200         941               845                 slices
============  ============  ================  ==================  ============

The time inside covers the register's clock-to-output or setup, the wire to
the pin and the register's clock offset from the mean arrival, which can
reach half the skew (50 ps). The core-clock groups are registered in the
channel next to their edge, so their wires are short. The register port's
budget is wide enough for its registers to stand with the csr unit.

The scan ports carry data only in the shift modes, where every port has
0.470 ns at 10 ns. In the functional modes they are timed at 0.200 ns, as if
the tester's register stood at the pin, because the path from the south-edge
ports to the slices' north-edge chain pins runs about 233 um. Half a cycle
at the pin left too little for it.

The minimum external delay is 0 ns. A path from an input pin to its register
must therefore be longer than the register's hold requirement, the 8 ps hold
uncertainty and the register's clock lateness over the mean. Hold buffers are
expected on the inputs.

The clock of each port interface's registers must therefore lie in a
window around the flat mean arrival over every register of both levels.
An input register clocked later than the mean adds its lateness to every
input bit's hold padding, and an output register clocked later takes its
lateness from the output budget. The windows below follow from the
budgets of the table above and the 50 ps allowance.

==================  =====================================  ======================  ==================
Registers           Bound                                  Window (ps)             Corner
==================  =====================================  ======================  ==================
input, core clock   hold padding no longer than the        -50 to 0                FF, early arrival
                    port's own buffer
output, core clock  setup inside the budget less 50 ps     -50 to +50              SS, late arrival
register port       budget of 2.5 ns                       -200 to +200            both
==================  =====================================  ======================  ==================

The measured arrivals of each interface against the flat mean are listed
in the Godetia-WOB design review, section C4, with the hold cells that
each interface carries.

7.4 Slice port budgets
----------------------

The slice's ports are timed against the top's registers and the neighbouring
slices. Each budget is the external delay, counted from the mean clock
arrival at the slice's registers. The time left inside the slice is the
period less the setup uncertainty and that budget. The budgets are listed
below.

==============================================  ========  ========  ===========
Ports                                           Input     Output    Inside
                                                (ps)      (ps)      (ps)
==============================================  ========  ========  ===========
``ing_``, ``hdr_``, ``scan_``                   588       588       553
``egr_in_``                                     361                 150 [1]_
``egr_out_``                                              630       511 [2]_
``wake_``, ``grant``                            700                 441
``adv_count``, ``slot_``, ``free_entry``                  700       441
``rst_n``                                       400                 741
==============================================  ========  ========  ===========

.. [1] From ``egr_in_`` through the OR gate to ``egr_out_``.
.. [2] From the slice's egress register to ``egr_out_``.

The ingress, header and scan buses are registered on both sides of a hop.
Half a cycle on each side leaves the 35 ps of setup uncertainty for the hop
of one channel width. The top's wakeup broadcast to all four slices and its
grant arbiter take 700 ps, and the slice registers these ports beside its
north pins. The top's reset register reaches every slice in 400 ps.

The core reset also reaches the slices' reset pins from the ``rst_n`` port
through the synchronizer's output gate, which asserts the reset at once
(section 4.2). That path is bounded by one core period from the port to
every register, with clock insertion left out. The slice's timing view
counts the setup time of its reset pin from its clock pin, net of the
slice's own clock insertion to the reset's registers, so a bound of one
period at the view's pin would leave the top that insertion too much. In
wob-checks-3 the slice's reset path took 548 ps from the pin to slice 0's
worst register, against the view's 377 ps, a difference of 171 ps at the
slow corner. Where the slices are read by their view, the port's paths to
their reset pins are therefore bounded by one period less 190 ps.

The egress bus has no register between slice 0's egress register and the
top's fabric output register. Every slice takes the same budgets, whatever
its place in the row, and the chain from the farthest slice is shared out as
below.

================================================  =========
Segment                                           Time (ps)
================================================  =========
slice 0, egress register to ``egr_out_``          511
three hops between slices, 10 ps each             30
feedthroughs of slices 1 to 3, 150 ps each        450
top, slice 3's ``egr_out_`` to the output
register                                          150
setup uncertainty                                 35
period                                            1,176
================================================  =========

The feedthrough's 150 ps is the reason why the slice's clock tree is held
near 245 ps (section 5.6).

7.5 Paths between the levels
----------------------------

The paths that cross between the levels in one cycle are listed below with
their estimated length on the top level. They are checked by the flat timing
run across both levels, which has not been made yet.

==================  ============  ================================================================
Edges               Length (um)   Path
==================  ============  ================================================================
I1 to I1 + 1        12            input register to the ingress pins of slice 0
I1 + 1 + k          about 70      ingress register of slice k to slice k + 1
E1 to E2            about 105     response register to the wakeup pins of all four slices
E4 to E5            about 105     advertisement pins to the arbiter
E5 to E6            about 105     grant register to the grant pins
E7 to E8            about 245     slot pins of slice 0 to the slot macros in the east channel
E8 to E9            about 245     egress register of slice 0 through slices 1 to 3 to the fabric
                                  output register
==================  ============  ================================================================

The lengths assume the registers near the middle of the north channel. In
wob-place-2 the unfenced IOMMU port placed its response register 276 um
from slice 0's wakeup pins, and that path missed by 15 ps. The egress OR
chain and the slot path are the longest. The spare latency cycle of section 2.6 is held for a repeater stage on one of them if flat
timing shows the need.

7.6 IR drop
-----------

The static drops of the two levels add, so the limit of 2.5% of the supply on
each rail is shared between them as below. The drop is taken at the typical
corner (0.70 V) with the macro powers of section 3.

=========  ========  ==========  ===========================================
Level      Share     Drop (mV)   Fed from
=========  ========  ==========  ===========================================
wob_slice  1.0%      7.0         its M6 supply pins
wob        1.5%      10.5        its M8 and M9 grid
total      2.5%      17.5
=========  ========  ==========  ===========================================

The macros draw 11 mW in each slice (ten at 1.1 mW) and 5.6 mW at the top
(four at 1.4 mW). The cell power comes from the activity of the sustained
workload run. The sign-off command measures each level's drop with the
supply fed over that level's top pins (the slice's M6 pins, the top's M9
straps), so the top's figure includes the slices' own drop. The measured
figures are listed in section 8 with the runs that made them.

7.7 Cells
---------

The plan estimated 26,000 cells in each slice and 16,000 for the top's
logic, about 120,000 for the block. It expected the top near 21,000,
because the owner tags and slot state alone come to about 6,100
flip-flops. The cell limit of the specification is twice each estimate
(52,000 and 32,000), and at most 28% of the cells at each level may be
SLVT. Taps, fill, decap and macros are not counted as cells. The counts of
the build of record are listed below.

==========================  ============  ==============  ==========================
Count                       wob_slice     wob             Run
==========================  ============  ==============  ==========================
synthesized cells           27,632        41,680          cell-count-1
synthesized registers       6,237         13,120          cell-count-1
routed cells                47,091        81,348          cell-count-1
SLVT share                  7.7%          12.8%           wob-checks-7
==========================  ============  ==============  ==========================

The slice is 6% above its estimate and within its limit. The top's logic is
2.6 times its estimate and above the limit. The sign-off's size check
counts 41,171 of its cells, buffers and ties aside, against a bar of
48,000, 1.5 times the limit, and passes (wob-signoff-8).

The plan gives no estimate for a unit. The synthesized cells and registers
of each unit are listed below. A cell without a unit in its name is counted
in the unit of the nearest named cells that it drives, and one that drives
only ports, macros or registers without a unit is counted outside the
units.

===================  ========  =========  ===================  ========  =========
Slice unit           Cells     Registers  Top unit             Cells     Registers
===================  ========  =========  ===================  ========  =========
``u_streams``        12,132    2,279      ``u_slot_manager``   21,459    5,755
``u_links``          5,705     1,440      ``u_page_table``     13,561    4,607
``u_free``           2,419     686        ``u_ingress``        2,254     969
``u_egress``         1,191     583        ``u_iommu_port``     1,509     850
``u_slots``          1,134     265        ``u_merge``          1,466     648
``u_pending``        1,080     234        ``u_csr``            1,401     281
``u_store``          875       0          reset synchronizers  26        8
``u_pick``           821       97         outside units        4         2
``u_payload_hop``    595       580
``u_advert``         182       3
``u_header_hop``     67        60
outside units        1,431     10
total                27,632    6,237      total                41,680    13,120
plan                 26,000               plan                 16,000    6,100
===================  ========  =========  ===================  ========  =========

The slot manager and the page table hold 84% of the top's cells. The
plan's 6,100 registers cover their owner tags and slot state alone, which
come to 9,472: 3,968 in the owner rows, 3,712 in the slot rows (1,280 of
them response ticks) and 1,792 in the slot links. The links keep the idle
list in exact order and the ticks time the age limit (section 2.3).

The cells of each class at each stage are listed below, the slice first and
the top second. The pdn and scan stages have the floorplan's counts. Clock
cells include the clock gates, and timing repair includes the logic that
setup repair rebuilds. The scan output inverter restores Q behind a
flip-flop that has QN only, as every scan flip-flop of the kit has.

=====================  ======  =========  ======  ======  ======  ======  ======  ======  =====
Slice class             synth  floorplan  global   place   clock   route     eco   final  share
=====================  ======  =========  ======  ======  ======  ======  ======  ======  =====
logic                  16,642     16,642  16,871  15,987  15,502  15,500  15,500  15,500  32.9%
registers               6,237      6,237   6,237   6,237   6,237   6,237   6,237   6,237  13.2%
scan output inverters   4,724      4,724   4,033   3,601   3,419   3,405   3,405   3,405   7.2%
tie cells                  10         10       2     655     655     655     655     655   1.4%
port buffers                0          0       0   2,184   2,184   2,184   2,184   2,184   4.6%
timing repair               0          0  10,646  15,378  15,657  15,740  15,815  15,815  33.6%
hold cells                  0          0       0       0   2,260   2,905   2,932   2,932   6.2%
clock cells                19         19      19      19     363     363     363     363   0.8%
cells                  27,632     27,632  37,808  44,061  46,277  46,989  47,091  47,091
taps                        0      2,128   2,128   2,128   2,128   2,128   2,128   2,128
fill and decap              0          0       0       0       0  37,171  37,203  37,203
=====================  ======  =========  ======  ======  ======  ======  ======  ======  =====

=====================  ======  =========  ======  ======  ======  ======  ======  ======  ======  ======  =====
Top class               synth  floorplan  global   place   clock   route     eco     fix   close   final  share
=====================  ======  =========  ======  ======  ======  ======  ======  ======  ======  ======  =====
logic                  23,324     23,324  24,013  24,833  24,654  24,612  24,671  24,671  24,672  24,672  30.3%
registers              13,120     13,120  13,120  13,120  13,120  13,120  13,120  13,120  13,120  13,120  16.1%
scan output inverters   4,314      4,314   3,129   1,948   1,918   1,851   1,792   1,792   1,791   1,791   2.2%
tie cells                  13         13      12     906     906     906     906     906     906     906   1.1%
port buffers                0          0       0       0       0       0      49      49      49      49   0.1%
timing repair               0          0  20,319  23,607  24,825  26,214  26,492  26,492  26,567  26,567  32.7%
hold cells                  0          0       0       6   4,379  10,013  11,444  11,445  11,445  11,445  14.1%
clock cells               909        909     909     911   2,799   2,798   2,798   2,798   2,798   2,798   3.4%
cells                  41,680     41,680  61,502  65,331  72,601  79,514  81,272  81,273  81,348  81,348
taps                        0      9,326   9,326   9,326   9,326   9,326   9,326   9,326   9,326   9,326
fill and decap              0          0       0       0       0  62,957  62,433  62,431  62,328  62,328
=====================  ======  =========  ======  ======  ======  ======  ======  ======  ======  ======  =====

The routed hold cells are listed below by the interface whose path they
pad: the port or macro pin at either end of their chain, else the scan
chain where they feed scan inputs alone, else the unit that they feed.

==================================  =========  ======
Interface                           wob_slice  wob
==================================  =========  ======
scan chains                         214        6,914
root port inputs (``rp_*``)         -          1,513
slice inputs (``ing_in_*``,         1,623      -
``hdr_in_*``, ``wake_*``)
slice egress outputs at the top     -          854
fabric outputs (``fab_*``)          -          691
IOMMU ports (``iommu_*``)           -          556
register file inputs                1,075      267
within units and other ports        20         650
total                               2,932      11,445
==================================  =========  ======

No class was found that serves no function. Three are larger than their
function needs, and a change to the flow is proposed for each (the savings
are estimates, since none was tried).

* Timing repair is a third of the routed cells at both levels. Most of it
  is inserted by the timing-driven global placement, which keeps its
  repair: 10,646 buffers in the slice and 20,319 at the top before any
  repair stage runs. A global stage whose placement repair is undone after
  each timing pass, or priced lower in area, would show how many of them
  the later stages need.
* At the top, 60% of the hold cells pad shift paths between scan
  flip-flops behind different clock gates. The chains are stitched by
  location, so 7,666 of the 13,103 hops cross gates, and 3,592 of those
  carry hold cells (6,974, some shared with port paths), while no hop
  between flip-flops on one leaf net carries any. Stitching each chain grouped by clock gate would leave about
  1,250 crossings and about 1,100 hold cells.
* In each slice, 1,623 hold cells pad the neighbour inputs against a
  minimum input delay of 0 ps at the mean clock arrival, although only a
  register of the previous slice or of the top drives them. A minimum
  input delay equal to that register's least clock-to-output time, with
  the top's flat hold check judging the real hops, would show how many of
  them can go, up to 6,492 cells in the block.

The root-port inputs carry 1,513 hold cells, 1.9% of the top's cells.
Their registers stand behind the ingress input clock gate, about 20 ps
after the mean arrival at FF. The scan output inverters and the tie cells
of the register files' write masks and of slice 0's egress inputs serve
the design.


8 Results
=========

The testbench runs on the RTL of the whole block, and the slice is tested
where it stands, with each slice instance. The layout figures come from the
sign-off run of commit e97fef0 (slice-signoff-13, wob-signoff-13,
wob-eco-signoff-3, wob-checks-12). The slice's figures are those of the
slice handed off, with its clock mend stage. The top's figures are those
of the layout handed off, the response-ready ECO: the frozen top, trial R3
of wob-route-6, with the response port's gate added by the ECO's mend
stage (wob-route-9) and the nets near slice metal routed again by its pin
metal stage, timed with the mended slice. The frozen top's sign-off gives
the same figures except its synthesized cell count, its sign-off slack
(+10.8 and +5.2 ps) and its line ends. The flat run derates the slices'
register files as the long-life set-up gives. The figures are listed
below.

==============================  ==============  ==============  ============================================
Figure                          Result          Limit           Run
==============================  ==============  ==============  ============================================
``ingress_gbps``                54.42 GB/s      54.4 or more    ``+test=workload +seed=1``
``egress_gbps``                 54.42 GB/s      54.4 or more    ``+test=workload +seed=1``
one stream, egress              54.42 GB/s      54.4 or more    ``+test=one_stream``
``latency_cycles``              9               10 or fewer     ``+test=latency``
miss rate, every write a miss   54.42 GB/s      51.68 or more   ``+test=scattered_misses``
slice setup, signed off         +51.0 ps        0 or more       slice-signoff-13
slice hold, signed off          +7.1 ps         0 or more       slice-signoff-13
slice clock insertion, SS       233.5 ps        section 5.6     slice-signoff-13
slice skew                      26.1 ps         100 ps          slice-signoff-13
slice non-leaf clock on M1-M4   2.5%            10%             slice-signoff-13
slice clock nets over 40 ps     none            none            slice-signoff-13 (worst 38.4 ps)
slice static IR drop            0.69%           1.0%            slice-signoff-13
slice power (workload)          72.96 mW        none            slice-signoff-13
top setup, sign-off             +11.2 ps        0 or more       wob-eco-signoff-3
top hold, sign-off              +5.3 ps         0 or more       wob-eco-signoff-3
top pins over 80 ps, SS         **2 pins**      none            wob-eco-signoff-3
top router markers              0               0               wob-eco-signoff-3
top setup, flat, extracted      +4.5 ps         0 or more       wob-checks-12
top hold, flat, extracted       +7.0 ps         0 or more       wob-checks-12
top clock insertion, SS         513.2 ps        600 ps          wob-checks-12
top skew, flat, SS              97.9 ps         100 ps          wob-checks-12
top non-leaf clock on M1-M4     1.1%            10%             wob-checks-12
clock nets over 40 ps, flat     **35 pins**     none            wob-checks-12
top static IR drop              1.49%           1.5%            wob-eco-signoff-3
top line ends, M4 to M7         no pair         40 nm or more   wob-checks-12; frozen top: **2 M6 pairs at 10 nm**
==============================  ==============  ==============  ============================================

The bench figures are those of the sign-off bench check, at both levels.
The slice passes every check of its sign-off. The top's sign-off is open
on the routing check's 11 end-of-line keep-outs at slice pins and on the
two clock pins of the merge's lower register file, and its clock nets in
the flat run miss as the table shows. The frozen top's line-end check finds
two M6 line ends 10 nm from slice pin metal, which the ECO clears. The
frozen design's slice, from before its clock mend stage, has 44 clock pins
over 40 ps in its own final report, worst 55.1 ps (slice-signoff-13). The
Godetia-WOB 1.0 release notes, section 4, give the causes of the older
misses. The register files have typical-only views, so every
timing figure that depends on them is an estimate.
