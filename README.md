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

The picture shows the routed top `wob` (293.06 x 245.16 um) of trial M8 of
wob-route-5: the four slices in a row, the register files in the slice 0
to 1 and east channels, and the top's own wires (M6 horizontal, M7
vertical), which run over the slices between the slices' own wires. The
routed slice alone is in `runs/slice-route.png`.


## Status

The block is not signed off. The figures below come from the layout of
trial M8 of wob-route-5, built from the flow files of commit c2bedd1, and
from the sign-off runs and own checks on it.

`make signoff` rebuilt both levels from a clean checkout of commit c2bedd1
in an empty build folder: the slice's final DEF and netlist and the top's
final DEF came out byte for byte as in the trial's folders, the slice's
sign-off passed beside the top's layout (slice-signoff-7), and the slice's
own checks ran. Its checkout still held the previous pending list and
record file, so the run was stopped as its top sign-off began, and the
top's sign-off and own checks were run again, by the same commands, once
the checkout had moved to commit ce89047, which changes only those two
files (wob-signoff-7, wob-checks-6).

| Step | Result | Record |
|---|---|---|
| slice layout | unchanged since slice-signoff-3 (same final DEF), rebuilt byte for byte | slice-signoff-7 |
| slice own checks | clock insertion 233.4 ps, skew 25.2 ps, SLVT 7.7% pass; **44 pins of clock nets over 40 ps** (worst 55.1 ps) | wob-checks-6 |
| slice sign-off | **SIGNOFF PASS** | slice-signoff-6, slice-signoff-7 |
| top layout | routed with no router marker after its ECO and fix stages; setup +2.3 ps, hold +3.3 ps in the flow's final report | wob-route-5 |
| top own checks | insertion 508.9 ps, flat skew 92.8 ps, M1-M4 share 1.1%, SLVT 12.8%, floorplan, scan shift, four-state and context timing pass; **flat setup -7.6 ps** on one port path; **211 pins of clock nets over 40 ps** | wob-checks-6 |
| top sign-off | **SIGNOFF OPEN** (wob-signoff-6): 27 checks pass, among them slack (+9.8 / +3.5 ps in every mode and corner), clocks, LVS, DRC, IR 1.487%, power 336.1 mW, levels, bench, coverage, mutants, gatesim and equiv; open: routing (11 end-of-line keep-outs, 1,071 before), electrical (76 slew pins at SS, 408 before). `make signoff` from a clean checkout: the same verdict and figures, record check included (wob-signoff-7); it exits 1 on the three failed own checks | wob-signoff-6, wob-signoff-7 |

What changed this round, and what it gained:

- The slices' abstract keeps its grown obstructions 0.06 um from the pin
  ports (the keep-out reaches 0.048 um forward): the routing check's
  end-of-line keep-outs fell from 1,071 to 11.
- The top's ECO stage sizes up clock gates and clock buffers whose nets
  break the clock limit, before its hold repair, and repairs design rules
  on the extracted route with the test ports held as in the functional
  modes: sign-off's slew misses at SS fell from 408 to 76.
- A fix stage after the ECO stage pads each register file input with
  under 3 ps of hold slack on the routed database: the hold path that
  sign-off read at -0.15 ps on trial M4 now passes, and slack passes in
  every mode and corner.
- A project check of the clock nets' 40 ps limit at SS, which the sign-off
  command does not judge (it reads the registers' clock pins at TT against
  60 ps), now runs at both levels and fails on both.

