.. ----------------------------------------------------------------------
.. protocol_models.rst  Model checking of ordering and replay rules
.. ----------------------------------------------------------------------

==================================
Godetia-WOB protocol models
==================================

1 Models
========

The ordering and replay rules of Godetia-WOB are checked with two Murphi
models before the RTL of the page table, slot manager and stream table is
written. The checker is rumur, whose generated C is compiled with
``cc -O2 -mcx16``. ``make model`` builds and runs every run listed in
section 6 and fails if a design run finds an error or a run with a rule
switched off finds none. It is not part of CI.

The two models are listed below.

================  =============================================================
Model             Contents
================  =============================================================
``wob_message``   Writes, lookups, slots, the request register, IOMMU
                  requests and responses in any order, stray and pre-reset
                  responses, header insertion with the new-slot clear, slot
                  ready and fault bits of two slices, drains, fabric credits,
                  age expiry and one core reset. Each step is one message.
``wob_pipeline``  One clock edge a step: header queue, lookup stages I2 to I4
                  with the last-page read and forwarding, the slot manager
                  with reference counts and idle reallocation, the request
                  register and its release delay, the response and wakeup
                  registers, four header hops, one slice's stream table
                  with its window and slot ready bits, the advertisement,
                  the grant loop, the slot return and fabric credits.
================  =============================================================

In the message model the response register drives every slice in the same
cycle, so a wakeup reaches all slices in one step, while a header reaches
its slice at any later step. The pipeline model places its slice three hops
east of the top, the farthest slice, so a header is inserted at I4 + 5. The
IOMMU answers any outstanding request in any order, no earlier than the
edge after the transfer, and the fabric returns at most one credit a cycle.

Every slot and page is a scalarset, so runs that differ only by a
renaming of slots or pages are explored once. Fields of empty queue
entries, free slots and idle registers are undefined.

2 Sizes
=======

The sizes are the smallest at which two requests meet on one stream, slot
or page. They are given in the table below.

=====================  ===========  ============  =================
Size                   Message      Pipeline      Pipeline (drain)
=====================  ===========  ============  =================
streams                2            2             1
identities             3            2             1
slices                 2            1             1
slots                  2            2             2
pages                  2            2             2
writes in the block    3            3             4
fabric credits         1            4             4
window                 whole queue  head + 3      head + 3
advertisement          none         0 to 4        0 to 4
=====================  ===========  ============  =================

Identities 0 and 1 of the message model share stream 0 with different
owner tags, and stream ``s`` is buffered in slice ``s``. In the pipeline
model each stream has one identity. The drain run without rule 5 holds
five writes, because a pop and an append meet at a full window only then.
The design itself has not been run at five writes.

3 Properties
============

Each property is an assertion at the event named, an invariant over every
state, a liveness property (from every state a state that satisfies it can
be reached) or a cover. The properties are listed below.

==============================  ==================================================  ==========
Property                        Check                                               Models
==============================  ==================================================  ==========
ownership                       At a drain the slot holds a reference, is owned     both
                                by the write's stream and has its translation. A
                                slot in a stream table belongs to that stream.
data                            A drained write carries the physical page that      both
                                answered its own slot's request for its own
                                identity and VPN. A faulting write is dropped.
order                           A write leaves when no older write of its stream    both
                                is still buffered.
no deadlock                     Every state can reach an empty block (liveness),    both
                                and no state is stuck. In the main pipeline run
                                no window entry or slot bit misses the wakeup of
                                a translated slot.
unexpected messages             A response before its new-slot header was           message
                                inserted, or for a slot already ready in its
                                owner's slice, is an error.
slot and register use           A chosen slot is idle, the request register is      pipeline
                                never overwritten, a response names a waiting
                                slot, a wakeup never meets the clear of its own
                                slot.
ready head                      A granted slice has a stream whose head is ready.   pipeline
back to back                    Four grants at four successive edges drain one      pipeline
                                stream (cover, drain run).
fabric                          Credits held, owed and in flight never exceed the   both
                                fabric's count.
==============================  ==================================================  ==========

4 What the cuts leave out
=========================

The sizes leave out the following, each of which is covered elsewhere or
was judged not to change the rules.

* Payload SRAMs, line offsets, the egress OR chain and the fabric output
  register are not modeled. The release of a slot and the physical-page
  read happen at G + 3, and the credit is owed from then.
* ``rp_ready`` is ideal, a write arriving whenever fewer than the model's
  writes are buffered. The early fall of ``rp_ready`` is not checked.
* The pipeline model has one slice. Stale ready bits in other slices and
  owner-tag collisions are checked in the message model only. Faults, age
  expiry, stray responses and the core reset are left out of the pipeline
  model, because none of them adds a stall or bypass.
* A miss takes any free or idle slot. This covers oldest-first, and the
  never-used-first order as well.
* rumur's liveness pass did not finish within five minutes on the
  two-stream pipeline run. That run checks progress with the two wakeup
  invariants of section 3 and stuck-state detection, and the drain run
  checks liveness with one stream.
* Sustained back-to-back drain beyond four writes needs a fifth buffered
  write and is not explored. Four grants in four edges show that the
  window covers the grant loop, and the sustained rate is measured by the
  workload run of the testbench.

