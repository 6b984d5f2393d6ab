# Godetia-WOB

Godetia-WOB is the translated-write ordering buffer of one x16 root port of a
server root complex. It takes posted 64-byte writes from the root port's
transaction layer, looks up or requests each write's page translation from
the IOMMU, holds the writes in four identical slices until their
translations return, and sends them to the coherent fabric in stream order,
at one write per cycle in and out (54.4 GB/s at 850 MHz). It is built on
ASAP7 for a ten-year, continuous-duty grade: a top level `wob` over four
hardened slices `wob_slice`, 44 register-file macros.

![Routed top](runs/wob-route.png)

The picture shows the routed top `wob` (293.06 x 245.16 um): the four
slices in a row, the register files in the slice 0 to 1 and east channels,
and the top's own wires (M6 horizontal, M7 vertical), which run over the
slices between the slices' own wires. The routed slice alone is in
`runs/slice-route.png`.

## Status

The block is not signed off. The slice `wob_slice` signs off (SIGNOFF PASS
from the sign-off command). The top `wob` is routed, extracted, written to
GDS and run through the whole sign-off command, but its route still has
3,973 router markers, 771 of them shorts, and its sign-off fails (see the
open items below). The figures come from commit d6f4d93 (the first routed
top, wob-route-1, and its own checks, wob-checks-1) unless a row says
otherwise; each names the run that produced it (records in `runs/`).

| Level | State |
|---|---|
| `wob_slice` | routed, extracted, GDS and views written; **SIGNOFF PASS** (slice-signoff-1, again on the current bench in slice-signoff-2) |
| `wob` | routed with 3,973 router markers; GDS written; flat timing met in every mode; whole sign-off run, SIGNOFF FAIL: slack, power, placement, grid, macros, bench, coverage, mutants, clocks, sdc, constrained, exceptions and goals pass, and lvs, routing, parasitics, electrical, drc, IR drop, equiv, rtl, gatesim and record fail (wob-signoff-1, rows in `signoff/pending`) |

The RTL is frozen at commit a19ca95, the RTL of every layout run since.
After it an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Every target of the specification is listed below against the figure
measured on the design. SS is the slow corner in the `func` mode with the
long-life derates (1.113 late on cells, 1.166 on the register files) and
35 ps of setup uncertainty. Figures that rest on the register files'
typical-only views are estimates, and the top's extracted figures keep the
faults of its route.

| Target | Limit | `wob_slice` | `wob` | Source |
|---|---|---|---|---|
| Core clock at SS (setup slack) | 1.176 ns, slack >= 0 | +51.0 ps, every mode and corner | +39.6 ps at sign-off, every mode and corner; +26.6 ps flat | slice-signoff-2; wob-signoff-1, wob-checks-1 |
| Hold, with and without aging | slack >= 0 | +8.5 ps | +6.5 ps at sign-off; +6.2 ps flat | slice-signoff-2; wob-signoff-1, wob-checks-1 |
| Write rate in and out | 54.4 GB/s | 54.42 / 54.42 GB/s (one stream: 54.42) | same bench | sign-off bench, `test=workload`, `test=one_stream` |
| Response-to-fabric latency | at most 10 cycles | 9 cycles | same bench | sign-off bench, `test=latency` |
| Clock insertion from the port | at most 600 ps | 196 ps (slice tree alone) | 505.5 ps to every sink of both levels | slice-signoff-1; wob-checks-1 |
| Clock skew | at most 100 ps | 23.1 ps | 77.3 ps flat | slice-signoff-1; wob-checks-1 |
| Non-leaf clock wire on M1-M4 | at most 10% | 2.4% | 1.1% | slice-eco-2; wob-checks-1 |
| Maximum transition, data / clock | 80 / 40 ps | met (sign-off electrical) | missed: 866 pins over 80 ps at SS, worst 283 ps | slice-signoff-2; wob-signoff-1 |
| SLVT share of cells | at most 28% | 7.7% | 14.2% | slice-eco-2; wob-checks-1 |
| Static IR drop | slice 1.0%, top 1.5% | 0.59% | missed: 3.17% (VDD), 3.28% (VSS) at the east register files | slice-signoff-2; wob-signoff-1 |
| Outline | rectangle, 1.2:1 | 58.75 x 221.40 um | 293.06 x 245.16 um (1.195:1) | wob-checks-1 |
| Slice start utilization | 53% | 53% at floorplan | - | slice-sizing |
| Channel width | at most 12 um | - | 11.52 to 11.97 um | wob-checks-1 |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6, no router marker | M2-M7, 3,973 router markers | slice-route-1; wob-route-1 |
| Cells (synthesis) | 26,000 a slice, 16,000 top | 27,622 | 40,015 | slice-signoff-1; wob-place-4 |
| Register-file macros | 44 | 10 | 4 (+40 in the slices) | slice-sizing |
| Mutants caught (all / control) | 85% / 70% | 96.7% / 100% | 96.7% / 95% | slice-signoff-1; bench of commit 5a0c2d0 |
| Coverage, lines / branches | 90% / 90% | 100% / 98.8% | 100% / 99.3% | slice-signoff-1; wob-place-4 |

