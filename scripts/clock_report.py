#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_report.py  Clock insertion, skew and trunk layers of a level
# ----------------------------------------------------------------------

"""Checks a routed level's clock against the specification's clock targets.

Reads the sink arrivals that the finish stage writes (TSV, ps from the
clock port) and the routed DEF, prints one line per figure and exits 1 when
a figure misses its limit or cannot be measured.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"CLOCK-FAIL: {message}")
    sys.exit(1)


# ======================================================================
# Arrivals
# ======================================================================

def read_arrivals(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        fail(f"{path} lists no clock sinks")
    return rows


def insertion_and_skew(rows):
    figures = {}
    for corner in ("slow", "fast"):
        late = [float(row[f"{corner}_late"]) for row in rows]
        early = [float(row[f"{corner}_early"]) for row in rows]
        figures[corner] = {
            "insertion": max(late),
            "earliest": min(early),
            "skew": max(late) - min(late),
        }
    return figures


# ======================================================================
# Clock wires
# ======================================================================

def def_sections(path):
    """Yields (section, statement) for COMPONENTS and NETS, one statement a
    time, joined over lines up to its closing semicolon."""
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+\d+", text)
                if match:
                    section = match.group(1)
                continue
            if text.startswith("END "):
                section = None
                continue
            statement.append(text)
            if text.endswith(";"):
                yield section, " ".join(statement)
                statement = []


def clock_wire_by_layer(path, sink_pattern):
    """Wire length (um) by layer of the clock nets that reach no sink
    (non-leaf nets) and of those that do (leaf nets)."""
    masters = {}
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if not units:
        fail(f"{path} has no UNITS line")

    sink = re.compile(sink_pattern)
    non_leaf = defaultdict(float)
    leaf = defaultdict(float)
    clock_nets = 0
    for section, statement in def_sections(path):
        if section == "COMPONENTS":
            fields = statement.split()
            if len(fields) >= 3 and fields[0] == "-":
                masters[fields[1]] = fields[2]
            continue
        if "+ USE CLOCK" not in statement:
            continue
        clock_nets += 1
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        reaches_sink = any(
            sink.fullmatch(f"{masters.get(inst, '')}/{pin}") for inst, pin in pins if inst != "PIN"
        )
        target = leaf if reaches_sink else non_leaf
        for layer, length in wire_segments(statement):
            target[layer] += length / units
    if not clock_nets:
        fail(f"{path} has no net with USE CLOCK")
    return non_leaf, leaf


def wire_segments(statement):
    """(layer, length in DEF units) of each routed segment of a net."""
    for route in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        match = re.match(r"\s*(\S+)", route)
        if not match:
            continue
        layer = match.group(1)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield layer, abs(x1 - x0) + abs(y1 - y0)


# ======================================================================
# Report
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", required=True, help="sink arrivals (TSV) of the finish stage")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps, slow corner, port to any sink")
    parser.add_argument("--max-skew", type=float, required=True, help="ps, at each corner")
    parser.add_argument("--max-low-share", type=float, required=True, help="percent of non-leaf wire")
    parser.add_argument("--low-layers", default="M1 M2 M3 M4")
    parser.add_argument("--sinks", default=r"(S?DFF\w*|SDFH\w*|DFFH\w*)/CLK|fakeregfile\w*/[rw]clk",
                        help="MASTER/PIN pattern of clock sinks")
    args = parser.parse_args()

    rows = read_arrivals(args.arrivals)
    figures = insertion_and_skew(rows)
    non_leaf, leaf = clock_wire_by_layer(args.def_file, args.sinks)
    total = sum(non_leaf.values())
    if total <= 0:
        fail("the clock tree has no non-leaf wire")
    low = sum(length for layer, length in non_leaf.items() if layer in args.low_layers.split())
    share = 100.0 * low / total

    print(f"{'figure':<32}{'value':>10}  {'limit':>8}")
    checks = [
        ("sinks", len(rows), None),
        ("insertion slow (ps)", figures["slow"]["insertion"], args.max_insertion),
        ("insertion fast (ps)", figures["fast"]["insertion"], None),
        ("skew slow (ps)", figures["slow"]["skew"], args.max_skew),
        ("skew fast (ps)", figures["fast"]["skew"], args.max_skew),
        ("non-leaf wire (um)", total, None),
        ("non-leaf wire on M1-M4 (%)", share, args.max_low_share),
        ("leaf wire (um)", sum(leaf.values()), None),
    ]
    faults = 0
    for name, value, limit in checks:
        verdict = ""
        if limit is not None:
            verdict = "ok" if value <= limit else "MISSED"
            faults += value > limit
        limit_text = "" if limit is None else f"{limit:8.1f}"
        print(f"{name:<32}{value:>10.1f}  {limit_text:>8}  {verdict}")
    print("non-leaf wire by layer (um): " +
          ", ".join(f"{layer} {non_leaf[layer]:.1f}" for layer in sorted(non_leaf)))
    if faults:
        fail(f"{faults} clock figures miss their limits")
    print("CLOCK PASS")


if __name__ == "__main__":
    main()
