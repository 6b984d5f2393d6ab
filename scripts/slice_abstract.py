#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slice_abstract.py  Block the lower layers of a detailed abstract
# ----------------------------------------------------------------------
"""Copies a LEF abstract and closes its lower layers over the whole cell,
so that only the obstructions of the open layers keep their detail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--open", nargs="+", required=True, help="layers that keep their shapes")
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obs = re.search(r"^(\s*)OBS\n(.*?)^\s*END\n", text, re.S | re.M)
    if not size or not obs:
        sys.exit(f"slice_abstract: {args.lef} has no SIZE or no OBS section")
    width, height = size.groups()

    # Obstruction shapes by layer, in their order
    layers = []
    shapes = {}
    layer = None
    for line in obs.group(2).splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            if layer not in shapes:
                layers.append(layer)
                shapes[layer] = []
        elif line.strip():
            if layer is None:
                sys.exit(f"slice_abstract: a shape before any layer in {args.lef}")
            shapes[layer].append(line)
    missing = [name for name in args.open if name not in shapes]
    if missing:
        sys.exit(f"slice_abstract: {args.lef} has no obstructions on {' '.join(missing)}")

    indent = obs.group(1)
    lines = [f"{indent}OBS"]
    for layer in layers:
        lines.append(f"{indent}  LAYER {layer} ;")
        if layer in args.open:
            lines.extend(shapes[layer])
        else:
            lines.append(f"{indent}   RECT  0 0 {width} {height} ;")
    lines.append(f"{indent}END")
    sys.stdout.write(text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():])
    kept = sum(len(shapes[name]) for name in args.open)
    print(f"ABSTRACT {kept} shapes kept on {' '.join(args.open)}, "
          f"{len(layers) - len(args.open)} layers closed", file=sys.stderr)


if __name__ == "__main__":
    main()
