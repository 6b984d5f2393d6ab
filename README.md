# Godetia-WOB

Godetia-WOB is the translated-write ordering buffer of one x16 root port of a
server root complex. It takes posted 64-byte writes from the root port's
transaction layer, looks up or requests each write's page translation from
the IOMMU, holds the writes in four identical slices until their
translations return, and sends them to the coherent fabric in stream order,
at one write per cycle in and out (54.4 GB/s at 850 MHz). It is built on
ASAP7 for a ten-year, continuous-duty grade: a top level `wob` of
293.06 x 245.16 um over four hardened slices `wob_slice`, and 44
register-file macros.

<img src="runs/wob-route.png" width="360" alt="Routed top level">

The picture shows the routed top that is handed off, the response-ready
ECO's layout of wob-eco-signoff-3: the four slices in a row, the register
files in the slice 0 to 1 and east channels, and the top's own wires over
the slices. The routed slice alone, of slice-signoff-13, is in
`runs/slice-route.png`.

## Sign-off status

The figures below come from `SIGNOFF_RECORD=1 make signoff` at commit
e97fef0, run from a clean checkout in an empty build folder
(slice-signoff-13, wob-signoff-13, wob-eco-signoff-3, wob-checks-12).
The slice handed off has its clock mend stage; the top has two sign-off
configurations, both with the same locked limits:

- `signoff/wob.toml` judges the frozen design: the top's RTL and layout
  scripts as they stand in the tree, which rebuild the routed database of
  record byte for byte on the slice's views from before its clock mend
  stage (`views/wob_slice_frozen`), with that slice, which `make
  slice-frozen-views` builds and `signoff/wob_slice_frozen.toml` signs
  off, and the testbench.
- `signoff/wob_response_ready.toml` judges the response-ready ECO, the
  layout that is handed off, with the mended slice. Make applies
  `eco/response_ready.patch` (the response port's reset mend and its
  test, `test=reset_stray`) to a copy of the sources, and the ECO's mend
  stage adds one AND2 on a copy of the frozen routed database, in front
  of the buffer that drives `iommu_rsp_ready`. Its pin metal stage then
  routes again the 131 top nets that ran too near slice metal outside the
  abstract that the top was laid out on, or into the mended slice's
  abstract, with the 44 nets that have little slew to spare routed first,
  so that they give way last. Its `[frozen]` table starts from the frozen
  close database and keeps ports, pins, pin order, outline, clock tree
  and the placement of every start cell; the fill cell under the gate's
  site gives way.

The run exited 2: 15 of its 19 steps and levels pass. Both tops'
sign-offs are open, the frozen top's line-end check misses two M6 pairs,
and the top's level checks miss the clock transition limit in the flat
run. The sign-off command's DRC reads 150 of the top's 750 windows, and
on its default draw it passes both tops; the project's line-end check
measures the tip-to-tip rules of M4 to M7 over the whole GDS of each
level and stands in for that part of the deck.

