.. ----------------------------------------------------------------------
.. wob-signoff-1.rst  First whole sign-off run of the top
.. ----------------------------------------------------------------------

=============================================
wob-signoff-1: first whole sign-off of wob
=============================================

1 Run
=====

The whole sign-off command ran on the routed top of wob-route-1 (commit
d6f4d93), with the slice of slice-signoff-1 as its hardened block, by
``signoff run signoff/wob.toml -j 4``, in every mode (``func``,
``func_bol``, ``shift``, ``shift_bol``). A second run,
``--only structure,crossings,equiv,rtl`` (wob.fix), checked the
configuration's answers to the first run's findings.

2 Verdict
=========

The command's lines are given below, in the order it printed them, with
the first line of each failure.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 92 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  design       14 of 14 items passed, 109 s
   FAIL  structure    5 of 6 items passed, 117 s
         fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input"
   PASS  grid         7 of 7 items passed, 171 s
   FAIL  crossings    2 of 4 items passed, 699 s
         fail unlisted/func: 3707 crossings with no [[crossing]] entry
   PASS  macros       11 of 11 items passed, 939 s
   FAIL  equiv        5 of 6 items passed, 947 s
         fail macros: 8 of 5544 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0] ...
   FAIL  lvs          5 of 7 items passed, 1242 s
         fail shorts: 256 shorts
         fail opens: 1 of 86939 nets open: net8592
   FAIL  rtl          4 of 6 items passed, 1322 s
         error registers: 24 of 12987 registers' next states are undecided, with differences elsewhere
   PASS  bench        15 of 15 items passed, 1472 s
   PASS  power        4 of 4 items passed, 2414 s
   FAIL  parasitics   0 of 3 items passed, 2644 s
   FAIL  electrical   12 of 25 items passed, 2645 s
         fail slew/func/SS: 866 pins over; worst u_ingress/rebuffer14964/A 0.2831 ns (at most 0.08)
   PASS  slack        84 of 84 items passed, 2651 s
   PASS  corners      17 of 17 items passed, 2651 s
   PASS  coverage     3 of 3 items passed, 2904 s
   FAIL  routing      3 of 46 items passed, 3300 s
   FAIL  ir           0 of 2 items passed, 3544 s
         fail drop/VDD: 3.1671 % (at most 1.5), 22.2 mV at u_merge/u_page_high/u_macro (288.148, 218.208)
         fail drop/VSS: 3.2794 % (at most 1.5), 23 mV at u_merge/u_page_low/u_macro (288.148, 189.024)
   FAIL  gatesim      0 of 22 items passed, 4765 s
         fail synth/test=latency: fails from seed3, ones: Assertion failed in
         wob_tb.dut.u_u_slice3.grant_finds_ready_head
   PASS  exceptions   3 of 3 items passed, 6839 s
   PASS  clocks       32 of 32 items passed, 6841 s
   PASS  constrained  33 of 33 items passed, 6842 s
   PASS  sdc          43 of 43 items passed, 6846 s
   FAIL  drc          3 of 14 items passed, 7426 s
         fail rule/V6.S.1-2-3: 351 of 'Min. spacing between V6 : 45nm' ... (in the grid's via
         arrays, give add_pdn_connect a wider -cut_pitch)
         fail rule/M5.S.2: 127, rule/M4.S.2: 84, rule/V5.S.1-2-3: 76, rule/M6.S.2: 52 and 6 more rules
         note: the deck ran on 150 of the die's 750 windows
   PASS  mutants      2 of 2 items passed, 7630 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail wob_slice: build/signoff/wob_slice/report.json says PASS, but changed since:
         rtl/top/wob.sv, rtl/top/wob_page_table.sv, rtl/top/wob_slot_manager.sv
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for wob: run once with --record, and commit it
   figures: ... synth_cells=40007 cell_area_um2=11829 wire_length_um=7.9189e+05 power_mw=335.48
   period_ns=1.176 setup_slack_ns=0.039583 hold_slack_ns=0.006541 timed_endpoints=1.2212e+05
   SIGNOFF FAIL wob (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure,
   crossings, routing, ir, drc, lvs, parasitics, electrical, levels, record

3 Findings
==========

Slack passes in every mode at both corners, timed with the slice's Liberty
views, and power, placement, grid, macros, bench, coverage, clocks, sdc,
constrained and exceptions pass. The
failures fall into four groups.

The route's own faults fail lvs (256 shorts, 1 open), routing, parasitics,
electrical and drc. They are those of wob-route-1, and the slews over 80 ps
sit on the nets that the route lengthened around its crowded places. Of
the DRC markers in the 150 windows that the deck checked, 351 are V6
spacing, most of them in the supply grid's via arrays where the top's core
M6 strap runs through the slices' north band (wob-route-1, section 3).

The IR drop of 3.2% lies at the merge's register files at the east edge,
with the supply fed over every M9 strap. The top's grid reaches them only
through the east channel's own straps.

Equiv and rtl fail at the eight scan inputs of slice 0, which the stitch
connects to the last flop of a band of the top's flops instead of the
scan-in ports. Listing them as inserted was refused (only ports can be
listed), so the stitch itself must change: the top's flops can follow
slice 3 on each chain, leaving every slice's scan input as synthesized.

Gatesim fails at the first clock edge of every run from a random or
all-ones start. The slices' reset comes from a plain register
(``slice_rst_n``) that takes the top's reset one edge late, so for that
edge a slice is out of reset while the top's grant register holds a
random value, and the slice's ``grant_finds_ready_head`` assertion fires.
The register needs an asynchronous assertion, as the reset synchronizers
have.

The configuration answered the other two findings. The interface ignores
``rp_addr[5:0]``, ``csr_addr[1:0]`` and ``csr_wdata[31:16]``, which are now
listed as allowed unread inputs, and the register port's synchronizers,
its held data, the reset synchronizers and the reset bypass of test mode
are listed as crossings. The second run passed both::

   PASS  structure    7 of 7 items passed, 46 s
   PASS  crossings    10 of 10 items passed, 204 s

The levels check read an older run of the slice, made before the top's
RTL last changed. With the slice's run of slice-signoff-2 in its place it
passed (run wob.levels)::

   PASS  levels       1 of 1 items passed, 22 s

The run took 127 minutes with ``-j 4``, beside the slice's own run. Its
figures give the top 39.6 ps of setup slack and 6.5 ps of hold slack at
sign-off, and 335.5 mW on the workload, the four slices at 72.46 mW each
included. It was made without ``--record``, so ``runs/signoff.csv`` has no
row for the top yet. Every failure that remains has a row in
``signoff/pending``.