5 Decisions
===========

The plan leaves the following points open. The models take the choices
below, and the RTL must make the same ones.

1. A slot waits for a translation only from the transfer of its request
   to its response. A response to a slot whose request is still in the
   request register is stray.
2. The slot manager takes a chosen slot (owner stream, VPN, no longer
   idle) at the I3 edge, and the reference count follows at I4. A younger
   header then sees the new owner at once, and two misses never choose one
   slot.
3. A miss that finds no slot, or finds the request register busy or a
   miss in I3, waits in I2. While it waits, I2 reads its stream's
   last-page entry again every cycle, and the older headers go on through
   I3 and I4.
4. The request register holds its request for four edges after I4 before
   ``iommu_req_valid`` rises. With insertion at I4 + 5 in the farthest
   slice and the slot bits set at R + 2, the earliest wakeup comes three
   edges after the clear.
5. The advertisement register is computed from the stream table before
   the edge, and the grant from the advertisement and the three grant
   registers before the edge. Either computed after the edge breaks the
   four-edge loop (the model's first versions found both as a stream head
   granted without being ready).
6. When a pop and an append meet and the new entry lands inside the
   window, it takes its ready bit at insertion, because the link that the
   fetch would follow is written in the same edge.

6 Results
=========

The runs below were made with two threads. Each design run explores its
whole state space, and each run with one rule switched off stops at its
first counterexample.

=====================================  ==========  =========  ==============================================
Run                                    States      Time (s)   Result
=====================================  ==========  =========  ==============================================
message                                1,638,404   86         no error
pipeline                               596,675     121        no error
pipeline-drain                         102,801     98         no error, back-to-back cover hit
message-no-NEW_SLOT_CLEAR              1,306       0          write drained before its translation
message-no-REQUEST_AFTER_INSERT        106         0          response before its header was inserted
message-no-OWNER_TAG_CHECK             4,104       0          write sent with another request's page
message-no-IOMMU_RESET_DROP            20,202      0          write sent with another request's page
message-no-WAIT_NEEDS_REQUEST          83          0          response before its header was inserted
message-no-STRAY_NO_WAKEUP             806         0          response for a slot already ready
pipeline-no-FORWARD_LAST_PAGE          392,140     66         write sent with another request's page
pipeline-no-HIT_KEEPS_SLOT             124,214     18         a slot has one owner stream
pipeline-no-NEW_SLOT_CLEAR             385,211     56         write drained before its translation
pipeline-no-WAKEUP_FORWARD             9,183       2          no lost wakeup in the window
pipeline-no-SKIP_HIT_SLOT              22,072      2          slot taken while in use
pipeline-no-OWNER_AT_CHOICE            234,934     33         a slot has one owner stream
pipeline-no-STALL_REREAD               448,236     71         write sent with another request's page
pipeline-no-REQUEST_MISS_STALL         859         0          request register overwritten
pipeline-drain-no-FULL_WINDOW          102,663     20         back-to-back cover not hit
pipeline-drain-no-POP_APPEND           150,994     27         no lost wakeup in the window
=====================================  ==========  =========  ==============================================

7 Counterexamples
=================

Each run with one rule switched off gives the counterexample that the
rule answers. Each becomes a testbench case, listed below by run.
``A`` and ``B`` are identities of one stream, ``C`` is on another stream,
and ``P0`` and ``P1`` are pages.

Cycle numbers count edges from the first write of the trace at
``rp_`` (cycle 0). A case passes when every write reaches ``fab_`` with the
physical page that the testbench's IOMMU gave its own identity and VPN, in
stream order, and the counters read as stated. Cases 1, 6 and 7 need the
reallocated slot to be the oldest idle one, so they start after every slot
has been used once and all but the named ones are held referenced.

The cases are listed below.

1. ``message-no-NEW_SLOT_CLEAR`` (review R2). ``A`` writes ``P1`` and ``B``
   writes ``P1``. ``A`` misses on slot ``X``, and the IOMMU answers ``X``
   with a fault, so ``A`` is dropped (``FAULT_DROPS`` = 1). ``B`` misses on
   its owner tag and reallocates ``X``. No ``fab_valid`` may carry ``B``
   before ``X``'s second response, which is then given without a fault.
2. ``message-no-REQUEST_AFTER_INSERT`` (rule 3). One write of a stream of
   slice 3 misses. The IOMMU takes the request at once and answers in the
   next cycle. ``iommu_req_valid`` must not rise before 7 edges after the
   write's transfer, and the write must drain with its page.
3. ``message-no-OWNER_TAG_CHECK`` (outcome 7). ``A``, ``C`` and ``B`` write
   ``P1`` in that order, and ``A``'s response comes first. ``B`` must
   miss (``IOMMU_REQUESTS`` = 3) and drain with its own page.
4. ``message-no-IOMMU_RESET_DROP`` (review R6). ``A`` writes ``P1``, its
   request is transferred, and the core reset asserts. After the reset
   ``A`` writes ``P0`` and gets the same tag. The IOMMU model must drop
   the answer to the first request, and the write must drain with the
   page of ``P0``.