| Step | Result | Record |
|---|---|---|
| slice layout and own checks | rebuilt from RTL with its clock mend stage, its views equal to the committed ones; no clock pin over 40 ps (worst 38.4 ps), SLVT 7.8% and line ends pass | slice-signoff-13 |
| slice sign-off | **SIGNOFF PASS**, 30 checks, among them bench with `test=advert` and faults (the advertisement adder's dropped carry, caught); setup +51.0 ps, hold +7.1 ps | slice-signoff-13 |
| frozen design's slice | the slice without its clock mend stage, rebuilt in its own folder, its views equal to `views/wob_slice_frozen` byte for byte; **SIGNOFF PASS**, 29 checks; 44 clock pins over 40 ps in its own final report, which sign-off does not judge | slice-signoff-13 |
| frozen top layout | the layout of record, rebuilt byte for byte from the frozen sources; no router marker; setup +9.1 ps, hold +3.7 ps in the flow; **line ends missed: 2 M6 pairs at 10 nm** against 40 nm | wob-signoff-13, wob-checks-12 |
| ECO layout | the frozen close database with the AND2 in front of the buffer of `iommu_rsp_ready` and the pin metal stage's 131 nets routed again; no router marker; line ends pass; setup +4.5 ps, hold +3.8 ps in the flow | wob-eco-signoff-3, wob-checks-12 |
| top own checks, on the ECO's layout | flat setup +4.5 ps and hold +7.0 ps, insertion 513.2 ps, flat skew 97.9 ps, M1-M4 share 1.1%, SLVT 12.8%, floorplan (on the frozen placement), scan shift and four-state pass; **35 pins of clock nets over 40 ps**, all on the top | wob-checks-12 |
| hand-off | both levels' folders, the top's from the ECO, with every view and a checksummed manifest | wob-checks-12 |
| frozen top sign-off | **SIGNOFF OPEN**: 27 checks pass, among them slack (+10.8 / +5.2 ps in every mode and corner), levels (with the frozen design's slice), equiv, rtl, bench, faults, gatesim, mutants, LVS, DRC on the default draw, IR and power; record written again with the same figures; open: routing (11 end-of-line keep-outs) and electrical (the 2 clock pins of one register file, 103.8 ps at SS) | wob-signoff-13 |
| ECO sign-off | **SIGNOFF OPEN**: 28 checks pass, among them frozen (6 of 6: one cell added, none removed, resized or moved, 2,886 nets rerouted), goals, slack (+11.2 / +5.3 ps), levels, rebuilt, equiv and rtl on the patched RTL, bench with `test=reset_stray` and `test=advert`, gatesim, mutants, LVS, DRC, IR 1.49%, power 336.55 mW; record written again; open: the frozen top's routing and electrical items, the same pins | wob-eco-signoff-3 |
| pending rows | every row that covers a failed slew or port-buffer item, or the flat clock transition check, names exactly the pins that fail under it | wob-eco-signoff-3 |

What is closed and what is open:

- Closed: both levels routed to GDS, the frozen top rebuilt by make and
  the response-ready ECO built from its routed database, with the ECO's
  own sign-off configuration and `[frozen]` check passing, its layout
  clear of the slice metal that the abstract it was laid out on leaves
  out, and no pin over a slew limit that the frozen top holds under it;
  the slice's clock nets under 40 ps; the pending rows checked against
  every pin that fails under them (`make pending-pins-check`); the
  bench's `test=advert`, which catches an advertisement that is one
  short; the slice signed off; the hand-off views of both levels with
  their manifest (`make handoff`); the committed LEF and Liberty views
  equal to the build; integration notes; cell accounting by unit and
  class (cell-count-1).
- Open, each a row of `signoff/pending` that names every pin with its
  figure: both tops' sign-offs on routing (11 end-of-line keep-outs at
  slice pins) and electrical (the 2 clock pins of one register file at
  103.8 ps), the frozen top's two M6 line ends at 10 nm from slice pin
  metal, and 35 clock pins of the top over 40 ps in the flat run. The
  frozen design's slice has clock pins over 40 ps, which its sign-off
  does not judge (known misses, below). The review of the first full
  pass (design review, section 5, C1 to C7) has its trials recorded in
  wob-route-8 and cell-count-1; of its findings only the slice half of C2
  has changed the layout handed off.

The closure trials after the first full pass (wob-route-8) split the page table's
clock gates by region, held the register files' clock buffers beside
their pins, gave each slice register file clock pin a buffer of its own
with keep-outs beside the slice's edge pins, and fenced the top's two
large units. Splitting the gates removed the slow page-table clock nets,
the flat setup miss and 3,500 hold cells, and holding the merge files'
buffers brought their clock pins under 40 ps, but every top route with
them left more pins over a slew limit than the layout of record, because
the rows beside the merge files also carry the fabric's payload registers
and their repeaters. The changed slice signs its clock nets off under
40 ps, but the top's placement moved on it, and three fence sets failed
to hold it. Holding the merge files' clock sites from the floorplan on
(trial C) moved the placement too, and its route stage was stopped
unfinished. None was adopted. A new run of the RTL with the response
port's mend moved the placement as well and left 94 router violations
(wob-route-9).

CI (`.ci/run`, which calls `make ci`) passed from a clean clone of commit
e97fef0 with an empty HOME and `SIGNOFF_CORES=6` in 21 minutes: 5 passed,
0 failed (the function checks 1,259 s, the early checks 490 s beside
them). The commits after e97fef0 change documents and run records only.
CI prints each step's time, runs the function checks of the three
configurations (slice, frozen top, ECO) side by side, and synthesizes the
top on the slice's committed views, so it does not route the slice. The
frozen slice's configuration has the slice's RTL and bench, so CI runs
those checks once, as the slice's.

The RTL is frozen at commit a19ca95. After it an RTL change needs a reason
from a report, a review or a failing test. The top's RTL in `rtl/` changed
since, for the cases of the second review of the plan (design review,
section 4) and the failing gate-level run of wob-signoff-1 (commit
7b9235d), and for the global route's overflow that the first fence caused
(commit e22eeb5); that is the frozen design's RTL. The response port's
reset mend is not in `rtl/`: it is the ECO's patch, `eco/response_ready.patch`,
which make applies to a copy. The slice's RTL has not changed.

## Targets and results

Every target of the specification is listed below against the figure
measured on the design. SS is the slow corner in the `func` mode with the
long-life derates (1.113 late on cells, 1.166 on the register files) and
35 ps of setup uncertainty. Figures that rest on the register files'
typical-only views are estimates, and the top's extracted figures keep the
faults of its route. The `wob_slice` column gives the mended slice, which
is handed off; the `wob` column gives the response-ready ECO, the layout
handed off. The frozen top's sign-off gives the same figures except its
synthesized cell count, 41,680, its sign-off slack, +10.8 / +5.2 ps, and
its line ends (wob-signoff-13, wob-checks-12).

| Target | Limit | `wob_slice` | `wob` | Source |
|---|---|---|---|---|
| Core clock at SS (setup slack) | 1.176 ns, slack >= 0 | +51.0 ps, every mode and corner | +11.2 ps at sign-off, every mode and corner; +4.5 ps flat (`func`), with the slices' register files derated in the flat run | slice-signoff-13; wob-eco-signoff-3, wob-checks-12 |
| Hold, with and without aging | slack >= 0 | +7.1 ps | +5.3 ps at sign-off; +7.0 ps flat | slice-signoff-13; wob-eco-signoff-3, wob-checks-12 |
| Write rate in and out | 54.4 GB/s | 54.42 / 54.42 GB/s (one stream: 54.42; every write a miss: 54.42) | same bench | sign-off bench, `test=workload`, `test=one_stream`, `test=scattered_misses` |
| Response-to-fabric latency | at most 10 cycles | 9 cycles | same bench | sign-off bench, `test=latency` |
| Clock insertion from the port | at most 600 ps | 233.5 ps (slice tree alone) | 513.2 ps to every sink of both levels | slice-signoff-13; wob-checks-12 |
| Clock skew | at most 100 ps | 26.1 ps | 97.9 ps flat at SS, 82.7 ps at FF | slice-signoff-13; wob-checks-12 |
| Non-leaf clock wire on M1-M4 | at most 10% | 2.5% | 1.1% | slice-signoff-13; wob-checks-12 |
| Maximum transition, data / clock | 80 / 40 ps | data met (sign-off electrical); clock met, worst 38.4 ps (own check) | **missed: 2 pins over 80 ps** in every corner, the clock pins of one register file (103.8 ps at SS); clock **missed: 35 pins over 40 ps at SS** flat, all on the top, worst 102.6 ps | slice-signoff-13; wob-eco-signoff-3, wob-checks-12 |
| SLVT share of cells | at most 28% | 7.8% | 12.8% | slice-signoff-13; wob-checks-12 |
| Static IR drop | slice 1.0%, top 1.5% | 0.69% | 1.489% (VDD, 10.4 mV at slice 2), VSS 1.458% | slice-signoff-13; wob-eco-signoff-3 |
| Outline | rectangle, 1.2:1 | 58.75 x 221.40 um | 293.06 x 245.16 um (1.195:1) | wob-checks-12 |
| Slice start utilization | 53% | 53% at floorplan | - | slice-sizing |
| Channel width | at most 12 um | - | 11.52 to 11.97 um | wob-checks-12 |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6, no router marker | M2-M7, no router marker | slice-signoff-13; wob-eco-signoff-3 |
| Line-end spacing, M4 to M7, whole GDS | at least 40 nm (kit) | met | met; **frozen top missed: 2 M6 pairs at 10 nm** | wob-checks-12 |
| Cells (synthesis) | 26,000 a slice, 16,000 top | 27,632 | 41,468 | slice-signoff-13; wob-eco-signoff-3 |
| Register-file macros | 44 | 10 | 4 (+40 in the slices) | slice-sizing |
| Mutants caught (all / control) | 85% / 70% | 96.7% / 100% | 96.7% / 95% | slice-signoff-13; wob-eco-signoff-3 |
| Coverage, lines / branches | 90% / 90% | 100% / 98.8% | 100% / 99.3% | slice-signoff-13; wob-eco-signoff-3 |

Known misses and weaknesses, beyond the table:

- The frozen top has two M6 line ends 10 nm from slice metal, against
  the kit's 40 nm, at (68.72, 20.37) and (209.26, 20.37) um. The slice's
  abstract cuts each edge pin's wire at the inner edge of its exact band
  and leaves the 60 nm just outside it in no pin or obstruction (1,133
  pieces on M6, 132 on M4 and 2 on M5 in each slice), and the router ended
  a top wire on the track of pin `ing_out_data[26]` of slices 0 and 2
  beside such a piece. The sign-off DRC passes the frozen top on its
  default draw of windows and fails the first place with `--seed 1`
  (wob-signoff-12). The ECO's pin metal stage routes the 131 nets that
  the router marks against the pieces of slice metal outside the frozen
  abstract again (those pieces, the slice's clock wires that its clock
  mend stage moved and the keep-outs of the mended slice's abstract:
  1,412 pieces a slice), and the line-end check passes
  on its GDS; the abstract that the top was laid out on is unchanged,
  since a new abstract gives the top a new placement (wob-eco-signoff-3).
- The frozen top was laid out on the slice's views from before its clock
  mend stage, and the ECO that is handed off starts from its routed
  database. The ECO is timed, checked and signed off with the mended
  slice and its views; its own routes were not placed or repaired on
  those views, only routed clear of the mended slice's metal.
- The flat run meets setup (+4.5 ps at SS, `func`) on the output ports
  `fab_be[31]`, `fab_be[0]` and `iommu_rsp_ready` only because of where
  its port budgets count from: the clock arrival at one reference
  register, the one nearest the mean arrival over both levels' registers.
  With the mended slice that register is `u_merge/fab_addr[33]`, a top
  register on the clock branch of the ports' registers, so the port paths
  earn reconvergence credit for the shared part of their clock paths
  (16.2 ps on `iommu_rsp_ready`, which meets by +14.8 ps). With the slice
  before its clock mend stage the reference is
  `u_slice0/u_payload_hop.g_lane[1].lane_data[15]`, and the same routed
  top misses by 17.7 ps on `fab_be[31]` (from `u_merge/fab_be[31]`,
  budget 0.530 ns), 8.5 ps on `iommu_rsp_ready` (from the top's core
  reset register `core_rst_n` through the ECO's AND2 and the port's
  buffer, budget 0.590 ns) and 7.2 ps on `fab_be[0]` (from
  `u_merge/fab_be[0]`), TNS -33.4 ps, while `fab_be[29]` meets there by
  +4.2 ps: flat script run by hand on the frozen slice's netlist and
  parasitics, `func` at SS (wob-checks-12). The Godetia-WOB integration notes,
  section 11, give the allowance that the IOMMU's and the fabric's
  sampling registers should make for these three paths. The `fab_be`
  registers stand in the rows of slice 3's byte-enable pins and their
  port pins about 44 um lower, below the east register files. The
  sign-off command, which reads the slices by their views, passes these
  paths.
- The line-end check measures only the tip-to-tip rules of M4 to M7 over
  the whole die. Every other rule of the kit's deck is judged in the
  sign-off command's sampled windows only (design review, R17).
- `test=advert` runs in slices 0 and 3 with runs of up to three writes a
  stream, and checks the spacing of the departures, not their cycles. It
  does not see an advertisement that is too high, which the slice's
  assertion on a granted slice's ready head covers.
- The sign-off routing check reads 11 end-of-line keep-outs between the
  top's wires at slice pins and the slices' abstract (wob-signoff-13 and
  wob-eco-signoff-3, as in wob-signoff-6). Each lies at a port's end beside a stub of another slice
  wire that the abstract's exact band cut to 0.014 to 0.023 um; eight of
  those ends are made by the band's edge itself, while in the slice the
  pin's wire runs on. An abstract that leaves such stubs to the grown
  obstruction is written and tested (wob-route-6), but any change to the
  abstract gives the top a new placement, and the routes tried with it did
  not converge.
- Two pins exceed the 80 ps slew limit in every mode and corner, the
  clock pins of the merge's lower register file (103.8 ps at SS, 97.7 ps
  at FF; wob-signoff-13 and wob-eco-signoff-3, 76 pins at SS in wob-signoff-6). Their clock
  buffer, a BUFx24 of 1.62 um, stands 37 um from the pins, since the
  1.84 um rows between the file and slice 3 have 1.9 um free in all, and
  the net runs up the die's east edge through 34 vias. Mirroring that
  register file, so that its clock pins face free rows, was tried in trial
  T of wob-route-6, whose route did not converge; a wide rule on the net
  brought the pins to 70 ps, but the repair rounds after it left other
  pins over the limit (wob-route-7).
