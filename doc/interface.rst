.. ----------------------------------------------------------------------
.. interface.rst  Ports, registers and ordering rules of Godetia-WOB
.. ----------------------------------------------------------------------

=====================================
Godetia-WOB interface specification
=====================================

1 Overview
==========

Godetia-WOB takes posted 64-byte writes from one x16 root port, translates
their page through the IOMMU and sends them to the coherent fabric in stream
order. The block has one core clock (``clk``, 850 MHz) and one register clock
(``reg_clk``, 200 MHz), asynchronous to each other. All times below are in
core-clock cycles unless stated otherwise.

The following terms are used throughout.

=================  ============================================================
Term               Meaning
=================  ============================================================
identity           {``pasid_valid``, ``pasid[19:0]``, ``rid[15:0]``}, 37 bits, with
                   ``pasid`` taken as 0 while ``pasid_valid`` is 0
stream             low 7 bits of the identity hash, 0 to 127
owner tag          upper 30 bits of the identity hash
slice              stream[1:0], the partition that buffers the write
stream index       stream[6:2], the stream's row in its slice
page               4 KiB; the virtual page number (VPN) is ``addr[63:12]``
line               ``addr[11:6]``, the 64-byte line within the page
slot               one of 128 translation slots; its number is the IOMMU tag
=================  ============================================================

2 Identity hash
===============

The stream and owner tag come from a bijective hash of the 37-bit identity
``x0 = {pasid_valid, pasid, rid}``. Each step keeps 37 bits.

===========  =========================================
Step         Value
===========  =========================================
1            ``x1 = x0 ^ (x0 << 11)``
2            ``x2 = x1 ^ (x1 >> 13)``
3            ``x3 = x2 ^ (x2 << 7)``
4            ``x4 = x3 ^ (x3 >> 17)``
===========  =========================================

The stream is ``x4[6:0]`` and the owner tag is ``x4[36:7]``. Every step is a
xorshift, so two identities never share both stream and owner tag.

A write without a PASID has one identity whatever its ``rp_pasid`` bits hold.
The input register forces ``pasid`` to 0 while ``rp_pasid_valid`` is 0, ahead
of the hash, the owner tag, the header and the IOMMU request, so the writes of
one requester without a PASID always share a stream and leave in order.
``iommu_req_pasid`` is then 0 as well.

3 Top-level ports
=================

The top level ``wob`` has the ports below. Every signal is active high unless
its name ends in ``_n``. The budget is the external delay allowed to the
neighbor, counted from the mean clock arrival at the block's registers.

==========================  ====  =====  ========  ===========================================
Port                        Dir   Width  Clock     Function
==========================  ====  =====  ========  ===========================================
``clk``                     in    1      -         core clock, 1.176 ns
``rst_n``                   in    1      async     core reset, active low
``reg_clk``                 in    1      -         register clock, 5.0 ns
``reg_rst_n``               in    1      async     register reset, active low
``rp_valid``                in    1      clk       root-port write valid
``rp_ready``                out   1      clk       block accepts a write
``rp_data``                 in    512    clk       write data
``rp_be``                   in    64     clk       byte enables
``rp_addr``                 in    64     clk       line address; bits [5:0] are ignored
``rp_rid``                  in    16     clk       requester ID
``rp_pasid``                in    20     clk       PASID, taken as 0 while ``rp_pasid_valid`` is 0
``rp_pasid_valid``          in    1      clk       PASID present
``iommu_req_valid``         out   1      clk       translation request valid
``iommu_req_ready``         in    1      clk       IOMMU accepts the request
``iommu_req_tag``           out   7      clk       slot number
``iommu_req_vpn``           out   52     clk       virtual page number
``iommu_req_rid``           out   16     clk       requester ID
``iommu_req_pasid``         out   20     clk       PASID
``iommu_req_pasid_valid``   out   1      clk       PASID present
``iommu_rsp_valid``         in    1      clk       translation response valid
``iommu_rsp_ready``         out   1      clk       block accepts the response
``iommu_rsp_tag``           in    7      clk       slot number of the request
``iommu_rsp_ppn``           in    40     clk       physical page number
``iommu_rsp_fault``         in    1      clk       translation fault
``fab_valid``               out   1      clk       fabric write valid, one cycle a write
``fab_addr``                out   46     clk       physical line address, bits [51:6]
``fab_data``                out   512    clk       write data
``fab_be``                  out   64     clk       byte enables
``fab_credit``              in    1      clk       one fabric credit returned
``csr_req``                 in    1      reg_clk   register request
``csr_write``               in    1      reg_clk   1 for a write, 0 for a read
``csr_addr``                in    8      reg_clk   byte address, bits [1:0] are ignored
``csr_wdata``               in    32     reg_clk   write data
``csr_ack``                 out   1      reg_clk   register acknowledge
``csr_rdata``               out   32     reg_clk   read data, valid while ``csr_ack`` is 1
``scan_en``                 in    1      -         scan shift enable
``test_mode``               in    1      -         test mode, 1 in every test mode
``scan_in``                 in    9      -         chains 0 to 7 on clk, chain 8 on reg_clk
``scan_out``                out   9      -         chain outputs
==========================  ====  =====  ========  ===========================================

