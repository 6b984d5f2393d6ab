.. ----------------------------------------------------------------------
.. slice-checks-1.rst  First scan shift and four-state runs
.. ----------------------------------------------------------------------

==============================================
slice-checks-1: scan shift and four-state runs
==============================================

1 Checks
========

Sign-off does not trace scan chains or look for unknown values after
reset, so the project runs two simulations of its own, both in four
states from a start in which every register and register file word is
unknown. ``make scan-shift`` and ``make four-state`` run them, and each
level also has a target of its own (``scan-shift-wob_slice``,
``scan-shift-wob``, ``four-state-rtl``, ``four-state-netlist``).
Netlists run on zero-delay cell models written from the kit's slow
Liberty, with flip-flops that take their next state by nonblocking
assignment, so a clock tree without delays cannot race the data.

The scan shift holds ``scan_en`` (and ``test_mode`` at the top) at 1 and
shifts a random pattern of ``length + 128`` cycles into every chain at
once, with both clocks at 100 MHz. The expected length of each chain is
read from the scan line of the stitching stage's log. A top chain is its
own band of flip-flops plus the slice chain of the same index once for
each slice instance in the netlist. Every bit must come out exactly that
many cycles later, inverted once for each flip-flop, because the kit's scan
flip-flops have QN only.

The four-state run drives every input of the top to a defined value,
applies and releases both resets, and then runs 320 root-port writes,
IOMMU responses four cycles after each request, fabric credits and
register accesses. A core reset alone and a register reset alone follow in
mid-traffic. From the first release on, ``rp_ready``, ``iommu_req_valid``,
``iommu_rsp_ready`` and ``fab_valid`` are sampled in the middle of every
core cycle and ``csr_ack`` in the middle of every register cycle, and each
sample must be 0 or 1. The run also fails if no write, request, response,
fabric write or register access got through.

2 Results
=========

The top's final netlist did not exist yet, so its scan chains and its
four-state run were checked on the stitched netlist of its global stage,
with the routed slice netlist in each slice. The runs are listed below.

=========================================  =====================================  =======  ========
Run                                        Result                                 Cycles   Time (s)
=========================================  =====================================  =======  ========
scan shift, slice ``final.v``              8 of 8 chains, lengths 779 and 780     908      22
scan shift, top ``global.v``               9 of 9 chains, 4,661 to 4,666 and 59   4,794    45
four-state, top RTL                        0 of 5 outputs unknown                 834      6
four-state, top ``global.v``               0 of 5 outputs unknown                 834      24
=========================================  =====================================  =======  ========

The RTL run moved 320 writes in, 86 requests, 84 responses, 312 fabric
writes (eight were discarded by the core reset) and 15 register accesses.

3 Runs on bad inputs
====================

Each check was run once on a damaged input, and each failed. The runs are
listed below.

===============================================  ==============================================
Damage                                           Outcome
===============================================  ==============================================
slice netlist, one scan input tied low           chain 0 fails, 64 of 129 bits wrong
slice netlist, two scan inputs swapped           chains 0 and 7 fail, 68 and 122 bits wrong
top RTL, reset of ``iommu_req_valid`` removed    ``iommu_req_valid`` unknown in 3 samples, the
                                                 first 0.3 ns after the release
===============================================  ==============================================

The damaged netlists come from ``scripts/scan_shift.py --damage cut`` and
``--damage swap``. The RTL copy was made with one line of the IOMMU port's
request register deleted and given to ``scripts/four_state.py --swap``.

4 Open points
=============

* Neither check has run on the top's final netlist, and both fail until it
  exists.
* The cell models come from Liberty functions, not from the kit's Verilog,
  which covers the RVT cells only.
* The scan shift reads the chain lengths from the ``SCAN`` line of each
  level's global stage log. A change of that line's form stops the check.
* Only the top has a four-state run. The slice's own outputs are seen only
  through it.