- Pins of clock nets exceed the specification's 40 ps at SS in the flat
  run: 35, all on the top, each named with its figure in the pending row
  `top-clock-transition`; worst 102.6 ps at the clock pins of the
  merge's lower register file, and 77.1 ps at the leaf buffers of one of
  the page table's gated clock nets (wob-checks-12). They are the pins
  that the frozen route has over the limit; the ECO's pin metal stage
  made one of them, `clkbuf_10_10_0_clk/A`, slower (41.2 to 43.4 ps) and
  none new. The sign-off command's electrical check does not judge clock
  pins against the constraints' 40 ps limit on clock paths and passes.
  The slices have no clock pin over 40 ps, alone (worst 38.4 ps) or in
  the flat run, since their clock mend stage (slice-signoff-13). The
  top's own clock nets keep the placement of record, since the top's
  placement moves on any change to its clock tree or floorplan (design
  review, section 5, C1 to C3).
- The frozen design's slice, without its clock mend stage, which the
  frozen top is laid out on and signed off with, has 44 clock pins over
  the specification's 40 ps in the flow's final report of that slice, at
  its worst corner, worst `macro_clock_buffer_124009/Y` at 55.1 ps
  (slice-signoff-13). Its
  sign-off passes, since the electrical check does not judge that limit;
  the miss stands under the names of the items that would carry it:
  `wob_slice_frozen:electrical:slew/func/SS`,
  `wob_slice_frozen:electrical:slew/func_bol/SS`,
  `wob_slice_frozen:electrical:slew/shift/SS` and
  `wob_slice_frozen:electrical:slew/shift_bol/SS`.