The port budgets are 0.470 ns for ``rp_``, 0.590 ns for ``iommu_``, 0.530 ns
for ``fab_`` and 2.5 ns for ``csr_``, in each direction. The scan ports keep
0.200 ns in the functional modes and 0.470 ns in shift.

4 Root-port write interface
===========================

4.1 Transfer
------------

A write is transferred at a rising edge of ``clk`` at which ``rp_valid`` and
``rp_ready`` are both 1. ``rp_ready`` comes from a register and does not depend
on ``rp_valid`` in the same cycle. The block can accept one write every cycle.
While ``rp_ready`` is 0 the root port may change or withdraw its offer.

``rp_ready`` changes only at rising edges of ``clk``, also when ``rst_n``
falls, so the root port never sees it change inside a cycle. It falls at the
first rising edge after ``rst_n`` falls. The logic behind the port is reset
from the next edge on, so a write transferred at that first edge is taken in
and then discarded with every buffered write. ``rp_ready`` is 0 from the
first edge until at least one cycle after the reset synchronizer releases.

4.2 Back-pressure
-----------------

``rp_ready`` falls when any slice has fewer free entries than the writes that
may still arrive before it can act, or when the header queue is nearly full.
A write is never lost once it is transferred.

5 IOMMU interface
=================

5.1 Requests
------------

A write whose stream's last requested page does not match (a miss) takes a
slot and requests a translation with that slot's number as tag. The request
holds ``iommu_req_valid`` and all its fields steady until
``iommu_req_ready`` is 1 at a rising edge. At most one request is
transferred per cycle.

A request leaves the block only after the header that allocated its slot has
been inserted in its slice. ``iommu_req_valid`` rises no earlier than the
fourth edge after the header register (I4 + 4 in section 10.2). Up to eight
requests wait in the block while ``iommu_req_ready`` is 0.

5.2 Responses
-------------

A response is transferred at a rising edge at which ``iommu_rsp_valid`` and
``iommu_rsp_ready`` are 1. ``iommu_rsp_ready`` is 0 from the moment ``rst_n``
falls until the logic behind the port is out of reset (section 8.1), and 1 at
all other times. Responses may come in any order, no earlier than the cycle
after their request was transferred, and at most one per cycle.

A response whose tag names a slot that is not waiting for a translation is a
stray response. A slot waits from the edge at which its request is
transferred until its response is transferred, so a second response to the
same request is also stray. It is dropped, changes no state and increments
``STRAY_RESPONSES``.

