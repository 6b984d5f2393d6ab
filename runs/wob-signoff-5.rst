.. ----------------------------------------------------------------------
.. wob-signoff-5.rst  Fifth whole sign-off run of the top
.. ----------------------------------------------------------------------

=============================================
wob-signoff-5: fifth whole sign-off of the top
=============================================

1 Run
=====

``signoff run signoff/wob.toml -j 12 --record`` ran on the layout of trial K
of wob-route-4, in the build folder that built it from the flow files of
commit fc19d89, with ``signoff/pending`` as committed beside this record. The
slice's own sign-off (slice-signoff-5) ran in the same folder first, so the
power, IR and levels checks read its report. The run took 54 minutes.
``--record`` wrote the run's main figures to ``runs/signoff.csv``: the new
bound to the slices' reset pins, the new layout and the slices' power (left
out in wob-signoff-4) had moved them.

2 Verdict
=========

.. code-block:: text

   SIGNOFF FAIL wob (not signed off): 26 passed; failed: routing; open: drc, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

The checks below passed, with the figures that matter.

===========  ===================================================================
Check        Result
===========  ===================================================================
slack        84 of 84 items: setup +15.0 ps (``func``, SS), hold +9.7 ps (FF)
clocks       32 of 32 items; clock latency 379.1 ps at SS, skew 71.7 ps, port
             skew 17.0 ps, clock slew 26.8 ps at TT
lvs          7 of 7 items (3 shorts in wob-signoff-4, 59 in wob-signoff-3)
ir           VDD 1.487% (10.4 mV at ``u_slice2``), VSS 1.456%, limit 1.5%
power        336.9 mW on ``test=workload``, each slice counted with the 72.87 mW
             of its own run
levels       1 of 1 item: the slice's GDS is the one its own run judged
bench        16 of 16 items; 54.42 GB/s in and out, also with every write a miss
coverage     lines 100% (749 of 749), branches 99.3% (276 of 278)
mutants      96.7% of all (29 of 30), 95% of control mutants (19 of 20); survivors
             12 and 90 as before
size         41,171 cells, buffers and ties aside (at most 48,000)
others       lock, placement, design, structure, grid, equiv, macros, rtl,
             crossings, parasitics, corners, gatesim, exceptions, constrained,
             sdc, goals
===========  ===================================================================

3 Failures and open items
=========================

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 2516 s
         fail rules/Lef58EolKeepOut/M4: 202 ... _0083_ and inst:u_slice3 at 279.588 13.968 um ...
         fail rules/Lef58EolKeepOut/M5: 10 ... inst:u_slice1 and net118 at 115.056 231.804 um ...
         fail rules/Lef58EolKeepOut/M6: 859 ... _0036_ and inst:u_slice3 at 279.588 203.392 um ...
   OPEN  drc          3 of 5 items passed, 3043 s
         fail rule/V4.S.1-2-3: 16 of 'Min. spacing between V4 : 33nm' at (222.37, 186.06) ...
         fail rule/V5.S.1-2-3: 113 of 'Min. spacing between V5 : 33nm' at (222.37, 58.00) ...
   OPEN  electrical   13 of 25 items passed, 802 s
         fail slew/func/SS: 408 pins over; worst u_slot_manager/rebuffer17115/A 0.2062 ns
         fail slew/func/TT: 146 pins over; worst u_slot_manager/rebuffer17115/A 0.2013 ns
         fail slew/func/FF: 73 pins over; worst u_slot_manager/rebuffer17115/A 0.199 ns
         (the same in func_bol, shift and shift_bol)

The routing check reads the layout with the slice's abstract. The new
abstract ends each pin's port, where it follows the pin's own metal into
the slice, at the inner edge of the 1.5 um band, and the grown obstruction
of the same wire starts there; the check reads the port's end against that
obstruction as an end-of-line keep-out. All 1,071 lie on the band's inner
edges (for example x 279.588 and 223.836 in slice 3) and involve the slice's
own metal on both sides; the router, which reads the same abstract, left no
marker. wob-signoff-4, whose abstract cut the pin's own metal back instead,
passed this check. The abstract must end a port's extension clear of the
obstruction, or carry the wire's metal on as one shape; that changes the
top's input and needs a new route.

The DRC markers are the top's V4 and V5 vias within 0.2 um of the slices'
edges, beside the slices' own vias, which the abstract does not show. The
M6 line-end markers of wob-signoff-4 did not recur.

The slew misses are repeaters, hold buffers and clock-gate enables of the
slot manager and page table on extracted wires (131 at SS in trial J); the
scan enable tree and the input ports pass.

4 Not checked
=============

DRC ran on 150 of the die's 750 windows. The register files' views are
typical only, so the timing, power and IR figures that rest on them are
estimates. The slack check times the slices by their views; the flat run
(wob-checks-5) meets setup and hold and misses the flat skew limit by
3.5 ps.
