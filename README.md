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

The picture shows the routed top `wob` (293.06 x 245.16 um) of
wob-route-3: the four slices in a row, the register files in the slice 0
to 1 and east channels, and the top's own wires (M6 horizontal, M7
vertical), which run over the slices between the slices' own wires. The
routed slice alone is in `runs/slice-route.png`.

## Status

The block is not signed off. `make signoff` ran end to end from a clean
checkout of commit 2eb040f; its checkout moved to commit fe62d82, which
changes only the top's ECO script, before that stage ran. It rebuilt both
levels to GDS, ran the project's own checks and the sign-off command on
each level. Its summary is below.

```
slice-layout       pass
slice-checks       pass
top-layout         pass
signoff-wob_slice  SIGNOFF PASS
top-floorplan      pass
top-flat-timing    FAIL   (setup -84.1 ps in func at SS, see wob-checks-3)
top-checks         FAIL   (did not run: it waited for the flat timing step)
scan-shift         pass
four-state         pass
signoff-wob        SIGNOFF FAIL  (structure, record; open: routing, ir, drc, lvs, electrical)
```

The flat timing step then changed to run every mode and corner (commit
426473f), and `make wob-flat wob-level-checks` ran on the same layout: the
clock checks pass and the flat setup misses in two runs (wob-checks-3).
Each figure names the run that produced it (records in `runs/`).

| Level | State |
|---|---|
| `wob_slice` | routed, extracted, GDS and views written; **SIGNOFF PASS** in `make signoff` (slice-signoff-4) |
| `wob` | routed with 378 router markers after its ECO stage; GDS written; whole sign-off run SIGNOFF FAIL: slack (+13.5 / +8.8 ps), clocks, power (336.4 mW), bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid, macros, placement and the rest pass; lvs (59 shorts), routing, electrical, IR drop (1.51%) and DRC fail on rows of `signoff/pending`; structure failed on a port name, fixed since, and record on figures that moved, renewed since (wob-signoff-3) |

Three changes to the layout flow were committed after that run and are
not yet in a built layout: the finish stage renames the chain segment that kept the name of
the port `scan_out[0]` (the structure check then passes on the same
layout, run with `--only structure`), the grid's M5 straps are cut back
from the north and south edge pins (three of which lay on VSS straps),
and the clock and route stages repair design rules with scan enable free,
since 5,100 of the slew misses lie on the scan enable tree.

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
| Core clock at SS (setup slack) | 1.176 ns, slack >= 0 | +51.0 ps, every mode and corner | +13.5 ps at sign-off, every mode and corner; **missed flat: -84.1 ps (func), -21.7 ps (func_bol)** on the reset into slice 0 | slice-signoff-4; wob-signoff-3, wob-checks-3 |
| Hold, with and without aging | slack >= 0 | +8.5 ps | +8.8 ps at sign-off; +7.4 ps flat | slice-signoff-4; wob-signoff-3, wob-checks-3 |
| Write rate in and out | 54.4 GB/s | 54.42 / 54.42 GB/s (one stream: 54.42; every write a miss: 54.42) | same bench | sign-off bench, `test=workload`, `test=one_stream`, `test=scattered_misses` |
| Response-to-fabric latency | at most 10 cycles | 9 cycles | same bench | sign-off bench, `test=latency` |
| Clock insertion from the port | at most 600 ps | 233.4 ps (slice tree alone) | 461.4 ps to every sink of both levels | slice-signoff-3; wob-checks-3 |
| Clock skew | at most 100 ps | 25.2 ps | 80.7 ps flat at SS | slice-signoff-3; wob-checks-3 |
| Non-leaf clock wire on M1-M4 | at most 10% | 2.4% | 1.2% | slice-signoff-3; wob-checks-3 |
| Maximum transition, data / clock | 80 / 40 ps | met (sign-off electrical) | missed: 5,715 pins over 80 ps at SS, 5,100 of them on the scan enable tree, worst 333 ps | slice-signoff-4; wob-signoff-3 |
| SLVT share of cells | at most 28% | 7.7% | 13.2% | slice-signoff-3; wob-checks-3 |
| Static IR drop | slice 1.0%, top 1.5% | 0.59% | missed: 1.51% (VDD) at slice 2; VSS within | slice-signoff-4; wob-signoff-3 |
| Outline | rectangle, 1.2:1 | 58.75 x 221.40 um | 293.06 x 245.16 um (1.195:1) | wob-checks-3 |
| Slice start utilization | 53% | 53% at floorplan | - | slice-sizing |
| Channel width | at most 12 um | - | 11.52 to 11.97 um | wob-checks-3 |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6, no router marker | M2-M7, 378 router markers | slice-route-1; wob-route-3 |
| Cells (synthesis) | 26,000 a slice, 16,000 top | 27,632 | 41,680 | slice-signoff-4; wob-signoff-3 |
| Register-file macros | 44 | 10 | 4 (+40 in the slices) | slice-sizing |
| Mutants caught (all / control) | 85% / 70% | 96.7% / 100% | 96.7% / 95% | slice-signoff-4; wob-signoff-3 |
| Coverage, lines / branches | 90% / 90% | 100% / 98.8% | 100% / 99.3% | slice-signoff-4; wob-signoff-3 |