- The ECO's pin metal stage changes wires only, since the ECO keeps every
  cell of the frozen design. It routes the nets with a pin over a slew
  limit less 10% on the frozen route first, so that they give way to the
  touched nets' new wires last, and lists the nets that stay slower than
  on the frozen route over the limits less margin: 16 nets. Of their
  pins only `clkbuf_10_10_0_clk/A`, on `clknet_9_8_0_clk`, is over its
  limit, at 43.4 ps against 41.2 ps on the frozen route; the others are
  under the limits in the flow, in the flat run and in the sign-off's
  electrical check (wob-eco-signoff-3). Routing such nets
  again in rounds, or on M6 and M7, moved others over the limits
  (wob-eco-1).
- The top's placement and route are sensitive to small changes: with the
  slice's timing views changed (trials P, Q, N) the slot manager moved
  half into the south channel and the global route overflowed in 2,591 to
  5,159 gcells, where trial M8's overflowed in 528; a changed abstract
  alone moved the repaired global route from -36.0 to -104.5 ps (trial U).
  The ECO stage's repairs move too: three variants of it on one route
  ended the same port path at +2.3, -7.8 and -25.2 ps (trials M4 to M7 of
  wob-route-5), and the close stage's rounds ended 2 to 29 data pins over
  the slew limit after one changed net (wob-route-7). A change that moves
  placement, the ECO or the close stage needs its layout judged again.
