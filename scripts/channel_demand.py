#!/usr/bin/env python3
# ----------------------------------------------------------------------
# channel_demand.py  Placed wire demand of the top against channel tracks
# ----------------------------------------------------------------------
"""Spreads each net's bounding box over a grid (RUDY) and sums the wire
that it asks for in each channel against the tracks that the channel has."""

import argparse
import re
import sys

from channel_report import SLICE_MASTER, channel_boxes, read_def, read_slice_size

# Track pitches in um of the top's signal layers, by direction. M2 has
# seven tracks a 0.270 um row.
HORIZONTAL = {"M2": 0.270 / 7, "M4": 0.048, "M6": 0.064}
VERTICAL = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
BIN = 2.0


def read_slice_pins(path):
    """Pin centres of the slice from its abstract, in um from its origin."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", body)
        if rect:
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            pins[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    if not pins:
        sys.exit(f"channel_demand: {path} has no pins")
    return pins


def read_places(path):
    """Component origins and port centres in um, and each net's members."""
    scale = 1000.0
    places = {}
    nets = {}
    slices = set()
    with open(path) as handle:
        text = handle.read()
    scale_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if scale_match:
        scale = float(scale_match.group(1))
    for section_match in re.finditer(r"^(COMPONENTS|PINS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        section = section_match.group(1)
        for record in section_match.group(2).split(";"):
            record = record.strip()
            if not record.startswith("-"):
                continue
            name = record.split()[1]
            if section in ("COMPONENTS", "PINS"):
                point = re.search(r"(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                if point:
                    key = name if section == "COMPONENTS" else ("PIN", name)
                    places[key] = (float(point.group(1)) / scale, float(point.group(2)) / scale)
                    if section == "COMPONENTS" and record.split()[2] == SLICE_MASTER:
                        slices.add(name)
            else:
                members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
                nets[name] = members
    if not places or not nets:
        sys.exit(f"channel_demand: {path} has no placed components or no nets")
    return places, nets, slices


def region_of(x, y, boxes):
    for name, (x1, y1, x2, y2) in boxes.items():
        if x1 <= x < x2 and y1 <= y < y2:
            return name
    return "slices"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--adjustment", type=float, default=0.20)
    parser.add_argument("--skip-nets", default=r"^(VDD|VSS|clk|reg_clk)$")
    args = parser.parse_args()

    die, slices = read_def(args.def_file)
    width, height = read_slice_size(args.slice_lef)
    boxes = channel_boxes(die, slices, width, height)
    places, nets, slice_names = read_places(args.def_file)
    slice_pins = read_slice_pins(args.slice_lef)

    # Demand grid
    columns = int((die[2] - die[0]) / BIN) + 1
    rows = int((die[3] - die[1]) / BIN) + 1
    horizontal = [[0.0] * columns for _ in range(rows)]
    vertical = [[0.0] * columns for _ in range(rows)]
    skip = re.compile(args.skip_nets)
    counted = 0
    for name, members in nets.items():
        if skip.search(name):
            continue
        points = []
        for instance, pin in members:
            key = ("PIN", pin) if instance == "PIN" else instance
            if key not in places:
                continue
            x, y = places[key]
            if instance in slice_names:
                offset = slice_pins.get(pin.replace("\\", ""))
                if offset is None:
                    sys.exit(f"channel_demand: the slice abstract has no pin {pin}")
                x, y = x + offset[0], y + offset[1]
            points.append((x, y))
        if len(points) < 2:
            continue
        counted += 1
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        column_low, column_high = int(min(xs) / BIN), int(max(xs) / BIN)
        row_low, row_high = int(min(ys) / BIN), int(max(ys) / BIN)
        cells = (column_high - column_low + 1) * (row_high - row_low + 1)
        wire_x = (max(xs) - min(xs)) / cells
        wire_y = (max(ys) - min(ys)) / cells
        for row in range(row_low, row_high + 1):
            for column in range(column_low, column_high + 1):
                horizontal[row][column] += wire_x
                vertical[row][column] += wire_y

    # Sums by channel
    demand = {}
    for row in range(rows):
        for column in range(columns):
            name = region_of((column + 0.5) * BIN, (row + 0.5) * BIN, boxes)
            sums = demand.setdefault(name, [0.0, 0.0])
            sums[0] += horizontal[row][column]
            sums[1] += vertical[row][column]

    usable = 1.0 - args.adjustment
    print(f"channel  {'area_um2':>9}  {'h_wire_um':>10} {'h_track_um':>10} {'h_use':>6}  "
          f"{'v_wire_um':>10} {'v_track_um':>10} {'v_use':>6}")
    for name, box in list(boxes.items()) + [("slices", None)]:
        if box is None:
            area = width * height * len(slices)
            h_tracks = 0.0
            v_tracks = area / VERTICAL["M7"] * usable
        else:
            x1, y1, x2, y2 = box
            area = (x2 - x1) * (y2 - y1)
            h_tracks = sum(area / pitch for pitch in HORIZONTAL.values()) * usable
            v_tracks = sum(area / pitch for pitch in VERTICAL.values()) * usable
        h_wire, v_wire = demand.get(name, [0.0, 0.0])
        h_use = f"{100 * h_wire / h_tracks:5.0f}%" if h_tracks else "    -"
        v_use = f"{100 * v_wire / v_tracks:5.0f}%" if v_tracks else "    -"
        print(f"{name:8} {area:9.0f}  {h_wire:10.0f} {h_tracks:10.0f} {h_use:>6}  "
              f"{v_wire:10.0f} {v_tracks:10.0f} {v_use:>6}")
    print(f"nets counted {counted} of {len(nets)}, bins of {BIN} um, {100 * args.adjustment:.0f}% of tracks held back")


if __name__ == "__main__":
    main()
