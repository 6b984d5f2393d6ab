# ----------------------------------------------------------------------
# context_fixture.py  Synthetic top wiring beside the slice's clock nets
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Direction, track pitch and default width in database units
LAYERS = {"M5": ("vertical", 48, 24), "M6": ("horizontal", 64, 32)}
M7_WIDTH = 32

# Metal of a via on M5 and M6, as a half size around its point. The small
# single vias get their pads, the kit's wide power vias a strap's width.
VIA_PAD = (60, 60)
POWER_VIA_PAD = (64, 150)

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+wob_slice\s+.*\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def statements(path, section):
    """Statements of one DEF section, each as a list of tokens."""
    tokens = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith(section + " "):
                inside = True
                continue
            if line.startswith("END " + section):
                break
            if not inside:
                continue
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                yield tokens
                tokens = []


def shapes(tokens, special):
    """Rectangles of one net on M5 and M6, and its plain segments there."""
    rectangles, segments = [], []
    layer, width, last = None, 0, None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[i + 1]
            i += 2
            last = None
            if special and i < len(tokens) and tokens[i].isdigit():
                width = int(tokens[i])
                i += 1
            elif layer in LAYERS:
                width = LAYERS[layer][2]
            continue
        if token == "(" and layer:
            close = tokens.index(")", i)
            x, y = tokens[i + 1], tokens[i + 2]
            if last:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if layer in LAYERS:
                    half = width // 2
                    rectangles.append((layer, min(last[0], x) - half, min(last[1], y) - half,
                                       max(last[0], x) + half, max(last[1], y) + half))
                    segments.append((layer, last[0], last[1], x, y))
            else:
                x, y = int(x), int(y)
            last = (x, y)
            i = close + 1
            continue
        if token == "RECT" and last:
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[i + 2:i + 6])
            if layer in LAYERS:
                rectangles.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            i += 7
            continue
        if last and re.match(r"(?i)via.*(45|56|4_5|5_6)", token):
            pad_x, pad_y = POWER_VIA_PAD if special else VIA_PAD
            for pad_layer in LAYERS:
                rectangles.append((pad_layer, last[0] - pad_x, last[1] - pad_y, last[0] + pad_x, last[1] + pad_y))
        if token == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("SHAPE", "MASK", "STYLE"):
            i += 3
            continue
        if token in ("+", ";"):
            layer = None
        i += 1
    return rectangles, segments


class Blocked:
    """Metal of the slice on one layer, bucketed by track."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)

    def add(self, x0, y0, x1, y1):
        for key in range(x0 // self.bucket, x1 // self.bucket + 1):
            self.cells[key].append((x0, y0, x1, y1))

    def near(self, x0, x1):
        found = set()
        for key in range(x0 // self.bucket - 1, x1 // self.bucket + 2):
            found.update(self.cells[key])
        return found


def free_pieces(span, blockers, minimum):
    """Parts of an interval that no blocker interval touches."""
    low, high = span
    pieces = []
    for start, end in sorted(blockers):
        if end < low or start > high:
            continue
        if start - 1 - low >= minimum:
            pieces.append((low, start - 1))
        low = max(low, end + 1)
    if high - low >= minimum:
        pieces.append((low, high))
    return pieces


def main():
    parser = argparse.ArgumentParser(description="Synthetic top wiring beside the slice's clock nets")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True, help="a placed top DEF, for the slices' positions")
    parser.add_argument("--sides", choices=("low", "both"), default="low")
    parser.add_argument("--share", type=int, default=1, help="copy every Nth clock segment")
    parser.add_argument("--above", action="store_true", help="add an M7 wire over every M5 clock segment")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    origins = []
    with open(args.top_def) as stream:
        for line in stream:
            match = COMPONENT.match(line)
            if match:
                name, x, y, orientation = match.groups()
                origins.append((name, int(x), int(y), orientation))
            elif line.startswith("END COMPONENTS"):
                break
    if not origins:
        sys.exit(f"no slice instances in {args.top_def}")

    # Slice metal on M5 and M6, bucketed across each layer's tracks
    blocked = {"M5": Blocked(48), "M6": Blocked(64)}
    clock_segments = []
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for tokens in statements(args.slice_def, section):
            rectangles, segments = shapes(tokens, special)
            for layer, x0, y0, x1, y1 in rectangles:
                if LAYERS[layer][0] == "vertical":
                    blocked[layer].add(x0, y0, x1, y1)
                else:
                    blocked[layer].add(y0, x0, y1, x1)
            if not special and "CLOCK" in tokens:
                clock_segments.extend(segment for segment in segments if segment[1:3] != segment[3:5])
    if not clock_segments:
        sys.exit(f"no clock segments on M5 or M6 in {args.slice_def}")

    # Copies one track beside each clock segment, where that track is free.
    # Coordinates are turned so that every layer runs along its second axis.
    sides = (-1,) if args.sides == "low" else (-1, 1)
    wires = []
    for layer, x0, y0, x1, y1 in clock_segments[:: args.share]:
        direction, pitch, width = LAYERS[layer]
        if direction == "horizontal":
            x0, y0, x1, y1 = y0, x0, y1, x1
        span = (min(y0, y1) - width // 2, max(y0, y1) + width // 2)
        for side in sides:
            across = x0 + side * pitch
            low, high = across - width // 2, across + width // 2
            blockers = [(b_y0, b_y1) for b_x0, b_y0, b_x1, b_y1 in blocked[layer].near(low, high)
                        if b_x1 >= low - 1 and b_x0 <= high + 1]
            for start, end in free_pieces(span, blockers, 4 * pitch):
                wires.append((layer, across, start + width // 2, across, end - width // 2))
        if args.above and layer == "M5":
            wires.append(("M7", x0, span[0], x0, span[1]))

    with open(args.output, "w") as out:
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN wob ;\n')
        out.write("UNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"COMPONENTS {len(origins)} ;\n")
        for name, x, y, orientation in origins:
            out.write(f"    - {name} wob_slice + FIXED ( {x} {y} ) {orientation} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"NETS {len(origins) * len(wires)} ;\n")
        index = 0
        for name, x, y, _ in origins:
            for layer, across, start, _, end in wires:
                if LAYERS.get(layer, ("vertical",))[0] == "vertical":
                    path = f"( {across + x} {start + y} ) ( * {end + y} )"
                else:
                    path = f"( {start + x} {across + y} ) ( {end + x} * )"
                out.write(f"    - fixture_{index} + USE SIGNAL\n      + ROUTED {layer} {path} ;\n")
                index += 1
        out.write("END NETS\nEND DESIGN\n")
    print(f"FIXTURE {len(wires)} wires over each of {len(origins)} slices in {args.output}")


if __name__ == "__main__":
    main()