- With the pin's own metal cut back and left open next to each pin instead
  (trial J of wob-route-4), the top's router put three other nets on that
  metal, which the sign-off LVS read as shorts (wob-signoff-4).
- The flat reset path from `rst_n` into slice 0 meets timing since the top
  bounds the port's paths to the slices' reset pins by one period less
  190 ps, the clock insertion that the slice's view folds into its reset
  pin (specification, section 7.4; 171 ps measured in wob-checks-3).
- The top routes over the slices, between the slices' own wires on M4 to
  M6 (design review, section 3). The slices were signed off alone, and the
  project's context check times them under the top's wires: all four keep
  their timing there (wob-checks-7, on the frozen layout). The check did
  not run on the ECO's layout, whose pin metal stage routed top nets over
  the slices' edges again. It leaves out the top's wires within
  1.5 um of each slice pin, where the pin's own metal is part of the pin.
- The frozen top is built from the RTL without the response port's mend
  (41,680 cells as sign-off counts them), and the ECO carries the mend as
  one gate added on its routed database; the ECO's sign-off compares the
  patched RTL with its own synthesis (41,468 cells) and proves the routed
  netlist equal to it (wob-eco-signoff-3). A change that needs a new
  placement starts from the patched RTL, whose new run left 94 router
  violations (wob-route-9).
