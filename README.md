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
from the sign-off command, slice-signoff-3). The top `wob` is routed with
508 router markers, extracted, written to GDS and run through the whole
sign-off command with its figures recorded; it fails on the route's faults,
on items listed in `signoff/pending`, and on rows of that list that the
run had already closed (see wob-signoff-2). Both levels were built from an
empty build folder: the slice at commit 81062b8, whose slice RTL and
scripts are unchanged since, and signed off at e092f62; the top, its own
checks and its whole sign-off run at c0a90e2. Each figure names the run
that produced it (records in `runs/`).

| Level | State |
|---|---|
| `wob_slice` | routed, extracted, GDS and views written; **SIGNOFF PASS** (slice-signoff-3, on the bench and RTL of issue 5) |
| `wob` | routed with 508 router markers after an ECO stage; GDS written; flat timing met in every mode; clock skew missed (132.8 ps at SS); whole sign-off run SIGNOFF FAIL: slack (+11.6 / +9.1 ps), clocks, power, bench, coverage, mutants, placement, grid, macros and the rest pass; lvs, routing, electrical, IR drop and DRC fail on rows of `signoff/pending`; equiv, rtl, gatesim, parasitics and record pass every item of their own but fail on rows of that list that the run had closed, and crossings failed on a configuration entry since corrected (wob-signoff-2) |

The RTL is frozen at commit a19ca95. After it an RTL change needs a reason
from a report, a review or a failing test. The top's RTL changed since, for
the review cases of issue 5 and the failing gate-level run of
wob-signoff-1 (commit 7b9235d), and for the global route's overflow that
the first fence caused (commit e22eeb5); the slice's RTL has not changed.

## Targets and results

Every target of the specification is listed below against the figure
measured on the design. SS is the slow corner in the `func` mode with the
long-life derates (1.113 late on cells, 1.166 on the register files) and
35 ps of setup uncertainty. Figures that rest on the register files'
typical-only views are estimates, and the top's extracted figures keep the
faults of its route.

| Target | Limit | `wob_slice` | `wob` | Source |
|---|---|---|---|---|
| Core clock at SS (setup slack) | 1.176 ns, slack >= 0 | +51.0 ps, every mode and corner | +11.6 ps at sign-off, every mode and corner; +4.1 ps flat | slice-signoff-3; wob-signoff-2, wob-checks-2 |
| Hold, with and without aging | slack >= 0 | +8.5 ps | +9.1 ps at sign-off; +7.1 ps flat | slice-signoff-3; wob-signoff-2, wob-checks-2 |
| Write rate in and out | 54.4 GB/s | 54.42 / 54.42 GB/s (one stream: 54.42; every write a miss: 54.42) | same bench | sign-off bench, `test=workload`, `test=one_stream`, `test=scattered_misses` |
| Response-to-fabric latency | at most 10 cycles | 9 cycles | same bench | sign-off bench, `test=latency` |
| Clock insertion from the port | at most 600 ps | 233.4 ps (slice tree alone) | 518.1 ps to every sink of both levels | slice-signoff-3; wob-checks-2 |
| Clock skew | at most 100 ps | 25.2 ps | missed: 132.8 ps flat at SS (73.1 ps without seven sinks of one leaf) | slice-signoff-3; wob-checks-2 |
| Non-leaf clock wire on M1-M4 | at most 10% | 2.4% | 0.9% | slice-signoff-3; wob-checks-2 |
| Maximum transition, data / clock | 80 / 40 ps | met (sign-off electrical) | missed: 1,055 pins over 80 ps at SS, worst 566 ps | slice-signoff-3; wob-signoff-2 |
| SLVT share of cells | at most 28% | 7.7% | 14.3% | slice-signoff-3; wob-checks-2 |
| Static IR drop | slice 1.0%, top 1.5% | 0.59% | missed: 2.49% (VDD) at slice 0, 2.43% (VSS) at a last-page register file | slice-signoff-3; wob-signoff-2 |
| Outline | rectangle, 1.2:1 | 58.75 x 221.40 um | 293.06 x 245.16 um (1.195:1) | wob-checks-2 |
| Slice start utilization | 53% | 53% at floorplan | - | slice-sizing |
| Channel width | at most 12 um | - | 11.52 to 11.97 um | wob-checks-2 |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6, no router marker | M2-M7, 508 router markers | slice-route-1; wob-route-2 |
| Cells (synthesis) | 26,000 a slice, 16,000 top | 27,632 | 41,680 | slice-signoff-3; wob-signoff-2 |
| Register-file macros | 44 | 10 | 4 (+40 in the slices) | slice-sizing |
| Mutants caught (all / control) | 85% / 70% | 96.7% / 100% | 96.7% / 90% | slice-signoff-3; wob-signoff-2 |
| Coverage, lines / branches | 90% / 90% | 100% / 98.8% | 100% / 99.3% | slice-signoff-3; wob-signoff-2 |

