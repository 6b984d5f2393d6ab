# Godetia-WOB

Godetia-WOB is the translated-write ordering buffer of one x16 root port of a
server root complex. It takes posted 64-byte writes from the root port's
transaction layer, looks up or requests each write's page translation from
the IOMMU, holds the writes in four identical slices until their
translations return, and sends them to the coherent fabric in stream order,
at one write per cycle in and out (54.4 GB/s at 850 MHz). It is built on
ASAP7 for a ten-year, continuous-duty grade: a top level `wob` over four
hardened slices `wob_slice`, 44 register-file macros.

![Routed slice](runs/slice-route.png)

The picture shows the routed slice `wob_slice` (58.75 x 221.40 um): two
columns of five register files with their pin edges facing the logic
between them.

## Status

The block is not signed off. The slice `wob_slice` signs off (SIGNOFF PASS
from the sign-off command, every check that applies). The top level `wob`
is placed but misses timing and overflows at global route, so it has no
routed layout, GDS or sign-off run yet. The figures below come from commit a19ca95 unless a row says
otherwise; each names the run that produced it (records in `runs/`).

| Level | State |
|---|---|
| `wob_slice` | routed, extracted, GDS and views written; **SIGNOFF PASS** (slice-signoff-1) |
| `wob` | placed with scan; setup -62.0 ps after placement with 2 failing registers, +17.8 ps setup and +4.7 ps hold after the clock tree and repair on estimated wires, 233,052 tracks of global-route overflow (wob-place-4); not detail-routed |


## Targets and results

Every target of the specification is listed below against the figure
measured on the design. SS is the slow corner in the `func` mode with the
long-life derates (1.113 late on cells, 1.166 on the register files) and
35 ps of setup uncertainty. Figures that rest on the register files'
typical-only views are estimates.

| Target | Limit | `wob_slice` | `wob` | Source |
|---|---|---|---|---|
| Core clock at SS (setup slack) | 1.176 ns, slack >= 0 | +51.0 ps, every mode and corner | -62.0 ps after placement, +17.8 ps after the clock tree (estimated wires) | slice-signoff-1; wob-place-4 |
| Hold, with and without aging | slack >= 0 | +8.5 ps | +4.7 ps after the clock tree (estimated wires, aged only) | slice-signoff-1; wob-place-4 |
| Write rate in and out | 54.4 GB/s | 54.42 / 54.42 GB/s (one stream: 54.42) | same bench | sign-off bench, `test=workload`, `test=one_stream` |
| Response-to-fabric latency | at most 10 cycles | 9 cycles | same bench | sign-off bench, `test=latency` |
| Clock insertion from the port | at most 600 ps | 196 ps (slice tree alone) | not built on the current placement | slice-signoff-1 |
| Clock skew | at most 100 ps | 23.1 ps | not built | slice-signoff-1 |
| Non-leaf clock wire on M1-M4 | at most 10% | 2.4% | not built | slice-eco-2 |
| Maximum transition, data / clock | 80 / 40 ps | met (sign-off electrical) | not routed | slice-signoff-1 |
| SLVT share of cells | at most 28% | 7.7% | 13.7% after the clock tree | slice-eco-2; wob-place-4 |
| Static IR drop | slice 1.0%, top 1.5% | 0.59% | not routed | slice-signoff-1 |
| Outline | rectangle, 1.2:1 | 58.75 x 221.40 um | 293.06 x 245.16 um (1.195:1) | wob-place-2 |
| Slice start utilization | 53% | 53% at floorplan | - | slice-sizing |
| Channel width | at most 12 um | - | 11.52 to 11.97 um | wob-place-2 |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6, no router marker | not routed | slice-route-1 |
| Cells (synthesis) | 26,000 a slice, 16,000 top | 27,622 | 40,015 | slice-signoff-1; wob-place-4 |
| Register-file macros | 44 | 10 | 4 (+40 in the slices) | slice-sizing |
| Mutants caught (all / control) | 85% / 70% | 96.7% / 100% | 93% / 90% | slice-signoff-1; wob-place-4 |
| Coverage, lines / branches | 90% / 90% | 100% / 98.8% | 100% / 99.3% | slice-signoff-1; wob-place-4 |


Known misses and weaknesses, beyond the table:

- The top's own logic synthesizes to 40,015 cells against the
  specification's estimate of 16,000 (the plan expected 21,000), inside the
  sign-off size bar of 48,000 but far over the estimate; its 12,987
  registers do not fit the slot manager's home channel, which is why the
  top's placement spreads and its global route overflows (wob-clock-1,
  wob-place-3, wob-place-4).
- The top's scan chains, clock tree, flat timing across the hierarchy,
  clock insertion through the slices, IR drop and sign-off have not run on
  a routed top.
- Each of the sixteen counterexamples of the protocol models is a directed
  case of the bench (`test=protocol`, `test=case`); cases 13 and 14 check
  only their outcome at the ports.
- Mutants pass their bars at both levels, but survivors remain and still
  need better tests: at the top, a slot's new-slot clear that sets instead
  of clearing (read only behind a not-ready miss of the same stream), the
  slot manager's tick stuck in bit 9 (shows only when the tick wraps after
  65,536 cycles, longer than the bench's time budget), and a forced row
  select of the owner-tag compare that no run tells apart; in the slice, a
  lost reset of `slot_fault`, which differs only while the slice is in
  reset.

## Issues

| Issue | State | What is open |
|---|---|---|
| Trial netlist: specification, models, RTL, testbench, constraints, both levels placed | open | the top's placed WNS is -62.0 ps against the -59 ps asked (it meets setup after its clock tree); everything else it asks has landed |
| First full pass: scan, clock trees, routing, GDS and full sign-off | open | the slice is routed and signs off, with its scan-shift, clock and threshold checks; the top has scan and clock stages but no routed layout, GDS, flat timing or sign-off run; `make signoff` and the RTL freeze are not there yet |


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
| `make wob-place` (and later stages) | the top level's flow |
| `make model` | the protocol models (outside CI) |
| `signoff run signoff/NAME.toml` | the whole sign-off of one level |

## Documents

The documents are in `doc/`, the run records in `runs/` and the tool notes
in `tools/`. They are listed below by title.

- Godetia-WOB specification: the plan, floorplan, clocking and budgets
- Godetia-WOB interface specification: ports, registers, ordering outcomes and the timing contract between top and slices
- Godetia-WOB design review: findings R1 to R11 and what covers each
- Godetia-WOB protocol models: the Murphi models and their results
- Godetia-WOB integration notes: duties of the neighbours and the hand-off views
- Run table: every layout and sign-off run with its record
- Godetia-WOB flow tools: the tools' versions and the step each runs
- The open sign-off items stand in `signoff/pending`, one row each with its figure (none at present).
