.. ----------------------------------------------------------------------
.. slice-signoff-4.rst  Slice signed off in make signoff
.. ----------------------------------------------------------------------

================================================
slice-signoff-4: slice signed off in make signoff
================================================

1 Run
=====

``make signoff`` built the slice from a clean checkout of commit 2eb040f
with ``make finish level-checks`` and then ran ``signoff run
signoff/wob_slice.toml -j 6`` on it, beside the top's flow. The slice's RTL,
constraints and flow are those of slice-signoff-3; the bench holds the
128 owner-tag pairs of ``owner_streams``, and the abstract leaves out the
obstructions inside its pins and keeps its clock keep-outs clear of them.
The layout came out as before: 47,091 cells, SLVT 7.7%, clock insertion
233.4 ps and skew 25.2 ps at SS.

2 Verdict
=========

Every check that applies passed, and the figures lie within 2% of those
recorded. The last lines are below.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1523 s
   PASS  gatesim      22 of 22 items passed, 1856 s
   PASS  drc          3 of 3 items passed, 1861 s
   PASS  mutants      2 of 2 items passed, 2023 s
         note: survivor 10 (all): rtl/slice/wob_slice.sv:309: u_streams.g_stream[0].u_window.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of slot_fault
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures that matter are listed below.

=========================  ==========================
Figure                     Value
=========================  ==========================
setup slack                +51.0 ps (``func``, SS)
hold slack                 +8.5 ps (``func``, FF)
static IR drop             0.59% (4.1 mV)
power                      72.87 mW
mutants, all / control     96.7% / 100%
coverage, lines / branch   100% / 98.8%
=========================  ==========================

3 Not checked
=============

DRC ran on 36 of the slice's 138 windows, as the command draws them. The
register files' views are typical only, so timing, power and IR figures
that rest on them are estimates.