- The top's own logic synthesizes to 41,468 cells against the
  specification's estimate of 16,000 (the plan expected 21,000), inside the
  sign-off size bar of 48,000. The routed top carries 11,445 hold cells:
  6,914 on scan hops between flops under different clock gates, since the
  chains are stitched by location, and 1,513 on the root-port inputs,
  whose registers stand 16.7 ps after the flat mean clock arrival at the
  fast corner, outside the window that the specification now gives them
  (cell-count-1; specification, sections 7.3 and 7.7).
- The top's static IR drop is judged with the supply fed over every M9
  strap, as the sign-off command does without bump positions.
- Each of the sixteen counterexamples of the protocol models is a directed
  case of the bench (`test=protocol`, `test=case`); cases 13 and 14 check
  only their outcome at the ports. The translation fence is checked by the
  bench at the ports only, and a fenced slot that faults is not counted by
  the bench (design review, section 4).
- Two mutants survive at the top: a slot's new-slot clear that sets
  instead of clearing (the bit is never read before the slot's wakeup sets
  it), and the ready reset synchronizer's first stage stuck at 1 (`rp_ready`
  cannot show it, and the specification lets the synchronizers release a
  cycle apart). In the slice a lost reset of `slot_fault` survives, which
  differs for one cycle inside a core reset, where no port or enabled
  assertion sees it. The page table's owner check of wob-signoff-2 (mutant
  103) is now caught by `owner_streams`, which takes every owner-tag row.

## Building and testing

