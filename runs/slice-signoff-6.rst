.. ----------------------------------------------------------------------
.. slice-signoff-6.rst  Slice signed off beside the top of trial M4
.. ----------------------------------------------------------------------

============================================================
slice-signoff-6: slice signed off beside the top of trial M4
============================================================

1 Run
=====

``signoff run signoff/wob_slice.toml -j 4`` ran in the build folder of
trial M of wob-route-5. Its folder was copied beside the top's sign-off of
trial M8 (wob-signoff-6), whose slice is the same byte for byte, so that
the top's power, IR and levels checks read the slice's own report. The
slice's final DEF and netlist are those of slice-signoff-5 (unchanged since
slice-signoff-3); its abstract is that of commit 55dfc2a (grown
obstructions 0.06 um clear of the ports' ends). The run shared the machine
with the top's flow trials and took 55 minutes.

2 Verdict
=========

.. code-block:: text

   PASS  clocks       20 of 20 items passed, 3295 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=========================  ==========================
Figure                     Value
=========================  ==========================
setup slack                +51.0 ps (every mode and corner)
hold slack                 +8.5 ps
clock slew at the          23.1 ps at TT (sign-off's limit 60 ps)
registers' clock pins
static IR drop             0.59% (VSS), 0.53% (VDD)
power (``test=workload``)  72.87 mW
cells after synthesis      27,632
=========================  ==========================

The survivor of the mutation check is the lost reset of ``slot_fault``
listed in the README, as in slice-signoff-5.

3 Not judged here
=================

The sign-off command judges the registers' clock pins at TT against 60 ps
and every pin at SS against the data limit of 80 ps. The specification's
40 ps on every pin of a clock net at SS is the project's own check
(``make level-checks``, wob-checks-6): on this layout 44 pins of clock
nets are over it in the flow's final report, worst 55.1 ps at the register
files' clock buffers (trial S of wob-route-5 took it to 8 pins, worst
41.2 ps, and was not adopted).