5. ``message-no-WAIT_NEEDS_REQUEST`` (outcome 8). ``A`` writes ``P1`` and
   misses. A response with the new slot's tag arrives while
   ``iommu_req_valid`` is still 0. It must be dropped
   (``STRAY_RESPONSES`` = 1), and the write must wait for the real
   response.
6. ``message-no-STRAY_NO_WAKEUP`` (outcome 8). As case 5, with the stray
   response arriving after the request has become valid but before it is
   transferred, and a second stray naming an idle slot. Neither may let
   a write drain early.
7. ``pipeline-no-FORWARD_LAST_PAGE`` (rule 1). Stream ``S`` writes ``P1``
   at cycle 0 on slot ``X``, which is answered and drained so that ``X``
   becomes the oldest idle slot. ``S`` then writes ``P0`` at cycle 14,
   reallocating ``X``, and ``P1`` at cycle 16. The ``P1`` write must miss
   and drain with the page of ``P1``. The gap of 2 cycles is repeated with
   a gap of 1.
8. ``pipeline-no-HIT_KEEPS_SLOT`` (rule 2). Stream ``S`` writes ``P0`` at
   cycle 0 and the IOMMU answers at cycle 8. ``S`` writes ``P0`` again at
   cycle 12, so that its reference meets the first write's slot return,
   and another stream writes ``P0`` at cycle 17 and needs a slot. The
   second write must keep its slot. The testbench sweeps the second write
   from cycle 9 to 15.
9. ``pipeline-no-NEW_SLOT_CLEAR`` (review R2). Stream ``S`` writes ``P0`` at
   cycle 0 on slot ``X``, answered at cycle 8, and ``P1`` at cycle 8.
   Another stream writes ``P1`` at cycle 14 and reallocates ``X``. Its
   write must wait for ``X``'s new response.
10. ``pipeline-no-WAKEUP_FORWARD`` (review R3, rule 4). Stream ``S`` writes
    ``P1`` at cycle 0 and again at cycle 2. The IOMMU takes the request as
    soon as it is valid and answers in the next cycle, so the wakeup meets
    the second write's insertion. Both writes must drain within 10 cycles
    of the response. The testbench sweeps the second write from -3 to +3
    cycles around this point.
11. ``pipeline-no-SKIP_HIT_SLOT`` (rule 6). Stream ``S`` writes ``P1`` at
    cycles 0 and 1 on slot ``X``, answered at cycle 8 and drained, so ``X``
    is idle and the only slot a miss can take. ``S`` writes ``P1`` at cycle
    14 (a hit on ``X``) and ``P0`` at cycle 15. The ``P0`` write must not
    take ``X``, and waits for a slot if none other is idle.
12. ``pipeline-no-OWNER_AT_CHOICE`` (decision 2). Stream ``S`` writes ``P1``
    at cycle 0 on slot ``X``, answered at cycle 8 and drained. Stream ``T``
    writes ``P1`` at cycle 14 and reallocates ``X``, and ``S`` writes
    ``P1`` at cycle 15. The ``S`` write must miss and drain with its own
    page.
13. ``pipeline-no-STALL_REREAD`` (decision 3). Stream ``S`` writes ``P0``
    at cycle 0 on slot ``X``, answered at cycle 8. Stream ``T`` writes
    ``P0`` at cycle 8. ``S`` writes ``P1`` at cycle 14, reallocating ``X``,
    and ``P0`` at cycle 16, which waits in I2 for the request register.
    The ``P0`` write must miss and drain with the page of ``P0``.
14. ``pipeline-no-REQUEST_MISS_STALL`` (decision 3). Streams ``T`` and
    ``S`` write ``P1`` at cycles 0 and 1, both missing. Both requests must
    reach the IOMMU (``IOMMU_REQUESTS`` = 2) while the IOMMU holds
    ``iommu_req_ready`` at 0 for 10 cycles.
15. ``pipeline-drain-no-FULL_WINDOW`` (review R1). One stream with four
    translated writes and four credits must be granted at four successive
    edges. This is the single-stream workload run (``egress_gbps`` of
    54.4).
16. ``pipeline-drain-no-POP_APPEND`` (rule 5). One stream holds four
    translated writes, and a fifth write of the same page is inserted in
    the cycle that the head is popped. All five must drain.

8 Findings for the interface specification
==========================================

The models found no fault in the rules of the interface specification at
these sizes. They found these gaps, which the specification should close.

* Section 5.2 defines a stray response as one whose slot is not waiting.
  A slot must count as waiting only between the transfer of its request
  and its response (decision 1). Case 5 fails otherwise.
* Outcome 6 of section 9 covers a hit that is older than the
  reallocation. The opposite order, a reallocation one cycle ahead of a
  hit on the same slot by the stream that last owned it, is safe only if
  the slot changes owner at I3 (decision 2). Case 12 fails otherwise.
* The header queue of the plan does not say what a waiting miss does to
  the younger header's last-page read. Forwarding from I3 and I4 covers
  only headers one and two cycles ahead, so a header held in I2 must read
  its entry again (decision 3). Case 13 fails otherwise.
