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

The picture shows the routed top `wob` (293.06 x 245.16 um) of trial K of
wob-route-4: the four slices in a row, the register files in the slice 0
to 1 and east channels, and the top's own wires (M6 horizontal, M7
vertical), which run over the slices between the slices' own wires. The
routed slice alone is in `runs/slice-route.png`.


## Status

The block is not signed off. The figures below come from the layout of
trial K of wob-route-4, built from the flow files of commit fc19d89, and
from the sign-off runs on it. A clean checkout of commit 5b77d08 (trial J's
flow), built in an empty folder with `make finish views wob-finish`, gave
both levels' final DEF and netlists byte for byte as the trial's worktree
did, so the flow repeats exactly. `make signoff` itself was last run end to
end from a clean checkout of commit 2eb040f (wob-signoff-3); in this round
the slice's and the top's sign-off runs were started by hand in the
trial's build folder, the slice's first, as `make signoff` orders them.

| Step | Result | Record |
|---|---|---|
| slice layout | unchanged since slice-signoff-3 (same final DEF) | slice-signoff-5 |
| slice sign-off | **SIGNOFF PASS** | slice-signoff-5 |
| top layout | routed with no router marker after its ECO stage; setup +4.9 ps, hold +9.9 ps in the flow's final report | wob-route-4 |
| top own checks | flat timing, insertion, floorplan, scan shift, four-state, threshold share and context timing pass; **flat clock skew 103.5 ps against 100 ps** | wob-checks-5 |
| top sign-off | **SIGNOFF FAIL**: 26 checks pass (slack, clocks, LVS, IR 1.487%, power, levels, bench, coverage, mutants, gatesim, equiv and the rest); failed: routing; open: DRC, electrical | wob-signoff-5 |

The top's routing check fails on 1,071 end-of-line keep-outs that its
abstract draws against itself: each slice pin's port follows the pin's own
metal to the inner edge of the abstract's exact band, where the grown
obstruction of the same wire begins. DRC (129 V4 and V5 cut spacings at the
slices' edges, where the abstract shows no vias) and slew (408 pins over
80 ps at SS) stay open on rows of `signoff/pending`.

CI (`.ci/run`, which calls `make ci`) passed from a clean clone of commit
fc19d89: 5 passed, 0 failed. The later commits change the abstract script,
its test and documents; CI has not run on them, and the changed test was
run alone (`pytest tests/flow/test_slice_abstract.py`: 2 passed).

Commit bd69795, made after these runs, changes the slices' abstract for
the two layout findings: its grown obstructions keep 0.04 um from each
pin port's end (the end-of-line keep-out is 0.031 um), and V4 and V5 are
closed over the exact band. It is not in the layout of record: the flow
of main's head builds trial L's layout, not trial K's. Its trial
(trial L of wob-route-4) routed with no marker after the ECO stage, met
setup by +16.5 ps in the flow and +9.2 ps flat, with a flat skew of
79.0 ps; a part of the sign-off command on it passed LVS and DRC, and its
routing check still read 1,047 end-of-line keep-outs at the ports' ends,
so the 0.04 um clearance is too small.

Trial J of the same round, whose abstract left a pin's own metal open next
to the pin, passed every own check (wob-checks-4) but its sign-off found
three LVS shorts there (wob-signoff-4); trial K's abstract makes that metal
part of the pin's port.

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
| Core clock at SS (setup slack) | 1.176 ns, slack >= 0 | +51.0 ps, every mode and corner | +15.0 ps at sign-off, every mode and corner; +4.9 ps flat (func) | slice-signoff-5; wob-signoff-5, wob-checks-5 |
| Hold, with and without aging | slack >= 0 | +8.5 ps | +9.7 ps at sign-off; +4.9 ps flat | slice-signoff-5; wob-signoff-5, wob-checks-5 |
| Write rate in and out | 54.4 GB/s | 54.42 / 54.42 GB/s (one stream: 54.42; every write a miss: 54.42) | same bench | sign-off bench, `test=workload`, `test=one_stream`, `test=scattered_misses` |
| Response-to-fabric latency | at most 10 cycles | 9 cycles | same bench | sign-off bench, `test=latency` |
| Clock insertion from the port | at most 600 ps | 233.4 ps (slice tree alone) | 471.6 ps to every sink of both levels | slice-signoff-3; wob-checks-5 |
| Clock skew | at most 100 ps | 25.2 ps | **missed: 103.5 ps flat at SS** (the sign-off's clock check, by the slices' views: 71.7 ps) | slice-signoff-3; wob-checks-5, wob-signoff-5 |
| Non-leaf clock wire on M1-M4 | at most 10% | 2.4% | 0.9% | slice-signoff-3; wob-checks-5 |
| Maximum transition, data / clock | 80 / 40 ps | met (sign-off electrical) | data **missed: 408 pins over 80 ps at SS**, worst 206 ps (the scan enable tree passes); clock 26.8 ps at TT | slice-signoff-5; wob-signoff-5 |
| SLVT share of cells | at most 28% | 7.7% | 15.2% | slice-signoff-3; wob-checks-5 |
| Static IR drop | slice 1.0%, top 1.5% | 0.59% | 1.487% (VDD) at slice 2, VSS 1.456% | slice-signoff-5; wob-signoff-5 |
| Outline | rectangle, 1.2:1 | 58.75 x 221.40 um | 293.06 x 245.16 um (1.195:1) | wob-checks-5 |
| Slice start utilization | 53% | 53% at floorplan | - | slice-sizing |
| Channel width | at most 12 um | - | 11.52 to 11.97 um | wob-checks-5 |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6, no router marker | M2-M7, no router marker | slice-route-1; wob-route-4 |
| Cells (synthesis) | 26,000 a slice, 16,000 top | 27,632 | 41,680 | slice-signoff-5; wob-signoff-5 |
| Register-file macros | 44 | 10 | 4 (+40 in the slices) | slice-sizing |
| Mutants caught (all / control) | 85% / 70% | 96.7% / 100% | 96.7% / 95% | slice-signoff-5; wob-signoff-5 |
| Coverage, lines / branches | 90% / 90% | 100% / 98.8% | 100% / 99.3% | slice-signoff-5; wob-signoff-5 |