Known misses and weaknesses, beyond the table:

- The top's route leaves 508 router markers after its ECO stage: 391
  within 1.5 um of the slices' edges, M6 and M4 spacing and shorts beside
  the bus pins, 53 in the slice 2 to 3 channel, where the slot manager
  settled, and 38 in the north and south channels (wob-route-2). Its
  global route after repair overflows by 1,855 gcells, and the route stage
  starts the router at up to 4,000. The router also names 34 slice pins
  that no wire enters by half its width.
- The flat clock skew of the top is 132.8 ps at SS against 100 ps: seven
  owner-tag flops of one slot hang on a leaf buffer that stands 20 to 28 um
  away; the other 38,087 sinks lie within 73.1 ps (wob-checks-2).
- The top routes over the slices, between the slices' own wires on M4 to
  M6 (design review, section 3). The slices were signed off alone, and
  only the project's context check times them under the top's wires: all
  four slices keep their timing there (wob-checks-2).
- The sign-off command samples the die for DRC, so a spacing fault between
  the levels can go unseen (design review, R17).
- The top's own logic synthesizes to 41,688 cells against the
  specification's estimate of 16,000 (the plan expected 21,000), inside the
  sign-off size bar of 48,000. Hold repair adds about 12,200 buffers and
  delay cells (4,674 at the clock stage, 6,721 on the global route, 661 in
  the ECO stage), most of them on the root-port inputs, whose registers stand
  behind the ingress clock gate, about 57 ps after the mean clock arrival
  at the fast corner.
- The top's static IR drop is judged with the supply fed over every M9
  strap, as the sign-off command does without bump positions.
- Each of the sixteen counterexamples of the protocol models is a directed
  case of the bench (`test=protocol`, `test=case`); cases 13 and 14 check
  only their outcome at the ports. The translation fence is checked by the
  bench at the ports only, and a fenced slot that faults is not counted by
  the bench (design review, section 4).
- Three mutants survive. At the top: a slot's new-slot clear that sets
  instead of clearing (the bit is never read before the slot's wakeup sets
  it), and the ready reset synchronizer's first stage stuck at 1 (`rp_ready`
  cannot show it, and the specification lets the synchronizers release a
  cycle apart). In the slice: a lost reset of `slot_fault`, which differs
  for one cycle inside a core reset, where no port or enabled assertion
  sees it. A fourth, the page table's owner check over every row (number
  103 of wob-signoff-2), got the bench case `owner_streams`, which fails
  against a copy of that mutant, as do the protocol, resets and sweep runs;
  the sign-off command ran only `test=registers` against it and still lists
  it as a survivor.
- `make signoff` has not run end to end from a clean checkout. Every one
  of its steps ran from an empty build folder in this state (wob-route-2,
  wob-checks-2, slice-signoff-3, wob-signoff-2), each on its own.

## Issues

| Issue | State | What is open |
|---|---|---|
| Trial netlist: specification, models, RTL, testbench, constraints, both levels placed | resolved here | the top places at +52.1 ps (wob-place-5) against the -59 ps asked |
| First full pass: scan, clock trees, routing, GDS and full sign-off | open | the top's route has 508 router markers and its sign-off fails on the route (lvs, routing, electrical, DRC) and its IR drop (wob-signoff-2); the flat clock skew misses (wob-checks-2); `make signoff` has not run end to end |
| Cases from a second review of the plan | resolved here | cases 1, 2 and 5 fixed, 3 and 4 already handled (design review, section 4) |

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
| `make wob-finish` | the top from RTL to routed layout, GDS, netlist and SPEF, on the slice's views (stages `wob-place`, `wob-clock`, `wob-route` and the ECO stage `wob-eco` on the way) |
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
- The open sign-off items stand in `signoff/pending`, one row each with its figure (five rows of the top's sign-off and one of the project's own clock check).
