.. ----------------------------------------------------------------------
.. slice-signoff-12.rst  Slice signed off at 11b3142 with test=advert
.. ----------------------------------------------------------------------

===============================================================
slice-signoff-12: slice signed off with the advertisement test
===============================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran at commit 11b3142 from a new
checkout in an empty build folder, with its default cores. The slice's
RTL and layout scripts are unchanged, and ``make finish`` rebuilt its
layout in 10 minutes. The bench has the new run ``+test=advert``, which
fills two to four streams of one slice with 1+1 to 3+3 ready writes while
the fabric holds every credit, and requires each round to leave in
consecutive cycles once the fabric restarts. The configuration now plants
``tests/faults/advert_carry.patch``, a carry dropped in the
advertisement's adder tree, as a ``[[fault]]`` that the bench must catch.

2 Verdict
=========

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 1686 s
   PASS  mutants      2 of 2 items passed, 1887 s
           note: survivor 10 (all): rtl/slice/wob_slice.sv:309: u_streams.g_stream[0].u_window.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of slot_fault
   PASS  faults       1 of 1 items passed, 285 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wob_slice: 30 passed; not applicable: lock, frozen, antenna, levels

Every figure equals the record: setup +51.0 ps and hold +8.5 ps in every
mode and corner, 27,632 cells after synthesis, 72.87 mW. Mutants caught
96.7% (control 100%). The fault check passed: with the planted carry the
bench failed. The same fault on a copy of the sources failed all 14
rounds of the new run, the first with the line below, before the test
was committed.

.. code-block:: text

   BENCH FAIL cycle 34697: advert slice 0 streams 1+1: ready write 2 of 2 left 4 cycles after the one before, expected back to back under an advertisement of 2

The line-end check passed on the slice's GDS (M4 111,662, M5 63,154 and
M6 17,550 merged shapes, no pair of line ends under 40 nm). The slice's
own clock transition check failed as before: 44 clock pins over 40 ps,
worst 55.1 ps (wob-checks-11).

3 Not checked
=============

The test uses slices 0 and 3 only, runs of up to three writes a stream,
and checks the spacing of the departures, not their exact cycles. It does
not see an advertisement that is too high, which the slice's assertion on
a granted slice's ready head covers.
