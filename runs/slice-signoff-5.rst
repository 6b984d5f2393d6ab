.. ----------------------------------------------------------------------
.. slice-signoff-5.rst  Slice signed off beside the top of trial K
.. ----------------------------------------------------------------------

===========================================================
slice-signoff-5: slice signed off beside the top of trial K
===========================================================

1 Run
=====

``signoff run signoff/wob_slice.toml -j 12`` ran in the build folder of
trial K of wob-route-4, before the top's sign-off (wob-signoff-5), so that
the top's power, IR and levels checks read the slice's own report. The
slice in that folder was built by ``make finish views`` from a clean
checkout of commit 5b77d08; its final DEF and netlist are byte for byte
those of slice-signoff-4, and its abstract is that of commit fc19d89 (the
exact band along the edges, with each pin's own metal there in the pin's
port). The slice's RTL, constraints and layout have not changed since
slice-signoff-3. The run took about 27 minutes.

2 Verdict
=========

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=========================  ==========================
Figure                     Value
=========================  ==========================
setup slack                +51.0 ps (every mode and corner)
hold slack                 +8.5 ps
clock latency, SS          195.9 ps
clock skew                 23.1 ps
static IR drop             0.59%
power (``test=workload``)  72.87 mW
cells after synthesis      27,632
=========================  ==========================

The survivor of the mutation check is the lost reset of ``slot_fault``
listed in the README, as in slice-signoff-4.

3 Not checked
=============

The slice's own checks (clock, threshold voltage) were not run again; the
layout is unchanged since slice-signoff-4, whose record gives them.