CI (`.ci/run`, which calls `make ci`) passed from a clean clone of commit
0172b27 with an empty HOME in 34 minutes: 5 passed, 0 failed (the flow
tests, 24, include the new clock transition check's). The later commits
change only the pending list, the sign-off record file, run records and
documents.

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
| Core clock at SS (setup slack) | 1.176 ns, slack >= 0 | +51.0 ps, every mode and corner | +9.8 ps at sign-off, every mode and corner; **flat (func) missed: -7.6 ps** on the path from `u_merge/fab_be[31]` to its port | slice-signoff-7; wob-signoff-6, wob-checks-6 |
| Hold, with and without aging | slack >= 0 | +8.5 ps | +3.5 ps at sign-off; +7.0 ps flat | slice-signoff-7; wob-signoff-6, wob-checks-6 |
| Write rate in and out | 54.4 GB/s | 54.42 / 54.42 GB/s (one stream: 54.42; every write a miss: 54.42) | same bench | sign-off bench, `test=workload`, `test=one_stream`, `test=scattered_misses` |
| Response-to-fabric latency | at most 10 cycles | 9 cycles | same bench | sign-off bench, `test=latency` |
| Clock insertion from the port | at most 600 ps | 233.4 ps (slice tree alone) | 508.9 ps to every sink of both levels | wob-checks-6 |
| Clock skew | at most 100 ps | 25.2 ps | 92.8 ps flat at SS, 80.1 ps at FF | wob-checks-6 |
| Non-leaf clock wire on M1-M4 | at most 10% | 2.4% | 1.1% | wob-checks-6 |
| Maximum transition, data / clock | 80 / 40 ps | data met (sign-off electrical); **clock missed: 44 pins over 40 ps at SS**, worst 55.1 ps | data **missed: 76 pins over 80 ps at SS**, worst 272.5 ps; clock **missed: 211 pins over 40 ps at SS** flat (176 of them in the slices), worst 100.9 ps | slice-signoff-7, wob-checks-6; wob-signoff-6, wob-checks-6 |
| SLVT share of cells | at most 28% | 7.7% | 12.8% | wob-checks-6 |
| Static IR drop | slice 1.0%, top 1.5% | 0.59% | 1.487% (VDD) at slice 2, VSS 1.456% | slice-signoff-7; wob-signoff-6 |
| Outline | rectangle, 1.2:1 | 58.75 x 221.40 um | 293.06 x 245.16 um (1.195:1) | wob-checks-6 |
| Slice start utilization | 53% | 53% at floorplan | - | slice-sizing |
| Channel width | at most 12 um | - | 11.52 to 11.97 um | wob-checks-6 |
| Signal layers | slice M1-M6, top M1-M7 | M2-M6, no router marker | M2-M7, no router marker | slice-route-1; wob-route-5 |
| Cells (synthesis) | 26,000 a slice, 16,000 top | 27,632 | 41,680 | slice-signoff-7; wob-signoff-6 |
| Register-file macros | 44 | 10 | 4 (+40 in the slices) | slice-sizing |
| Mutants caught (all / control) | 85% / 70% | 96.7% / 100% | 96.7% / 95% | slice-signoff-7; wob-signoff-6 |
| Coverage, lines / branches | 90% / 90% | 100% / 98.8% | 100% / 99.3% | slice-signoff-7; wob-signoff-6 |

Known misses and weaknesses, beyond the table:

- The sign-off routing check reads 11 end-of-line keep-outs between the
  top's wires at slice pins and the slices' abstract (1,071 in
  wob-signoff-5). Eight lie where a pin's port ends at the inner edge of
  the abstract's exact band and another piece of slice metal lies 0.032 um
  beside that end, inside the keep-out's side reach, while in the slice
  itself the pin's wire runs on; three lie at the M4 pin
  `hdr_out_pasid[13]` of slices 0 to 2, where the port ends beside a
  neighbouring slice wire 0.024 um away (wob-signoff-6). A port over the whole of each
  pin's own wire would leave no such end; it needs a new route of the top.
- 76 pins exceed the 80 ps slew limit at SS (22 at TT, 8 at FF), worst
  272.5 ps (wob-signoff-6; 408 in wob-signoff-5): repeaters on nets that
  the router took round crowded gcells (up to 14 times their
  half-perimeter), chains of hold buffers on the IOMMU port's inputs, and
  two cells whose drivers legalization left far from their pins: the
  clock buffer of the merge's lower register file and the fix stage's
  delay cell at that file's `raddr_in[2]`. A second design repair after a
  second extraction left 128 pins over the limit in the flow's own report
  (trial M5 of wob-route-5) and was dropped.
- Pins of clock nets exceed the specification's 40 ps at SS: 44 in each
  slice (the register files' clock buffers, 55.1 ps) and 35 on the top,
  worst 100.9 ps at the clock pins of the merge's lower register file,
  whose clock buffer stands 30 um away, since the rows between the east
  register files and slice 3 have no free site for it (wob-checks-6). The
  sign-off command reads only the registers' clock pins at TT (60 ps) and
  passes. Sizing the slice's clock buffers in its ECO stage brought the
  slice to 8 pins (41.2 ps) in trial S, but the top built on that slice
  (trial N) overflowed its global route in 5,159 gcells, so the change was
  not adopted.
- Flat setup misses by 7.6 ps at SS (`func`) on one path, from
  `u_merge/fab_be[31]` to its port: the register stands 44 um from its
  pin, beyond the east register files, and the ECO's design repair drove
  the wire through ten repeaters round them. The flow reads the path met
  (+2.3 ps) and the sign-off command, which reads the slices by their
  views, at +88.2 ps; the flat run's port budget counts from the mean clock
  arrival over both levels' registers (wob-checks-6).
- The top's placement and route are sensitive to small changes: the top
  built on trial S's slice overflowed in 5,159 gcells where trial M's
  route overflowed in 528, and in wob-route-4's trials the repaired global
  route ranged from -172.5 to +50.6 ps. The ECO stage's repairs move too:
  three variants of it on one route ended the same port path at +2.3,
  -7.8 and -25.2 ps (trials M4 to M7 of wob-route-5). A change that moves
  placement or the ECO needs its layout judged again.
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
  their timing there (wob-checks-6). It leaves out the top's wires within
  1.5 um of each slice pin, where the pin's own metal is part of the pin.
- The sign-off command samples the die for DRC, so a spacing fault between
  the levels can go unseen (design review, R17).
- The top's own logic synthesizes to 41,680 cells against the
  specification's estimate of 16,000 (the plan expected 21,000), inside the
  sign-off size bar of 48,000. Hold repair adds about 10,000 buffers and
  delay cells (wob-route-3: 3,861 at the clock stage, 5,332 on the global
  route, 783 in the ECO stage; 1,431 in the ECO stage of wob-route-5's
  trial M8), most of them on the root-port inputs, whose registers stand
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
| First full pass: scan, clock trees, routing, GDS and full sign-off | open | the top's sign-off is open (wob-signoff-6, wob-signoff-7) on the routing check's 11 end-of-line keep-outs at slice pins and on 76 slew pins at SS; the project's own checks miss the clock nets' 40 ps limit at both levels (44 pins in each slice, 35 on the top) and flat setup by 7.6 ps on one port path (wob-checks-6); `make signoff` ran end to end from a clean checkout, its top sign-off restarted once the checkout held this round's pending list |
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
| `make finish level-checks` | the slice from RTL to routed layout, GDS, netlist, SPEF and views, with its clock, threshold-voltage and clock transition checks |
| `make wob-finish` | the top from RTL to routed layout, GDS, netlist and SPEF, on the slice's views (stages `wob-place`, `wob-clock`, `wob-route`, the ECO stage `wob-eco` and the fix stage `wob-fix` on the way) |
| `make wob-flat wob-level-checks wob-floorplan-check` | the top's flat timing through the slices in every mode and corner, its clock, threshold-voltage and flat clock transition checks, and its floorplan check |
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
- The open sign-off items stand in `signoff/pending`, one row each with its figure (rows of the top's sign-off, and of the project's own flat setup and clock transition checks at both levels).
