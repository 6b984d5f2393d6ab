.. ----------------------------------------------------------------------
.. slice-signoff-1.rst  Whole sign-off of the slice partition
.. ----------------------------------------------------------------------

=======================================
slice-signoff-1: whole sign-off, PASS
=======================================

1 Run
=====

The whole sign-off command ran on the slice's routed layout of
slice-eco-2 (RTL of commit 16f9fbc, flow of commit 152876e), from a
checkout of commit 28bb864, with ``signoff run signoff/wob_slice.toml -j 6
--record``. It took 48 minutes, most of it in the timing audits of the
shift modes. The figures it recorded are in ``runs/signoff.csv``.

2 Verdict
=========

The command's lines are given below, in the order it printed them.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  lvs          7 of 7 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  macros       7 of 7 items passed, 374 s
   PASS  crossings    4 of 4 items passed, 697 s
   PASS  parasitics   3 of 3 items passed, 796 s
   PASS  electrical   25 of 25 items passed, 798 s
   PASS  slack        72 of 72 items passed, 804 s
   PASS  corners      17 of 17 items passed, 804 s
   PASS  rtl          6 of 6 items passed, 876 s
   PASS  power        3 of 3 items passed, 1019 s
   PASS  coverage     3 of 3 items passed, 1067 s
   PASS  bench        15 of 15 items passed, 1072 s
   PASS  ir           2 of 2 items passed, 1376 s
   PASS  routing      6 of 6 items passed, 1435 s
   PASS  drc          3 of 3 items passed, 1510 s
   PASS  gatesim      24 of 24 items passed, 1557 s
   PASS  mutants      2 of 2 items passed, 1685 s
   PASS  exceptions   3 of 3 items passed, 2846 s
   PASS  clocks       20 of 20 items passed, 2847 s
   PASS  constrained  33 of 33 items passed, 2848 s
   PASS  sdc          42 of 42 items passed, 2853 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wob_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3 Figures
=========

The main figures of the run are listed below. Setup is at SS and hold at
FF, both in ``func`` with the aging derate. Power and IR drop are those of
the ``workload`` run at the signed-off period, at the typical corner, with
1.1 mW added for each register file.

==============================  ============
Figure                          Value
==============================  ============
setup slack                     +51.0 ps
hold slack                      +8.5 ps
clock latency, SS               196 ps
clock skew                      23.1 ps
clock slew at the pins, TT      23.1 ps
port skew                       15.2 ps
static IR drop                  0.59% (4.1 mV)
power                           72.5 mW
placed cells                    47,091
logic cells (synthesis)         27,622
mutants caught, all / control   96.7% / 100%
lines / branches covered        100% / 98.8%
router violations               0
DRC markers beyond stock        0
==============================  ============

4 Notes
=======

The drc check ran the flow's KLayout deck on a sample of the die's windows
and counted 16,296 markers of the rules that stock blocks also break; none
of any other rule. The lvs check traced metal and vias to the cells' pins
with the register files as black boxes, since the kit has no device-level
deck. The ``record`` check wrote the figures and compared nothing, which
is the first recording.