Known misses and weaknesses, beyond the table:

- The top's route leaves 378 router markers after its ECO stage (wob-route-3).
  353 lie within 1.5 um of the slices' edges, where the abstract's merged
  obstructions, grown by two spacings, cover the M4 and M6 bus pins, so a
  top wire that meets a pin off its centre overlaps them; 43 lie in the
  north and south channels and 8 in the slice 2 to 3 channel. The sign-off
  routing check reads 179 violations and its LVS 59 shorts, three of them
  edge pins on M5 ground straps (fixed in the grid script after the run,
  not yet built). An abstract drawn from the slice's exact shapes near its
  edges is the next step; a routing check of this route against such an
  abstract was started and removed before it ended, so it gave no result.
- The top's placement and route are sensitive to small changes: of five
  routes of this round from one netlist, two ended near 400 router markers
  and three above 2,500 (wob-route-3). A change that moves placement needs
  its route judged again.
- Flat timing misses setup by 84.1 ps (func) and 21.7 ps (func_bol) at SS
  on `rst_n` into slice 0's synchronous-reset flops, under the port's
  `set_max_delay -ignore_clock_latency` of one period. The slice's timing
  view folds its clock insertion into the setup time of its reset pin, so
  the flow's timer and the sign-off command see the path about 100 ps better
  (wob-checks-3). A budget on the slices' reset pins is needed.
- The static IR drop misses by 0.01 point (1.51% on VDD at slice 2's
  centre, against 2.49% before the M8 and M9 straps moved to 7.2 um); 7.4 mV
  of it lies on the slice's M6 pins between the top's M7 straps, whose pitch
  the routing over the slices holds.
- 5,715 pins exceed the 80 ps slew limit at SS, 5,100 of them on the scan
  enable tree, which no repair after placement saw while scan enable was
  held constant (changed after the run, not yet built). 50 input ports
  meet logic with no buffer: port buffers at placement took part in routes
  that did not converge, and in the ECO stage they and the slew repair left
  4,239 router markers (wob-route-3, trials A and C).
- The top's sign-off `record` check failed in wob-signoff-3 on the cell
  area and wire length of wob-signoff-2; both were renewed from this layout
  with `signoff run --only placement,routing --record`, and no whole run
  with `--record` was made on it.
- The top routes over the slices, between the slices' own wires on M4 to
  M6 (design review, section 3). The slices were signed off alone, and the
  project's context check times them under the top's wires: all four keep
  their timing there (wob-checks-3).
- The sign-off command samples the die for DRC, so a spacing fault between
  the levels can go unseen (design review, R17).
- The top's own logic synthesizes to 41,680 cells against the
  specification's estimate of 16,000 (the plan expected 21,000), inside the
  sign-off size bar of 48,000. Hold repair adds about 10,000 buffers and
  delay cells (3,861 at the clock stage, 5,332 on the global route, 783 in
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
- Two mutants survive at the top: a slot's new-slot clear that sets
  instead of clearing (the bit is never read before the slot's wakeup sets
  it), and the ready reset synchronizer's first stage stuck at 1 (`rp_ready`
  cannot show it, and the specification lets the synchronizers release a
  cycle apart). In the slice a lost reset of `slot_fault` survives, which
  differs for one cycle inside a core reset, where no port or enabled
  assertion sees it. The page table's owner check of wob-signoff-2 (mutant
  103) is now caught by `owner_streams`, which takes every owner-tag row.
## Issues

| Issue | State | What is open |
|---|---|---|
| Trial netlist: specification, models, RTL, testbench, constraints, both levels placed | resolved here | the top places at +52.1 ps (wob-place-5) against the -59 ps asked |
| First full pass: scan, clock trees, routing, GDS and full sign-off | open | the top's sign-off fails (wob-signoff-3): its route keeps 378 router markers (routing, LVS shorts, DRC), slew misses on the scan enable tree, 50 unbuffered input ports, IR drop 0.01 point over, and the structure check (fixed since, not yet in a whole run); flat timing misses on the reset into slice 0 (wob-checks-3); `make signoff` ran end to end and its summary is above |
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
- Godetia-WOB design review: findings R1 to R23 and what covers each
- Godetia-WOB protocol models: the Murphi models and their results
- Godetia-WOB integration notes: duties of the neighbours and the hand-off views
- Run table: every layout and sign-off run with its record
- Godetia-WOB flow tools: the tools' versions and the step each runs
- The open sign-off items stand in `signoff/pending`, one row each with its figure (rows of the top's sign-off and one of the project's own flat timing check).