Known misses and weaknesses, beyond the table:

- The top's route leaves 3,973 router markers: 1,667 in the slice 1 to 2
  channel, where the slot manager's wires crowd, 1,097 at the edges of
  slices 1 and 2, and 616 at the vias of the top's core M6 strap through
  the slices' north band, which break the cut spacing of the slice grid's
  vias (wob-route-1). Its global route after repair overflows by 864
  gcells, and the route stage starts the router at up to 1,000.
- The top routes over the slices, between the slices' own wires on M4 to
  M6 (design review, section 3). The slices were signed off alone, and
  only the project's context check times them under the top's wires:
  three slices keep their timing, and slice 1 cannot be extracted because
  of the route's shorts to its wires (wob-checks-1).
- The sign-off command samples the die for DRC, so a spacing fault between
  the levels can go unseen (design review, R17).
- The top's own logic synthesizes to 40,015 cells against the
  specification's estimate of 16,000 (the plan expected 21,000), inside the
  sign-off size bar of 48,000. Hold repair adds about 11,000 buffers, most
  of them on the root-port inputs, whose registers stand behind the ingress
  clock gate, late on the clock tree.
- The top's static IR drop is judged with the supply fed over every M9
  strap, as the sign-off command does without bump positions.
- Each of the sixteen counterexamples of the protocol models is a directed
  case of the bench (`test=protocol`, `test=case`); cases 13 and 14 check
  only their outcome at the ports.
- Three mutants survive with no test that can catch them, each with its
  reason: at the top, a slot's new-slot clear that sets instead of
  clearing (the bit is never read before the slot's wakeup sets it), and
  the ready reset synchronizer's first stage stuck at 1 (`rp_ready` cannot
  show it, and the specification lets the synchronizers release a cycle
  apart); in the slice, a lost reset of `slot_fault`, which differs for
  one cycle inside a core reset, where no port or enabled assertion sees
  it.
- The top's sign-off also fails where the next round must change the
  design: the stitch rewires the slices' scan inputs (equiv and rtl), and
  the slices' reset register asserts one edge after the top's reset, so
  a slice's assertion fires at the first edge from a random start
  (gatesim). Both fixes are named in wob-signoff-1.
- `make signoff` has not run end to end from a clean checkout; each of
  its steps was run on its own in this state (wob-checks-1,
  wob-signoff-1, slice-signoff-2).

## Issues

| Issue | State | What is open |
|---|---|---|
| Trial netlist: specification, models, RTL, testbench, constraints, both levels placed | resolved here | the top places at +52.1 ps (wob-place-5) against the -59 ps asked |
| First full pass: scan, clock trees, routing, GDS and full sign-off | open | the top's route has 3,973 router markers, and its sign-off fails on the route, its IR drop, the slices' stitched scan inputs and the slices' reset register (wob-signoff-1); `make signoff` has not run end to end |

## Building and testing

The project needs the installed tools named in the flow tools notes in `tools/` (the
synthesis, layout, simulation and equivalence tools, with their versions
and the step each runs), OpenROAD and KLayout for pictures and the GDS
merge, Python 3.11 with pytest, and the sign-off command `signoff`, whose
verdict is the project's sign-off. `build/` is created by the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and constraint tests, the sign-off command's lock, design, bench and mutation checks at both levels, the slice's flow through global placement with its equivalence proof, the early sign-off checks of both levels and the floorplan check |
| `make finish level-checks` | the slice from RTL to routed layout, GDS, netlist, SPEF and views, with its clock and threshold-voltage checks |
| `make wob-finish` | the top from RTL to routed layout, GDS, netlist and SPEF, on the slice's views (stages `wob-place`, `wob-clock`, `wob-route` on the way) |
| `make wob-flat wob-level-checks wob-floorplan-check` | the top's flat timing through the slices in every mode and corner, its clock and threshold-voltage checks, and its floorplan check |
| `make scan-shift four-state context-timing` | scan-shift simulation through every chain, the four-state reset check, and the slices' timing under the top's wires |
| `make signoff` | every level from a clean checkout to GDS, the own checks and the sign-off command on each level, with a summary in `build/signoff/summary.txt` |
| `make model` | the protocol models (outside CI) |
| `signoff run signoff/NAME.toml` | the whole sign-off of one level |

## Documents

The documents are in `doc/`, the run records in `runs/` and the tool notes
in `tools/`. They are listed below by title.

- Godetia-WOB specification: the plan, floorplan, clocking and budgets
- Godetia-WOB interface specification: ports, registers, ordering outcomes and the timing contract between top and slices
- Godetia-WOB design review: findings R1 to R18 and what covers each
- Godetia-WOB protocol models: the Murphi models and their results
- Godetia-WOB integration notes: duties of the neighbours and the hand-off views
- Run table: every layout and sign-off run with its record
- Godetia-WOB flow tools: the tools' versions and the step each runs
- The open sign-off items stand in `signoff/pending`, one row each with its figure (ten rows, all of the top).
