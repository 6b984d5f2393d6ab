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
about 293 x 245 um with four identical slices inside, closed on ASAP7 at
850 MHz under the long-life set-up of the Godetia-WOB specification,
section 6.

The ports, their budgets, the registers and the behaviour at each port are
defined in the Godetia-WOB interface specification. These notes add what the
chip must provide around the block.

The chip team must provide the items below.

==================  ==================================================================
Item                Requirement
==================  ==================================================================
core clock          850 MHz on ``clk``, balanced with the neighbours (section 2)
register clock      200 MHz on ``reg_clk``, from any source
core reset          ``rst_n``, which also resets the IOMMU's and the fabric's ends of
                    their ports (section 3)
register reset      ``reg_rst_n``, with the register-port requester
register requester  a four-phase requester on ``reg_clk`` (section 4)
test access         ``scan_en``, ``test_mode`` and nine scan chains (section 5)
supply              VDD and VSS on the block's top grid, with the drop of section 6
==================  ==================================================================

2 Clocks
========

``clk`` (1.176 ns) and ``reg_clk`` (5.0 ns) enter at the middle of the south
edge and are asynchronous to each other. The block synchronizes the only
crossing itself, so ``reg_clk`` can come from any source.

The insertion delay from ``clk`` to any register of the block is at most
600 ps, and the skew inside the block is at most 100 ps. Every port budget in
the interface specification, section 3, counts from the mean clock arrival at
the block's registers. The chip's clock tree must therefore deliver the clocks
of the root port, the IOMMU and the fabric port to their registers at that
mean arrival. A neighbour balanced in this way may take the full budget as its
own external delay, and any offset between its clock and the block's mean
arrival comes out of its budget. The mean arrival is carried by the Liberty
view. The slice's tree is about 245 ps at the slow corner, and the top's tree
has not been built yet, so the block's own insertion is not known.

The minimum external delay at all ports is 0 ns. A neighbour's output must
not change before the block's mean clock arrival, and the block's outputs do
not change before it either.

In the scan shift modes both clocks run at 10 ns (100 MHz).

3 Resets
========

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
released inside the block through a synchronizer on their own clock. They
need no order between them, and either can be asserted alone.

``rp_ready`` and ``csr_ack`` are register outputs and change only at edges of
their clocks, also when a reset asserts. Each falls at the first edge after
its reset asserts, and the logic behind it is reset from the next edge, so a
root port or register requester that keeps running through the block's reset
sees a clean handshake. A write transferred at that first edge is taken in
and discarded with the other buffered writes. ``iommu_rsp_ready`` falls with
``rst_n`` without waiting for a clock edge, since the IOMMU's end is reset
with the block. That path starts at an asynchronous input and is not timed
against a clock.

A core reset discards the buffered writes, the translation slots, the
counters and the fabric credits. The core reset domain therefore includes the
IOMMU's end and the fabric's end of their ports, as follows:

* The IOMMU must drop all responses to requests issued before the core
  reset. The block reuses its tags from the start after a reset, and an old
  response could otherwise meet a new request with the same tag.
* The fabric must return its full credit count (at most 255) after the core
  reset, and no earlier than the first edge at which ``iommu_rsp_ready`` is
  1. The block starts with no credit, and a credit returned before that edge
  is lost.

The release times after a core reset are given in the interface
specification, section 8.1. A register request made during a core reset
stays unanswered until the core domain is out of reset, so the requester
must not time out before that.

A register reset alone abandons a handshake in progress, and ``csr_ack`` falls
at the next edge of ``reg_clk``. The requester must then start the access again. A register reset
does not disturb the core domain.

4 Register port
===============

The block has no invalidation input, and the age limit (``AGE_LIMIT``) only
stops new hits on a translation. After each IOMMU invalidation that can
affect this root port's requesters, the software must write ``FENCE`` with
bit 0 set and read ``FENCE`` until bit 0 is 0 before it treats the
invalidation as complete (interface specification, section 5.4). The fence
waits for every buffered write that holds a translation from before it, so
its time follows the slowest of those writes, including any fabric stall.

