#!/usr/bin/env python3
# ----------------------------------------------------------------------
# channel_report.py  Global-route congestion of the top by channel
# ----------------------------------------------------------------------
"""Sums the crowded gcells of a global route by channel and draws a map."""

import argparse
import re
import struct
import sys
import zlib

SLICE_MASTER = "wob_slice"


def read_def(path):
    die = None
    slices = []
    scale = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / scale for value in numbers[:4]]
            else:
                match = re.match(r"\s*-\s+(\S+)\s+" + SLICE_MASTER + r"\s.*\(\s*(\d+)\s+(\d+)\s*\)", line)
                if match:
                    slices.append((float(match.group(2)) / scale, float(match.group(3)) / scale))
            if line.startswith("END COMPONENTS"):
                break
    if die is None or len(slices) != 4:
        sys.exit(f"channel_report: {path} has no die or not four slices")
    return die, sorted(slices)


def read_slice_size(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+" + SLICE_MASTER + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"channel_report: {path} has no size for {SLICE_MASTER}")
    return float(match.group(1)), float(match.group(2))


def channel_boxes(die, slices, width, height):
    x_low, y_low, x_high, y_high = die
    bottom = slices[0][1]
    top = bottom + height
    boxes = {"west": (x_low, bottom, slices[0][0], top)}
    for index in range(3):
        boxes[f"gap{index}{index + 1}"] = (slices[index][0] + width, bottom, slices[index + 1][0], top)
    boxes["east"] = (slices[3][0] + width, bottom, x_high, top)
    boxes["north"] = (x_low, top, x_high, y_high)
    boxes["south"] = (x_low, y_low, x_high, bottom)
    return boxes


def read_congestion(path):
    cells = []
    kind = None
    usage = capacity = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = "H" if "Horizontal" in line else "V"
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                box = tuple(float(value) for value in match.groups())
                cells.append((kind, box, capacity, usage))
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(name, data):
        body = name + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, die, slices, width, height, boxes, cells, scale=3):
    x_low, y_low, x_high, y_high = die
    columns = int((x_high - x_low) * scale) + 1
    rows = int((y_high - y_low) * scale) + 1
    pixels = bytearray([255] * columns * rows * 3)

    def fill(box, colour):
        x1, y1, x2, y2 = box
        for y in range(max(0, int(y1 * scale)), min(rows, int(y2 * scale) + 1)):
            row = rows - 1 - y
            for x in range(max(0, int(x1 * scale)), min(columns, int(x2 * scale) + 1)):
                offset = (row * columns + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    for x, y in slices:
        fill((x, y, x + width, y + height), (200, 200, 200))

    # Overflow in tracks per gcell: yellow at one track, red at eight
    for kind, box, capacity, usage in cells:
        over = min(max(usage - capacity, 0), 8) / 8.0
        fill(box, (255, int(220 * (1 - over)), 0))

    write_png(path, columns, rows, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("congestion")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--fail-over", type=int, default=None,
                        help="exit 1 when the overflow summed over all gcells exceeds this many tracks")
    args = parser.parse_args()

    die, slices = read_def(args.def_file)
    width, height = read_slice_size(args.slice_lef)
    boxes = channel_boxes(die, slices, width, height)
    cells = read_congestion(args.congestion)

    totals = {name: [0, 0, 0] for name in list(boxes) + ["slices"]}
    for kind, (x1, y1, x2, y2), capacity, usage in cells:
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        where = "slices"
        for name, (bx1, by1, bx2, by2) in boxes.items():
            if bx1 <= x < bx2 and by1 <= y < by2:
                where = name
                break
        total = totals[where]
        total[0] += 1
        total[1 if kind == "H" else 2] += usage - capacity

    print(f"{'channel':8s} {'gcells':>7s} {'h_over':>7s} {'v_over':>7s}")
    for name, (count, horizontal, vertical) in totals.items():
        print(f"{name:8s} {count:7d} {horizontal:7d} {vertical:7d}")
    overflow = sum(total[1] + total[2] for total in totals.values())
    print(f"{'all':8s} {len(cells):7d} {overflow:15d}")

    if args.picture:
        draw(args.picture, die, slices, width, height, boxes, cells)
    if args.fail_over is not None and overflow > args.fail_over:
        print(f"channel_report: overflow of {overflow} tracks is over {args.fail_over}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