Known misses and weaknesses, beyond the table:

- The slices' abstract draws their exact M4 to M6 shapes within 1.5 um of
  their edges, and a pin's own metal there as part of the pin's port
  (wob-route-4). The top's router then leaves no marker, but the sign-off
  routing check reads 1,071 end-of-line keep-outs where such a port ends
  against the grown obstruction of the same wire at the band's inner edge
  (wob-signoff-5), and the DRC deck finds the top's V4 and V5 vias within
  0.2 um of the slices' own vias, which the abstract does not show (129
  markers in the sampled windows). Both need the abstract changed (the
  port's extension ended clear of the obstruction, the slices' vias drawn
  in the band), and with it a new route of the top.
- With the pin's own metal cut back and left open next to each pin instead
  (trial J), the top's router put three other nets on that metal, which
  the sign-off LVS read as shorts (wob-signoff-4); the routing check passed
  there.
- The top's placement and route are sensitive to small changes: in this
  round's eleven trials of the flow, the repaired global route ranged from
  -172.5 to +50.6 ps and the final setup from -290.3 to +16.5 ps, and a change of the
  slices' abstract alone moved the clock stage's slack from +35.4 to
  +2.7 ps (trials J and K, wob-route-4). A change that moves placement needs
  its route judged again.
- The flat clock skew of trial K misses its limit by 3.5 ps (103.5 ps at
  SS, wob-checks-5): slot 56's owner register in the slot manager is the
  latest sink. Trial J had 72.7 ps (wob-checks-4).
- 408 pins exceed the 80 ps slew limit at SS (146 at TT, 73 at FF), worst
  206 ps, on repeaters, hold buffers and clock-gate enables of the slot
  manager and page table (wob-signoff-5). A design-rule repair on the
  extracted route in the ECO stage left 232 router markers and setup
  -290 ps (trial H of wob-route-4), so the route stage repairs with scan
  enable free and the ECO stage does not repair design rules. The scan
  enable tree and every input port pass.
- The flat reset path from `rst_n` into slice 0 meets timing since the top
  bounds the port's paths to the slices' reset pins by one period less
  190 ps, the clock insertion that the slice's view folds into its reset
  pin (specification, section 7.4; 171 ps measured in wob-checks-3).
- The top routes over the slices, between the slices' own wires on M4 to
  M6 (design review, section 3). The slices were signed off alone, and the
  project's context check times them under the top's wires: all four keep
  their timing there (wob-checks-5). It leaves out the top's wires within
  1.5 um of each slice pin, where the pin's own metal is part of the pin.
- The sign-off command samples the die for DRC, so a spacing fault between
  the levels can go unseen (design review, R17).
- The top's own logic synthesizes to 41,680 cells against the
  specification's estimate of 16,000 (the plan expected 21,000), inside the
  sign-off size bar of 48,000. Hold repair adds about 10,000 buffers and
  delay cells (wob-route-3: 3,861 at the clock stage, 5,332 on the global
  route, 783 in the ECO stage), most of them on the root-port inputs, whose registers stand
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
| First full pass: scan, clock trees, routing, GDS and full sign-off | open | the top's sign-off fails (wob-signoff-5) on the routing check's 1,071 end-of-line keep-outs between the slices' abstract's extended pin ports and its own obstructions; DRC (129 cut spacings at the slices' edges) and slew (408 pins at SS) are open; the flat clock skew misses by 3.5 ps (wob-checks-5); `make signoff` was not run end to end on this round's layout (trial J's layout was rebuilt byte for byte from a clean checkout) |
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
- The open sign-off items stand in `signoff/pending`, one row each with its figure (rows of the top's sign-off and one of the project's own flat clock-skew check).