A write without a PASID is taken as PASID 0 whatever the root port drives on
``rp_pasid``, so the root port need not clear those bits.

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, defined in the interface specification, section 7. The
requester holds ``csr_write``, ``csr_addr`` and ``csr_wdata`` with ``csr_req``
until ``csr_ack`` rises, and waits for ``csr_ack`` to fall before the next
request. Each access crosses into the core domain and back, so it takes a few
``reg_clk`` cycles. The budget of the ``csr_`` ports is 2.5 ns in each
direction from the mean ``reg_clk`` arrival.

5 Test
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

Chains 0 to 7 are clocked by ``clk`` and pass through the four slices. Chain 8
is clocked by ``reg_clk``. The chain lengths are recorded with the scan run of
the top, which has not been made yet. In test mode the reset synchronizers
are bypassed, so ``rst_n`` and ``reg_rst_n`` drive the registers' resets
directly and must be held high while shifting. The clock gates inside the
block pass the clock whenever ``scan_en`` is 1.

In the shift modes every port has a budget of 0.470 ns. In the functional
modes the scan ports keep a budget of 0.200 ns, so the tester's or chip's
scan register should stand next to the south edge.

6 Power
=======

The block has one supply, with the nets VDD and VSS. Its grid uses M7 to
M9 at the top level and M1 to M6 inside the slices, and the chip connects
to the block's supply pins, the M9 straps (1.6 um wide, VDD and VSS pairs
at a 7.2 um pitch across the whole width).

The static IR drop inside the block is at most 2.5% of the supply on each
rail, shared as 1.0% in the slices and 1.5% at the top level. The drop of the
chip's grid up to the block's M9 pins comes on top of that and must be
budgeted by the chip. The block's macros draw 49.6 mW in all (forty at
1.1 mW and four at 1.4 mW). The power of the cells is taken from the sustained
workload run. The measured power and drop are listed in the README with the
runs that made them.

7 Outline and pins
==================

The outline is a rectangle of 293.058 x 245.160 um (1.195:1) in the latest
placement of the top, and the final size is given by the LEF view. The block
uses M1 to M7 for signals and M8 and M9 for power, so the chip routes
nothing over it. The pins face their neighbours as listed below.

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
against those edges.

8 Hand-off views
================

The slice's views are written by its own flow, as listed below. Each Liberty
view is written in a session of its own corner, from constraints without a
driving cell on the inputs, because a driving cell on the clock port would
be counted into every arc.

=========  ==============================================  ====================================
View       File                                            Contents
=========  ==============================================  ====================================
GDS        ``build/wob_slice/final.gds``                   layout with the macros merged
LEF        ``build/wob_slice/views/wob_slice.lef``         abstract with pins, M1 to M3 closed,
                                                           M4 to M6 shapes as drawn
Liberty    ``build/wob_slice/views/wob_slice_slow.lib``,   one timing view a corner, under the
           ``wob_slice_typical.lib``,                      long-life set-up
           ``wob_slice_fast.lib``
netlist    ``build/wob_slice/final.v``                     routed Verilog netlist
SPEF       ``build/wob_slice/final.spef``                  extracted parasitics
=========  ==============================================  ====================================

The top routes over the slices on M4 to M7, between the slice's own wires,
so the slice's layout and the top's routing belong together. A new route of
the slice, even a small ECO, moves its M4 to M6 wires and needs the top
routed again. Each level's SPEF is extracted alone, without the other
level's wires beside its own, so a flat timing run from these files leaves
out the coupling between the levels.

The top's GDS with the slices merged (``build/wob/final.gds``), its routed
netlist (``build/wob/final.v``) and SPEF (``build/wob/final.spef``) are
built by ``make wob-finish``, from a route that still has router
violations. The top's own LEF and Liberty views are not written yet. The
views are generated and are not kept in the repository. The chip is timed
under the same long-life set-up as the block, as the Godetia-WOB
specification, section 6, defines it.
