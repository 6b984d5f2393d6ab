#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets of a placed partition
# ----------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from fnmatch import fnmatchcase

# ======================================================================
# Readers
# ======================================================================


def read_settings(path):
    """Plain 'set name value' lines of a stage settings file."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    body = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [s.strip() for s in body.group(1).split(";") if s.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)
    design["rows"] = [tuple(int(v) for v in row) for row in rows]

    design["insts"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["insts"][plain(name)] = (master, int(x), int(y), orient)
        else:
            name, master = statement.split()[1:3]
            design["insts"][plain(name)] = (master, None, None, None)

    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        name = plain(statement.split()[1])
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    design["nets"] = {}
    for statement in def_statements(text, "NETS"):
        name = plain(statement.split()[1])
        design["nets"][name] = [(plain(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    return design


# ======================================================================
# Checks
# ======================================================================


class Checker:
    def __init__(self):
        self.faults = []

    def fail(self, message):
        self.faults.append(message)

    def check(self, condition, message):
        if not condition:
            self.fail(message)


def check_utilization(checker, design, sizes, settings, ceiling):
    units = design["units"]
    core_area = sum(count * step / units * 0.270 for _, _, count, step in design["rows"])
    llx, lly, urx, ury = design["die"]
    cell_area = 0.0
    macro_area = 0.0
    for master, *_ in design["insts"].values():
        if master not in sizes:
            checker.fail(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if height > 1.0:
            macro_area += width * height
        else:
            cell_area += width * height
    # Rows are cut around the macros, so the core counts them back in.
    core = core_area + macro_area
    utilization = (cell_area + macro_area) / core if core else 0.0
    print(f"utilization {utilization:.3f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    checker.check(float(settings["core_utilization"]) == 0.53,
                  f"the core is sized at {settings['core_utilization']}, not the specification's 0.53")
    checker.check(utilization <= ceiling, f"utilization {utilization:.3f} is above {ceiling}")


def check_macros(checker, design, sizes, settings):
    units = design["units"]
    llx, lly, urx, ury = design["die"]
    middle = (llx + urx) / 2
    halo_x = float(settings["sram_halo_x"]) * units
    halo_y = float(settings["sram_halo_y"]) * units
    macros = {}
    for name, (master, x, y, orient) in design["insts"].items():
        if master != settings["sram_master"]:
            continue
        width, height = (v * units for v in sizes[master])
        macros[name] = (x, y, x + width, y + height)
        side = "west" if x + width / 2 < middle else "east"
        # Pins sit on the macro's west edge in R0, so the west column is mirrored.
        wanted = "FN" if side == "west" else "N"
        checker.check(orient == wanted, f"{name} in the {side} column is {orient}, not {wanted}")
    checker.check(len(macros) == 10, f"{len(macros)} SRAMs placed, not 10")

    for name, (master, x, y, orient) in design["insts"].items():
        if name in macros or x is None:
            continue
        width, height = (v * units for v in sizes.get(master, (0, 0)))
        for macro, (mx0, my0, mx1, my1) in macros.items():
            if x < mx1 + halo_x and x + width > mx0 - halo_x and y < my1 + halo_y and y + height > my0 - halo_y:
                checker.fail(f"{name} lies in the keep-out of {macro}")
                break


def check_pins(checker, design, settings, top_layer):
    units = design["units"]
    llx, lly, urx, ury = design["die"]
    layers = settings["pin_layers"].split()[0::2]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            checker.check(pin["layer"] == top_layer, f"supply pin {name} is on {pin['layer']}, not {top_layer}")
            continue
        if pin["at"] is None:
            checker.fail(f"{name} is not placed")
            continue
        x, y = pin["at"]
        distances = {"west": x - llx, "east": urx - x, "south": y - lly, "north": ury - y}
        side = min(distances, key=distances.get)
        if re.match(r"(ing|hdr|egr)_in_", name):
            wanted, wanted_layers = "west", layers
        elif re.match(r"(ing|hdr|egr)_out_", name):
            wanted, wanted_layers = "east", layers
            mirror = design["pins"].get(name.replace("_out_", "_in_"))
            checker.check(mirror is not None and mirror["at"] and mirror["at"][1] == y,
                          f"{name} leaves at another height than its input")
        elif name == "clk":
            wanted, wanted_layers = "south", [settings["north_layer"]]
            checker.check(abs(x - (llx + urx) / 2) <= 2 * units, "clk is not at the middle of the south edge")
        else:
            wanted, wanted_layers = "north", [settings["north_layer"]]
        checker.check(side == wanted, f"{name} is on the {side} edge, not {wanted}")
        checker.check(pin["layer"] in wanted_layers, f"{name} is on {pin['layer']}, not {'/'.join(wanted_layers)}")
        checker.check(layer_number(pin["layer"]) <= layer_number(top_layer), f"{name} is above {top_layer}")


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 99


def check_layers(checker, settings, top_layer, clock_layers):
    signal_top = settings["signal_layers"].split("-")[-1]
    checker.check(signal_top == top_layer, f"signals are routed up to {signal_top}, the limit is {top_layer}")
    checker.check(settings["clock_layers"] == clock_layers,
                  f"clock layers are {settings['clock_layers']}, the long-life set-up gives {clock_layers}")


def check_chains(checker, design, settings):
    chains = int(settings["scan_chains"])
    driver_of = {}
    loads_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN" or (inst, pin) == ("PIN", pin):
                continue
            if pin in ("QN", "Q", "Y"):
                driver_of[net] = inst
            loads_of.setdefault(net, []).append((inst, pin))
    net_of_pin = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of_pin[(inst, pin)] = net

    scan_flops = {name for name, (master, *_) in design["insts"].items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, *_) in design["insts"].items() if re.match(r"DFFH", master)]
    checker.check(not plain_flops, f"{len(plain_flops)} flip-flops are not scan flops, such as {plain_flops[:1]}")

    seen = set()
    lengths = []
    for chain in range(chains):
        net = net_of_pin.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net is not None:
            next_flops = [inst for inst, pin in loads_of.get(net, []) if pin == "SI"]
            if len(next_flops) != 1:
                break
            flop = next_flops[0]
            if flop in seen:
                checker.fail(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            length += 1
            net = net_of_pin.get((flop, "QN"))
        ends = net is not None and ("PIN", f"scan_out[{chain}]") in design["nets"].get(net, [])
        checker.check(ends and length > 0, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        lengths.append(length)
    print(f"chains {lengths}")
    checker.check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain")
    if lengths:
        checker.check(max(lengths) - min(lengths) <= 1, f"chains are unbalanced: {min(lengths)} to {max(lengths)}")


# ======================================================================
# Main
# ======================================================================


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed partition")
    parser.add_argument("def_file")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--longlife", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--ceiling", type=float, default=0.70)
    args = parser.parse_args()

    settings = read_settings(args.setup)
    limits = tomllib.load(open(args.limits, "rb"))
    top_layer = limits["routing"]["top_layer"]
    clock_layers = re.search(r"longlife_clock_layers\(%s\)\s+\{([^}]*)\}" % args.design,
                             open(args.longlife).read())
    clock_layers = "-".join(clock_layers.group(1).split()) if clock_layers else "none"
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)

    checker = Checker()
    check_utilization(checker, design, sizes, settings, args.ceiling)
    check_macros(checker, design, sizes, settings)
    check_pins(checker, design, settings, limits["routing"].get("top_supply_layer", top_layer))
    check_layers(checker, settings, top_layer, clock_layers)
    check_chains(checker, design, settings)

    for fault in checker.faults[:40]:
        print(f"FAULT {fault}")
    if checker.faults:
        print(f"floorplan check: {len(checker.faults)} faults")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