The project needs the installed tools named in the flow tools notes in `tools/` (the
synthesis, layout, simulation and equivalence tools, with their versions
and the step each runs), OpenROAD and KLayout for pictures and the GDS
merge, Python 3.11 with pytest, and the sign-off command `signoff`, whose
verdict is the project's sign-off. `build/` is created by the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and constraint tests, the sign-off command's lock, design, bench and mutation checks at both levels, the slice's flow through global placement with its equivalence proof, the top's synthesis on the committed slice views, the early sign-off checks of both levels and the floorplan check, with each step's time in `build/ci/times.txt` |
| `make finish level-checks` | the slice from RTL to routed layout, with its clock mend stage after the ECO stage, GDS, netlist, SPEF and views, with its clock, threshold-voltage and clock transition checks |
| `make slice-frozen-views` | the frozen design's slice, without the clock mend stage, to GDS, netlist and views in `build/wob_slice_frozen`, its views compared byte for byte with `views/wob_slice_frozen` |
| `make wob-finish` | the frozen top from RTL to routed layout, GDS, netlist and SPEF in `build/wob`, on the frozen slice views in `views/wob_slice_frozen`, its GDS with the frozen slice's (stages `wob-place`, `wob-clock`, `wob-route`, the ECO stage `wob-eco`, the fix stage `wob-fix` and the close stage `wob-close` on the way) |
| `make response-ready-wob-layout` | the response-ready ECO in `build/wob_response_ready`: `eco/response_ready.patch` applied to a copy of the sources, its synthesis for sign-off's comparison, the frozen top's close database copied (and built first when out of date), the mend stage that adds the AND2 at `iommu_rsp_ready`, the pin metal stage that routes the top's nets clear of slice pin metal outside the slice's abstract, and the GDS, netlist, SPEF and views from it; `make response-ready-TARGET` makes any top target in the ECO's folder |
| `make wob-flat wob-level-checks wob-floorplan-check` | the top's flat timing through the slices in every mode and corner, its clock, threshold-voltage and flat clock transition checks, and its floorplan check; `make response-ready-wob-flat response-ready-wob-level-checks` run them on the ECO's layout |
| `make line-end-check` | the line-end check: the kit's tip-to-tip rules of M4 to M7 measured over the whole GDS of the slice and the frozen top; `make response-ready-line-end-check-wob` runs it on the ECO's GDS |
| `make scan-shift four-state context-timing` | scan-shift simulation through every chain, the four-state reset check, and the slices' timing under the top's wires; `make response-ready-scan-shift response-ready-four-state` run the first two on the ECO |
| `make signoff` | every level from a clean checkout to GDS, the ECO from the frozen top, the own checks (the top's on the ECO's layout), the hand-off, the sign-off command on each of the four configurations (`wob_slice`, `wob_slice_frozen`, `wob`, `wob_response_ready`) and then the pending-row check, with a summary in `build/signoff/summary.txt`; with `SIGNOFF_RECORD=1` the tops' runs and the frozen slice's also write `runs/signoff.csv`, and with `SIGNOFF_RELEASE=1` every configuration is judged by the release bars and compared with that record; it exits 0 only when every step passes and every configuration reads SIGNOFF PASS |
| `make signoff-response-ready` | the ECO's layout and its sign-off alone |
| `make pending-pins-check` | after the sign-off runs: each pending row that covers a failed slew or port-buffer item of a configuration's electrical check, or the flat clock transition check on the ECO's layout, must name every pin or port that fails under it and no other (`scripts/pending_pins.py`) |
| `make handoff` | each level's hand-off folder in `build/handoff/`, the top's from the ECO: GDS, LEF, Liberty at three corners, netlist, SPEF, mode SDCs, long-life set-up, timing and clock reports, and a manifest with sizes and checksums |
| `make wob-views`, `make commit-views` | the frozen top's own LEF and Liberty views; the slice's views and the ECO's top views copied into `views/`, which sign-off compares with the build |
| `make model` | the protocol models (outside CI) |
| `signoff run signoff/NAME.toml` | the whole sign-off of one configuration |

## Documents

The documents are in `doc/`, the run records in `runs/` and the tool notes
in `tools/`. They are listed below by title.

- Godetia-WOB specification: the plan, floorplan, clocking and budgets
- Godetia-WOB interface specification: ports, registers, ordering outcomes and the timing contract between top and slices
- Godetia-WOB design review: findings R1 to R23 and C1 to C7, and what covers each
- Godetia-WOB protocol models: the Murphi models and their results
- Godetia-WOB integration notes: duties of the neighbours and the hand-off views
- Godetia-WOB 1.0 release notes: what the release contains, every target with its figure, the open misses, the hand-off manifest, and the changes after 1.0, the response-ready ECO among them
- Run table: every layout and sign-off run with its record
- Godetia-WOB flow tools: the tools' versions and the step each runs
- The open sign-off items stand in `signoff/pending`, one row each with its figure (rows of the top's sign-off, and of the project's own flat clock transition and line-end checks).
