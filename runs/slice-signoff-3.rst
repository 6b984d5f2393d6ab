.. ----------------------------------------------------------------------
.. slice-signoff-3.rst  Whole sign-off of the rebuilt slice
.. ----------------------------------------------------------------------

==============================================
slice-signoff-3: rebuilt slice, whole sign-off
==============================================

1 Run
=====

The slice was rebuilt from an empty build folder by ``make finish
level-checks`` at commit 81062b8 and gave the layout of slice-eco-2 again
(47,091 cells, +14.0 ps and +2.7 ps in the flow's final timing, SLVT 7.7%,
clock insertion 233.4 ps and skew 25.2 ps at SS). The whole sign-off
command then ran on it with ``signoff run signoff/wob_slice.toml -j 4
--record`` at commit e092f62, whose bench holds the runs of the plan's
second review (Godetia-WOB design review, section 4) and the top's new RTL.
It took 61 minutes beside the top's flow.

2 Verdict
=========

Every check that applies passed. The last lines are below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 245 s
   PASS  routing      6 of 6 items passed, 1115 s
   PASS  slack        72 of 72 items passed, 1122 s
   PASS  bench        14 of 14 items passed, 1334 s
   PASS  ir           2 of 2 items passed, 1752 s
   PASS  drc          3 of 3 items passed, 2480 s
   PASS  gatesim      22 of 22 items passed, 2510 s
   PASS  mutants      2 of 2 items passed, 2819 s
         note: survivor 10 (all): rtl/slice/wob_slice.sv:309: u_streams.g_stream[0].u_window.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of slot_fault
   SIGNOFF PASS wob_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures written to ``runs/signoff.csv`` equal those of slice-signoff-2
but for power, 72.87 mW against 72.46 mW, from the activity of the new
bench.
