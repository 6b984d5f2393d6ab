# ----------------------------------------------------------------------
# scan_shift.py  Shift a pattern through every scan chain
# ----------------------------------------------------------------------

"""Shift a random pattern through every scan chain of a netlist.

Each bit must leave its chain exactly as many cycles after it entered as
the chain has flip-flops, inverted once for each of them, because the
kit's scan flip-flops have QN only.
"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_cells  # noqa: E402

MARGIN = 128

# ======================================================================
# Chain lengths
# ======================================================================

def report_lengths(path):
    """Chain lengths from the SCAN line of a stitching stage's log."""
    if not os.path.exists(path):
        raise SystemExit(f"no scan report {path}")
    with open(path) as stream:
        for line in stream:
            match = re.match(r"SCAN\b.*?(\d+(?:, \d+)+)", line)
            if match:
                return [int(value) for value in match.group(1).split(", ")]
    raise SystemExit(f"{path} has no SCAN line with chain lengths")


def instance_count(netlist, module):
    with open(netlist) as stream:
        return len(re.findall(rf"^\s*{module}\s+\S+\s*\(", stream.read(), re.M))


def chain_lengths(report, through, count):
    """Each chain of a partition runs through all its instances in turn."""
    lengths = report_lengths(report)
    if through:
        inner = report_lengths(through)
        if count == 0:
            raise SystemExit("the netlist holds no instance of the partition")
        if len(inner) > len(lengths):
            raise SystemExit(f"{len(inner)} partition chains, but only {len(lengths)} chains")
        for chain, length in enumerate(inner):
            lengths[chain] += count * length
    return lengths


# ======================================================================
# Damaged netlists
# ======================================================================

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def damage(netlist, out, kind, seed):
    """A copy of a netlist with one scan connection cut or two swapped."""
    with open(netlist) as stream:
        text = stream.read()
    inputs = list(SCAN_INPUT.finditer(text))
    if len(inputs) < 2:
        raise SystemExit(f"{netlist} has no scan inputs to damage")
    draw = random.Random(seed)
    first, second = draw.sample(inputs, 2)
    if kind == "cut":
        edits = [(first, "1'b0")]
    else:
        edits = [(first, second.group(1)), (second, first.group(1))]
    for match, net in sorted(edits, key=lambda edit: -edit[0].start()):
        text = text[:match.start()] + f".SI({net})" + text[match.end():]
    with open(out, "w") as stream:
        stream.write(text)
    names = ", ".join(match.group(1).strip() for match, _ in edits)
    print(f"SCAN damaged copy: {kind} at the scan input fed by {names}")


# ======================================================================
# Simulation
# ======================================================================

def write_patterns(path, chains, cycles, seed):
    draw = random.Random(seed)
    pattern = [[draw.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    with open(path, "w") as stream:
        for bits in pattern:
            stream.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    return pattern


def read_outputs(log, chains, cycles):
    outputs = {}
    ended = False
    with open(log) as stream:
        for line in stream:
            fields = line.split()
            if fields[:2] == ["SHIFT", "END"]:
                ended = True
            elif len(fields) == 3 and fields[0] == "SHIFT" and fields[1].isdigit():
                outputs[int(fields[1])] = fields[2][::-1].lower()
    if not ended or len(outputs) != cycles:
        raise SystemExit(f"the bench printed {len(outputs)} of {cycles} cycles, see {log}")
    for cycle, bits in outputs.items():
        if len(bits) != chains:
            raise SystemExit(f"cycle {cycle} shows {len(bits)} scan outputs, not {chains}")
    return [outputs[cycle] for cycle in range(cycles)]


def arrival(pattern, outputs, chain, start):
    """Delay and inversion at which the chain's output repeats its input."""
    cycles = len(outputs)
    for delay in range(cycles - MARGIN + 1):
        for inversion in (0, 1):
            if all(outputs[cycle][chain] == str(pattern[cycle - delay][chain] ^ inversion)
                   for cycle in range(max(delay, start), cycles)):
                return delay, inversion
    return None, None


def check(pattern, outputs, lengths):
    cycles = len(outputs)
    rows = []
    for chain, length in enumerate(lengths):
        inversion = length % 2
        wrong = sum(outputs[cycle][chain] != str(pattern[cycle - length][chain] ^ inversion)
                    for cycle in range(length, cycles))
        known = next((cycle for cycle in range(cycles) if outputs[cycle][chain] in "01"), None)
        if wrong:
            delay, seen_inversion = arrival(pattern, outputs, chain, cycles - MARGIN)
        else:
            delay, seen_inversion = length, inversion
        rows.append((chain, length, known, delay, seen_inversion, wrong))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--package", nargs="*", default=[])
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--report", required=True, help="log of the stage that stitched the chains")
    parser.add_argument("--through", help="log of the partitions' own stitching")
    parser.add_argument("--through-module", help="the partition whose chains the level's pass through")
    parser.add_argument("--damage", choices=["cut", "swap"], help="test the check on a broken chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulate", required=True)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    count = instance_count(args.netlist[0], args.through_module) if args.through_module else 0
    lengths = chain_lengths(args.report, args.through, count)
    chains = len(lengths)
    cycles = max(lengths) + MARGIN

    netlists = list(args.netlist)
    if args.damage:
        damaged = os.path.join(args.folder, "damaged.v")
        damage(netlists[0], damaged, args.damage, args.seed)
        netlists[0] = damaged

    # Cell models and sources
    macro_names = [os.path.splitext(os.path.basename(model))[0] for model in args.models]
    cells = os.path.join(args.folder, "cells.v")
    scan_shift_cells.write_models(args.lib, netlists, cells, macro_names)
    sources = os.path.join(args.folder, "sources.txt")
    with open(sources, "w") as stream:
        for path in [cells] + args.models + netlists + args.package + [args.bench]:
            stream.write(os.path.abspath(path) + "\n")

    patterns = os.path.join(args.folder, "patterns.txt")
    pattern = write_patterns(patterns, chains, cycles, args.seed)

    bench_top = os.path.splitext(os.path.basename(args.bench))[0]
    command = shlex.split(args.simulate) + [args.folder, bench_top, sources,
                                            f"+patterns={os.path.abspath(patterns)}", f"+cycles={cycles}"]
    if subprocess.run(command).returncode != 0:
        raise SystemExit("SCAN SHIFT FAIL: the simulation did not finish")
    outputs = read_outputs(os.path.join(args.folder, "simulation.log"), chains, cycles)

    # Report
    rows = check(pattern, outputs, lengths)
    lines = [f"{'chain':>5}  {'length':>6}  {'first known':>11}  {'arrival':>7}  {'inverted':>8}  {'wrong':>5}"]
    failed = 0
    for chain, length, known, delay, inversion, wrong in rows:
        failed += bool(wrong)
        lines.append(f"{chain:>5}  {length:>6}  {str(known):>11}  {str(delay):>7}  "
                     f"{str(inversion):>8}  {wrong:>5}  {'FAIL' if wrong else 'ok'}")
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"SCAN SHIFT {verdict} {args.design}: {chains - failed} of {chains} chains "
                 f"shift in exactly their length, {cycles} cycles")
    with open(os.path.join(args.folder, "report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
