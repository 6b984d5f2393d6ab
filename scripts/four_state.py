# ----------------------------------------------------------------------
# four_state.py  Control outputs known after reset, four-state run
# ----------------------------------------------------------------------

"""Run the four-state reset bench on the top's RTL or netlist.

After both resets have been applied and released, none of the control
outputs may be unknown or floating at any sample, and the bench's traffic
must have reached every port.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_cells  # noqa: E402

OUTPUTS = {
    "core": ["rp_ready", "iommu_req_valid", "iommu_rsp_ready", "fab_valid"],
    "register": ["csr_ack"],
}
TRAFFIC = ["writes_in", "requests", "responses", "fabric", "registers"]


def kit_cells(paths):
    """Kit cells that the RTL instantiates by name."""
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", stream.read(), re.M))
    return names


def read_log(log):
    released = False
    ended = False
    samples = {clock: 0 for clock in OUTPUTS}
    unknown = {}
    traffic = {}
    notes = []
    with open(log) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "RELEASE":
                released = True
            elif fields[0] == "STATE" and released and fields[1] in OUTPUTS:
                clock, time, values = fields[1], fields[2], fields[3:]
                samples[clock] += 1
                for name, value in zip(OUTPUTS[clock], values):
                    if value.lower() not in ("0", "1"):
                        first = unknown.setdefault(name, [time, value, 0])
                        first[2] += 1
            elif fields[0] == "TRAFFIC":
                traffic = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
            elif fields[0] == "FOUR_STATE":
                notes.append(line.strip())
            elif fields[0] == "END":
                ended = True
    if not released or not ended:
        raise SystemExit(f"FOUR STATE FAIL: the bench did not run to its end, see {log}")
    return samples, unknown, traffic, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="the level's design file (JSON)")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists in place of the RTL")
    parser.add_argument("--swap", nargs="*", default=[], metavar="FILE=COPY",
                        help="an RTL file replaced by a copy")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulate", required=True)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    with open(args.design) as stream:
        design = json.load(stream)
    rtl = list(design["files"])
    for swap in args.swap:
        original, copy = swap.split("=", 1)
        if original not in rtl:
            raise SystemExit(f"{original} is not a source of {design['top']}")
        rtl[rtl.index(original)] = copy

    # Sources
    macro_names = [os.path.splitext(os.path.basename(model))[0] for model in args.models]
    cells = os.path.join(args.folder, "cells.v")
    if args.netlist:
        package = [path for path in rtl if path.endswith("_pkg.sv")]
        design_sources = args.netlist + package
        scan_shift_cells.write_models(args.lib, args.netlist, cells, macro_names)
    else:
        design_sources = rtl
        scan_shift_cells.write_models(args.lib, [], cells, macro_names, kit_cells(rtl))
    sources = os.path.join(args.folder, "sources.txt")
    with open(sources, "w") as stream:
        for path in [cells] + args.models + design_sources + [args.bench]:
            stream.write(os.path.abspath(path) + "\n")

    bench_top = os.path.splitext(os.path.basename(args.bench))[0]
    command = shlex.split(args.simulate) + [args.folder, bench_top, sources]
    if subprocess.run(command).returncode != 0:
        raise SystemExit("FOUR STATE FAIL: the simulation did not finish")
    samples, unknown, traffic, notes = read_log(os.path.join(args.folder, "simulation.log"))

    # Report
    lines = [f"{'output':<16}  {'samples':>7}  {'unknown':>7}  first unknown (ps)"]
    for clock, names in OUTPUTS.items():
        for name in names:
            time, value, count = unknown.get(name, ["-", "", 0])
            lines.append(f"{name:<16}  {samples[clock]:>7}  {count:>7}  {time} {value}".rstrip())
    lines.append("traffic: " + ", ".join(f"{name} {traffic.get(name, 0)}" for name in TRAFFIC))
    lines += notes
    idle = [name for name in TRAFFIC if traffic.get(name, 0) == 0]
    failed = bool(unknown) or bool(idle) or bool(notes) or not all(samples.values())
    if idle:
        lines.append(f"no traffic reached: {', '.join(idle)}")
    source = "netlist" if args.netlist else "RTL"
    lines.append(f"FOUR STATE {'FAIL' if failed else 'PASS'} {design['top']} {source}: "
                 f"{len(unknown)} of {sum(map(len, OUTPUTS.values()))} control outputs unknown after reset")
    with open(os.path.join(args.folder, "report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
