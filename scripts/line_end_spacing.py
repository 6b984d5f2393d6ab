# ----------------------------------------------------------------------
# line_end_spacing.py  Line-end spacing over a whole layout
# ----------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# Tip-to-tip spacing of the kit's gridded layers, between the short edges
# that face each other along the layer's routing direction. Drawing and pin
# shapes are one metal, so both are read.
RULES = [
    ("M4.S.2", "M4", 40, 40, "vertical"),
    ("M5.S.2", "M5", 50, 40, "horizontal"),
    ("M6.S.2", "M6", 60, 40, "vertical"),
    ("M7.S.2", "M7", 70, 40, "horizontal"),
]
DATATYPES = (0, 251)


def fail(message):
    print(f"LINE-END FAIL {message}")
    sys.exit(2)


def metal(layout, cell, number):
    region = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(cell.begin_shapes_rec(index))
    region.merge()
    return region


def facing(pair, direction):
    edge = pair.first
    if direction == "vertical":
        return edge.p1.x == edge.p2.x
    return edge.p1.y == edge.p2.y


def gap(pair):
    first, second = pair.first, pair.second
    if first.p1.x == first.p2.x:
        return abs(first.p1.x - second.p1.x)
    return abs(first.p1.y - second.p1.y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--name", default="layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rules", nargs="*", help="rule names, default all")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} unreadable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    nm = 0.001 / layout.dbu

    rules = [rule for rule in RULES if not args.rules or rule[0] in args.rules]
    if args.rules and len(rules) != len(args.rules):
        fail(f"unknown rule among {' '.join(args.rules)}")

    markers = []
    lines = []
    for name, layer, number, spacing, direction in rules:
        region = metal(layout, top, number)
        if region.is_empty():
            fail(f"{args.name}: no {layer} shapes in {args.gds}")
        pairs = region.space_check(int(round(spacing * nm)), False, db.Metrics.Projection)
        found = [pair for pair in pairs.each() if facing(pair, direction)]
        least = min((gap(pair) / nm for pair in found), default=None)
        lines.append(f"LINE-END {args.name} {name} {spacing} nm: {len(region)} shapes, {len(found)} markers"
                     + (f", least gap {least:.0f} nm" if found else ""))
        for pair in found:
            box = pair.bbox()
            markers.append(f"{name} {gap(pair) / nm:.0f} nm at ({box.center().x * layout.dbu:.3f}, "
                           f"{box.center().y * layout.dbu:.3f}) um")

    with open(args.report, "w") as report:
        report.write("\n".join(lines + markers) + "\n")
    print("\n".join(lines))
    for marker in markers[:20]:
        print(f"  {marker}")
    if len(markers) > 20:
        print(f"  and {len(markers) - 20} more in {args.report}")
    if markers:
        print(f"LINE-END FAIL {args.name}: {len(markers)} markers")
        sys.exit(1)
    print(f"LINE-END PASS {args.name}")


if __name__ == "__main__":
    main()