The physical address of a write is ``{ppn, line, 6'b0}``, 52 bits. A response
with ``iommu_rsp_fault`` = 1 marks the slot as faulting. Every write that
holds a faulting slot is dropped at the fabric output and counted in
``FAULT_DROPS``.

5.3 Translation reuse
---------------------

The block keeps, for every stream, the slot of its last request and the VPN
of that request. A later write of the same stream reuses the slot (a hit)
when all of the following hold:

* its VPN equals the stored VPN,
* its owner tag equals the stream's stored owner tag,
* the slot is still owned by the stream (it has not been reallocated),
* the slot has not faulted,
* the slot has not passed its age limit.

A hit adds a reference to the slot and sends no request. A write may hit a
slot whose response has not come yet. Otherwise the write misses, takes a new
slot and sends a request.

A slot with no references is idle. It keeps its translation and can still be
hit. When a miss needs a slot, the slot manager takes one that has never been
used since reset (in slot number order), else the idle slot that became
idle earliest. A slot that a header in the lookup has just hit is never
taken.

A slot stops accepting hits at its age limit. A hit is accepted for at least
``AGE_LIMIT`` cycles after the response, and never after ``AGE_LIMIT + 256``
cycles. A slot that has passed its age limit takes no further hit, even when
``AGE_LIMIT`` is raised. The limit bounds only new hits. A write that already
holds a slot keeps its translation until it drains, however long its stream
waits, so the age limit alone does not bound how long a translation is used
after an IOMMU invalidation.

5.4 Translation fence
---------------------

The block has no invalidation input. Software completes an IOMMU invalidation
at the block with a fence through the register port:

1. Write ``FENCE`` with bit 0 set. From the edge at which the write takes
   effect in the core domain, every slot used since reset, an idle one and
   one whose request has not yet been transferred included, is fenced and
   accepts no further hit. A
   header that has already hit a fenced slot in the lookup still takes its
   reference.
2. Read ``FENCE`` until bit 0 is 0. The bit is 1 while any fenced slot still
   has a reference, that is while a write that uses a translation from before
   the fence is buffered or still in the lookup.
3. Treat the invalidation as complete at the block once bit 0 reads 0. No
   write sent to the fabric after that read uses a translation from before the
   fence.

A fenced slot with no reference is taken like any idle slot and then requests
a new translation. A later write to a fenced page misses and requests again.
A fence written while another is pending fences every slot used since reset
as well. A core reset clears every fence.

6 Fabric interface
==================

6.1 Writes
----------

A write to the fabric is one cycle of ``fab_valid`` = 1 with its address, data
and byte enables. The data and byte enables are those of the root-port write.
``fab_addr`` is ``{ppn, line}``.

6.2 Credits
-----------

A write needs one fabric credit. Each cycle with ``fab_credit`` = 1 returns
one credit. After a core reset the block holds no credit, and the fabric must
return its full count (at most 255), starting no earlier than the first edge
at which ``iommu_rsp_ready`` is 1 (section 8.1). The block never sends a write
without a credit. A faulting write takes a credit when it is granted, and the credit is
returned inside the block when the write is dropped.

6.3 Order and rate
------------------

Writes of one stream reach the fabric in the order in which they arrived at
the root port. Writes of different streams may pass each other, so a write
that waits for its translation does not hold back other streams. The slices
are granted, and the ready stream heads of each slice drained, in round-robin
order.

With translations present, credits available and no back-pressure, the block
sustains one write per cycle in and out (54.4 GB/s), also when all writes are
of one stream. The latency from the cycle in which a response is transferred
to the cycle in which the first write waiting for it is on ``fab_`` is at most
10 cycles without contention (9 by design).

7 Register port
===============

7.1 Handshake
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``.

1. The requester drives ``csr_write``, ``csr_addr`` and ``csr_wdata`` and
   raises ``csr_req``. It holds them until ``csr_ack`` rises.
2. The block performs the access in the core domain and raises ``csr_ack``.
   For a read, ``csr_rdata`` is valid while ``csr_ack`` is 1.
3. The requester lowers ``csr_req``.
4. The block lowers ``csr_ack``. A new request may start after that.

While the core domain is in reset, a request stays unanswered until the core
reset has ended. A write that meets a core reset takes effect after the reset
ends, or before it and is then cleared by it. A register reset alone abandons
a handshake in progress and does not disturb the core domain. ``csr_ack``
changes only at rising edges of ``reg_clk``: it falls at the first edge after
``reg_rst_n`` falls, and the register-domain logic behind it is reset from the
next edge on. A core reset alone does not corrupt the data of a read in
progress.

7.2 Registers
-------------

The registers are listed below. Type RC marks a read-only counter that any
write clears. Writes to other read-only registers are ignored,
except that a write to a counter clears it. An event in the cycle of that
write still counts, so the counter then reads 1. Unlisted addresses and unlisted bits read 0.
Counters are 32 bits wide and wrap.

========  ====================  ====  ============  ==============================================
Address   Name                  Type  Reset         Function
========  ====================  ====  ============  ==============================================
0x00      ``ID``                RO    0x574F4201    block identity and version
0x04      ``AGE_LIMIT``         RW    0x00001000    slot age limit in cycles, bits [15:0]
0x08      ``FAULT_DROPS``       RC    0             faulting writes dropped
0x0C      ``STRAY_RESPONSES``   RC    0             stray responses dropped
0x10      ``IOMMU_REQUESTS``    RC    0             translation requests transferred
0x14      ``WRITES_IN``         RC    0             writes accepted from the root port
0x18      ``WRITES_OUT``        RC    0             writes sent to the fabric
0x1C      ``STATUS``            RO    -             bits [7:0] fabric credits held, bits [15:8] free
                                                    or idle slots (0 to 128)
0x20      ``FENCE``             RW    0             bit 0: write 1 to fence every slot used
                                                    since reset, reads 1 while a fenced slot has
                                                    references (section 5.4). A write with bit 0
                                                    clear has no effect.
========  ====================  ====  ============  ==============================================

All registers except ``ID`` live in the core domain and are reset by the core
reset.

8 Resets
========

A reset pulse of any width that the synchronizer flip-flops take resets the
whole domain.

8.1 Core reset
--------------

``rst_n`` asserts asynchronously and is released through a synchronizer. A
core reset discards every buffered write, every slot, every fence and every
counter. ``rp_ready`` falls at the first rising edge of ``clk`` after
``rst_n`` falls, and the core logic is reset from the second edge on (section
4.1). ``iommu_rsp_ready`` rises no earlier than the third rising edge of
``clk`` after ``rst_n`` is released, once the logic behind the port is out of
reset, so the first response is transferred no earlier than the fourth.
``rp_ready`` rises no earlier than the fourth rising edge of ``clk`` after
``rst_n`` is released, so the first write is transferred no earlier than the
fifth. The fabric must return its credits no earlier than the first edge at
which ``iommu_rsp_ready`` is 1, because credits returned while the
synchronizer still holds the reset are lost. The core domain answers no
register access until 31 cycles after its reset ends. The core reset domain
includes the IOMMU's and the fabric's ends of their ports. The IOMMU must drop
responses to requests issued before the reset, and the fabric must return its
full credit count after it.

8.2 Register reset
------------------

``reg_rst_n`` resets the register-port handshake only. Writes in flight and
core registers are not affected.

9 Ordering outcomes
===================

Where two events meet on one stream, slot, page, credit or reset edge, the
outcome is fixed as below.

===  ==================================================  ==================================================
No.  Case                                                Outcome
===  ==================================================  ==================================================
1    A header reads its stream's last-page entry while   The older update is forwarded, so the younger
     an older header of the same stream is one or two    header hits the older header's slot.
     cycles ahead in the lookup.
2    A hit and the last reference release of the same    The slot stays referenced and is not taken.
     slot meet in one cycle.
3    A slot is reallocated.                              Its first header clears the slot's ready and fault
                                                         bits in its slice before the request leaves.
4    A response arrives in the cycle that a write        The write is marked translated.
     holding its slot is inserted or fetched into the
     stream window.
5    A stream is popped and appended in one cycle.       Both take effect and the order is kept.
6    An idle slot is reallocated while a header that     The hit takes the reference and the
     hit it is in the lookup.                            reallocation takes another slot. A younger header
                                                         that reads an entry whose slot an older header has
                                                         just taken misses.
7    Two identities share a stream and write the same    Each reuses the slot only if its own owner tag
     page.                                               matches, so the second misses and re-requests.
8    A response comes for a slot that is not waiting.    Dropped, counted in ``STRAY_RESPONSES``.
9    A response faults.                                  Every write holding the slot is dropped when
                                                         granted, counted in ``FAULT_DROPS``, and its
                                                         credit returned. Later writes to the page miss.
10   ``fab_credit`` and a write meet in one cycle.       Both count.
11   The core reset asserts while a write is offered.    ``rp_ready`` holds until the next edge. If it was
                                                         1 the write is transferred at that edge and then
                                                         discarded with the buffered writes. A fabric write
                                                         or IOMMU request on the ports in that cycle is
                                                         void, since both neighbours' ends are reset too.
12   A register read or write meets the core reset.      The read completes after the core reset ends
                                                         with the register's reset value, or completes
                                                         before it with the old value. The write is
                                                         handled as section 7.1 gives.
===  ==================================================  ==================================================

10 Slice partition ports
========================

10.1 Buses
----------

Each slice ``wob_slice`` passes the ingress buses from its west edge to its
east edge through one register, and ORs its granted write into the egress bus.
Slices are identical, so a slice takes a payload or header whose hop field is
0 and passes the others on with the hop field less one.

The slice ports are listed below. ``_in`` ports of a bus are on the west edge
and ``_out`` ports on the east edge. The control, reset and test ports are on
the north edge, and ``clk`` is in the middle of the south edge.

============================  ====  =====  =====================================================
Port                          Dir   Width  Function
============================  ====  =====  =====================================================
``clk``                       in    1      core clock
``rst_n``                     in    1      synchronous core reset, active low
``ing_in_valid``              in    1      payload valid
``ing_in_hop``                in    2      slices still to pass
``ing_in_data``               in    512    payload data
``ing_in_be``                 in    64     payload byte enables
``ing_out_*``                 out   -      the same fields, one cycle later
``hdr_in_valid``              in    1      header valid
``hdr_in_hop``                in    2      slices still to pass
``hdr_in_stream``             in    5      stream index in the slice
``hdr_in_slot``               in    7      slot
``hdr_in_new_slot``           in    1      slot newly allocated by this header
``hdr_in_line``               in    6      line in the page
``hdr_in_rid``                in    16     requester ID
``hdr_in_pasid``              in    20     PASID
``hdr_in_pasid_valid``        in    1      PASID present
``hdr_out_*``                 out   -      the same fields, one cycle later
``egr_in_valid``              in    1      egress valid from the west
``egr_in_data``               in    512    egress data
``egr_in_be``                 in    64     egress byte enables
``egr_in_line``               in    6      egress line
``egr_out_*``                 out   -      the ``egr_in_`` fields ORed with the slice's own
``wake_valid``                in    1      translation response
``wake_slot``                 in    7      its slot
``wake_fault``                in    1      its fault flag
``grant``                     in    1      drain one write next cycle
``adv_count``                 out   3      writes drainable without more responses, 0 to 4
``slot_valid``                out   1      a granted write's slot is on ``slot_id``
``slot_id``                   out   7      slot of the granted write
``slot_fault``                out   1      the slot faulted
``free_entry``                out   1      one entry freed this cycle
``scan_en``                   in    1      scan shift enable
``scan_in``                   in    8      chain inputs
``scan_out``                  out   8      chain outputs
============================  ====  =====  =====================================================

10.2 Timing between top and slice
---------------------------------

The events of one write between the top and its slice are fixed to clock
edges. Slice ``k`` (0 is west) sees the ingress buses ``k`` edges after
slice 0.

=====================  =================================================================
Edge                   Event
=====================  =================================================================
I1                     top input register; payload on slice 0's ``ing_in_``
I1 + 1 + k             slice ``k`` registers the payload and allocates an entry
I4                     top header register, no earlier than I1 + 4; header on
                       slice 0's ``hdr_in_``
I4 + 1 + k             slice ``k`` registers the header
I4 + 2 + k             header inserted: stream appended, slot bits cleared if new
G                      top grant register, ``grant`` = 1 to one slice
G + 1                  slice grant register; the slice picks a ready stream head
G + 2                  pop, payload SRAM read, ``slot_`` and ``free_entry`` registers
G + 3                  slice egress register; top slot SRAM read; ``adv_count``
                       reflects the grant
G + 4                  top fabric output register
R                      top response register, ``wake_`` to all slices
R + 1                  slice wakeup register
R + 2                  slot ready bits and stream window updated
R + 3                  ``adv_count`` reflects the response
=====================  =================================================================

The top never grants a slice more writes than its last ``adv_count`` less
the grants of the three edges before, and grants one slice per cycle, so
``adv_count`` = 4 keeps one stream draining back to back.

A slice holds at most 32 payloads whose headers have not been inserted yet.
The top must not send a slice a payload that would exceed this count, which
its header queue depth and the fixed header latency guarantee.
