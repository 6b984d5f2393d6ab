#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_table.py  Pin table by edge from a routed DEF
# ----------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES        = ("west", "north", "east", "south")
EDGE_REACH   = 1.0
POINT        = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
RECT         = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+" + POINT + r"\s*" + POINT)
PLACEMENT    = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*" + POINT + r"\s*(\w+)")
DIRECTIONS   = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

# Shape offsets turned by each DEF orientation, as OpenDB reads them
TRANSFORMS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class BadLayout(Exception):
    pass


# ======================================================================
# Reading
# ======================================================================

def read_def(path):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise BadLayout(f"cannot read {path} ({error.strerror})") from error
    text = data.decode("ascii", errors="replace")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+" + POINT + r"\s*" + POINT, text, re.M)
    if not design or not units or not die:
        raise BadLayout(f"{path} lacks DESIGN, UNITS or DIEAREA")
    scale = int(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    start = re.search(r"^\s*PINS\s+(\d+)\s*;", text, re.M)
    if not start:
        raise BadLayout(f"{path} has no PINS section")
    end = re.compile(r"^\s*END\s+PINS\b", re.M).search(text, start.end())
    if not end:
        raise BadLayout(f"{path} has no END PINS")

    pins = [read_pin(statement, scale)
            for statement in re.split(r"^\s*-\s+", text[start.end():end.start()], flags=re.M)[1:]]
    if not pins:
        raise BadLayout(f"{path} lists no pins")
    return {
        "design": design.group(1),
        "die": die_box,
        "pins": pins,
        "digest": hashlib.sha256(data).hexdigest(),
    }


def read_pin(statement, scale):
    name = statement.split()[0]
    header = statement.split("+ PORT")[0]
    use = re.search(r"\+\s*USE\s+(\w+)", header)
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", header)
    placement = PLACEMENT.search(statement)
    if not placement:
        raise BadLayout(f"pin {name} is not placed")
    origin_x, origin_y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
    turn = TRANSFORMS.get(orientation)
    if not turn:
        raise BadLayout(f"pin {name} has an unknown orientation {orientation}")

    shapes = []
    for layer, x1, y1, x2, y2 in RECT.findall(statement):
        ax, ay = turn(int(x1), int(y1))
        bx, by = turn(int(x2), int(y2))
        shapes.append((layer,
                       (min(ax, bx) + origin_x) / scale, (min(ay, by) + origin_y) / scale,
                       (max(ax, bx) + origin_x) / scale, (max(ay, by) + origin_y) / scale))
    if not shapes:
        raise BadLayout(f"pin {name} has no shape")
    return {
        "name": name.replace("\\", ""),
        "use": use.group(1) if use else "SIGNAL",
        "direction": DIRECTIONS.get(direction.group(1) if direction else "", "-"),
        "shapes": shapes,
    }


# ======================================================================
# Signal pins
# ======================================================================

def edge_of(pin, die):
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    reach = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(reach, key=reach.get)
    if reach[edge] > EDGE_REACH:
        raise BadLayout(f"pin {pin['name']} stands {reach[edge]:.3f} um inside the {edge} edge")
    position = y if edge in ("west", "east") else x
    return edge, layer, position


def bus_rows(pins, die):
    buses = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, layer, position = edge_of(pin, die)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        buses[(edge, base)].append((bit, layer, position, pin["direction"]))
    if not buses:
        raise BadLayout("no signal pins")

    rows = []
    for (edge, base), bits in buses.items():
        indices = [bit for bit, *_ in bits if bit is not None]
        name = f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else \
            f"{base}[{indices[0]}]" if indices else base
        layers = defaultdict(int)
        for _, layer, _, _ in bits:
            layers[layer] += 1
        if len(layers) == 1:
            layer_text = next(iter(layers))
        else:
            layer_text = ", ".join(f"{layer} {count}" for layer, count in
                                   sorted(layers.items(), key=lambda item: -item[1]))
        positions = [position for _, _, position, _ in bits]
        directions = sorted({direction for *_, direction in bits})
        rows.append({
            "edge": edge, "name": name, "direction": "/".join(directions), "count": len(bits),
            "layers": layer_text, "low": min(positions), "high": max(positions),
        })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"], row["name"]))
    return rows


# ======================================================================
# Supply pins
# ======================================================================

def metal_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else -1


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        top = max((metal_level(shape[0]) for shape in pin["shapes"]), default=-1)
        straps = [shape for shape in pin["shapes"] if metal_level(shape[0]) == top]
        if top < 0 or not straps:
            raise BadLayout(f"supply pin {pin['name']} has no metal shape")
        vertical = all(y2 - y1 >= x2 - x1 for _, x1, y1, x2, y2 in straps)
        widths = {round((x2 - x1) if vertical else (y2 - y1), 3) for _, x1, y1, x2, y2 in straps}
        centres = sorted(round(((x1 + x2) if vertical else (y1 + y2)) / 2, 3) for _, x1, y1, x2, y2 in straps)
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        rows.append({
            "name": pin["name"], "layer": f"M{top}", "count": len(straps),
            "run": "north-south" if vertical else "east-west",
            "width": "/".join(f"{width:.3f}" for width in sorted(widths)),
            "pitch": "/".join(f"{step:.3f}" for step in sorted(steps)) or "-",
            "low": centres[0], "high": centres[-1],
        })
    return rows


# ======================================================================
# Output
# ======================================================================

def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def render(layout, output_name):
    die = layout["die"]
    signals = bus_rows(layout["pins"], die)
    supplies = supply_rows(layout["pins"])
    banner = "-" * 70
    lines = [
        f".. {banner}",
        f".. {output_name}  Pins of {layout['design']} by edge, generated",
        f".. {banner}",
        f".. Generated by scripts/pin_table.py from the final DEF of {layout['design']}"
        f" (sha256 {layout['digest'][:16]}). Do not edit.",
        "",
        f"The {sum(row['count'] for row in signals)} signal pins of the"
        f" {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um die are listed below by edge and bus.",
        "A position is the pin centre's distance from the die's south-west corner, y on the west",
        "and east edges and x on the north and south edges. A bus whose pins take more than one",
        "layer gives the number of pins on each.",
        "",
        simple_table(
            ("Edge", "Pins", "Dir", "Count", "Layer", "Positions (um)"),
            [(row["edge"], f"``{row['name']}``", row["direction"], row["count"], row["layers"],
              f"{row['low']:.3f} to {row['high']:.3f}" if row["high"] > row["low"] else f"{row['low']:.3f}")
             for row in signals]),
        "",
    ]
    if supplies:
        lines += [
            "The supply pins on their top layer are listed below. A position is the strap centre's",
            "distance from the die's south-west corner across the straps.",
            "",
            simple_table(
                ("Net", "Layer", "Straps", "Run", "Width (um)", "Pitch (um)", "Positions (um)"),
                [(row["name"], row["layer"], row["count"], row["run"], row["width"], row["pitch"],
                  f"{row['low']:.3f} to {row['high']:.3f}") for row in supplies]),
            "",
        ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin table by edge from a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--out", help="RST file to write, else standard output")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
        text = render(layout, Path(args.out).name if args.out else "pins.rst")
    except BadLayout as reason:
        print(f"PIN-TABLE-FAIL: {reason}")
        return 1

    if args.out:
        Path(args.out).write_text(text)
        print(f"PIN-TABLE {layout['design']}: {len(layout['pins'])} pins written to {args.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
