#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_classes.py  Cell counts by unit and class
# ----------------------------------------------------------------------

"""Counts the cells of synthesized netlists or stage DEFs by unit and by
class, and the hold cells by interface. A cell that fits no class is
listed as unclassified and fails the run, as does a file that cannot be
read."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ["logic", "registers", "scan output inverters", "tie cells", "port buffers",
           "timing repair", "hold cells", "clock cells"]
PHYSICAL = ["taps", "fill and decap", "macros"]

# ======================================================================
# Cell rules
# ======================================================================

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
LOGIC_MASTER = re.compile(r"^(AND|AO|AOI|A2O1A1|BUF|FA|HA|INV|MAJ|NAND|NOR|O2A1O1|OA|OAI|OR|XNOR|XOR)\w*$")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_MASTER = re.compile(r"^(ICG|CKINV)")

# Names that the layout stages give the cells they add, on the leaf name.
# Such a cell fits no class unless it is a buffer, inverter or delay cell,
# or logic that repair rebuilt (remap).
NAMED_CLASSES = [
    (re.compile(r"^(clkbuf_\w+|clkload\d+|macro_clock_buffer_\d+(_wclk\d+)?)$"), "clock cells"),
    (re.compile(r"^(hold\d+|macro_hold_pad\d*)$"), "hold cells"),
    (re.compile(r"^(input\d+|output\d+|port_buffer\d*)$"), "port buffers"),
    (re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split|fanout|remap)\d+$"), "timing repair"),
]


def kit_family(master):
    """Master name without the kit's suffix, or None for a macro."""
    match = KIT_SUFFIX.search(master)
    return master[:match.start()] if match else None


def is_output(master, pin):
    return kit_family(master) is not None and pin in OUTPUT_PINS


def unescape(name):
    return name.replace("\\", "")


def leaf_name(name):
    return name.rsplit("/", 1)[-1]


# ======================================================================
# Netlist
# ======================================================================

class Netlist:
    """Flat instances, their pins' nets, and the level's ports."""

    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.ports = {}
        self.port_of_net = {}

    def add_instance(self, name, master):
        if name in self.masters:
            raise ValueError(f"instance {name} is defined twice")
        self.masters[name] = master

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net

    def add_port(self, name, direction, net):
        self.ports[name] = direction
        if net is not None:
            self.port_of_net.setdefault(net, []).append(name)

    def finish(self):
        """Drivers and loads of every net. A net that no cell output and
        no input port drives is taken to be driven by the macro pin on it."""
        macro_pins = defaultdict(list)
        for instance, pins in self.pins.items():
            master = self.masters[instance]
            for pin, net in pins.items():
                if net is None:
                    continue
                if kit_family(master) is None:
                    macro_pins[net].append((instance, pin))
                elif is_output(master, pin):
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers, {self.drivers[net]} and {instance}/{pin}")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for net, names in self.port_of_net.items():
            for name in names:
                if self.ports[name] == "INPUT" and net not in self.drivers:
                    self.drivers[net] = (None, name)
        for net, pins in macro_pins.items():
            if net in self.drivers:
                self.loads[net].extend(pins)
            else:
                self.drivers[net] = pins[0]
                self.loads[net].extend(pins[1:])

    def input_net(self, instance):
        for pin, net in self.pins[instance].items():
            if not is_output(self.masters[instance], pin):
                return net
        return None

    def output_nets(self, instance):
        master = self.masters[instance]
        return [net for pin, net in self.pins[instance].items() if net is not None and is_output(master, pin)]


# ======================================================================
# DEF reader
# ======================================================================

def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if re.match(r"^(COMPONENTS|PINS|NETS) \d+", text):
                    section = text.split()[0]
                continue
            if text.startswith(f"END {section}"):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                netlist.add_instance(unescape(words[1]), words[2])
            elif section == "PINS":
                fields = dict(zip(words, words[1:]))
                net = fields.get("NET")
                if fields.get("USE") in ("POWER", "GROUND"):
                    continue
                netlist.add_port(unescape(words[1]), fields.get("DIRECTION", "INPUT"),
                                 unescape(net) if net else None)
            elif section == "NETS":
                net = unescape(words[1])
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]).split(" + ")[0]):
                    if instance != "PIN":
                        netlist.connect(unescape(instance), pin, net)
    if not netlist.masters:
        raise ValueError(f"{path} has no components")
    return netlist


# ======================================================================
# Verilog reader
# ======================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token if not token.startswith("\\") else token[1:] for token in TOKEN.findall(text)]


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ValueError(f"statement without an end: {' '.join(statement[:8])}")


def parse_range(words, index):
    """Returns (msb, lsb, next index) for a [m:l] at index, or None."""
    if index < len(words) and words[index] == "[":
        msb, colon, lsb, close = words[index + 1:index + 5]
        if colon != ":" or close != "]":
            raise ValueError(f"unread range {' '.join(words[index:index + 5])}")
        return int(msb), int(lsb), index + 5
    return None


def read_verilog_modules(path):
    modules = {}
    module = None
    for words in split_statements(tokens_of(Path(path).read_text())):
        if not words:
            continue
        keyword = words[0]
        if keyword == "module":
            module = Module(words[1])
            modules[module.name] = module
            module.port_order = [word for word in words[2:] if word not in "(),"]
        elif keyword == "endmodule":
            module = None
        elif module is None:
            raise ValueError(f"{path}: text outside a module: {' '.join(words[:6])}")
        elif keyword in ("input", "output", "inout", "wire"):
            bounds = parse_range(words, 1)
            start = bounds[2] if bounds else 1
            for name in words[start:]:
                if name == ",":
                    continue
                module.widths[name] = bounds[:2] if bounds else None
                if keyword != "wire":
                    module.directions[name] = keyword
        elif keyword == "assign":
            equal = words.index("=")
            module.assigns.append((words[1:equal], words[equal + 1:]))
        else:
            module.instances.append(parse_instance(words))
    return modules


def parse_instance(words):
    master, name = words[0], words[1]
    if words[2] != "(" or words[-1] != ")":
        raise ValueError(f"unread instance {master} {name}")
    connections = []
    depth = 0
    pin = None
    expression = []
    for word in words[3:-1]:
        if depth == 0 and word in (".", ","):
            continue
        if depth == 0 and pin is None:
            pin = word
            continue
        if word == "(":
            depth += 1
            if depth == 1:
                continue
        elif word == ")":
            depth -= 1
            if depth == 0:
                connections.append((pin, expression))
                pin, expression = None, []
                continue
        expression.append(word)
    if pin is not None or depth:
        raise ValueError(f"unread connections of {master} {name}")
    return master, name, connections


def expression_bits(words, widths):
    """Bits of an expression, most significant first: names, selects,
    concatenations and constants."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        constant = re.match(r"^(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$", word)
        if constant:
            size, base, digits = constant.groups()
            digits = digits.replace("_", "")
            if base in "bB":
                value = digits
            elif base in "hH":
                value = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "xxxx" for digit in digits)
            else:
                value = format(int(digits), "b")
            size = int(size) if size else len(value)
            value = value.rjust(size, "0")[-size:]
            bits.extend(f"<{bit}>" for bit in value)
            index += 1
            continue
        if word.isdigit() or re.fullmatch(r"\W", word):
            raise ValueError(f"unread expression at {word}")
        index += 1
        select = None
        if index < len(words) and words[index] == "[":
            if words[index + 2] == "]":
                select = (int(words[index + 1]), int(words[index + 1]))
                index += 3
            elif words[index + 2] == ":" and words[index + 4] == "]":
                select = (int(words[index + 1]), int(words[index + 3]))
                index += 5
            else:
                raise ValueError(f"unread select of {word}")
        width = widths.get(word)
        if select is None and width is None:
            bits.append(word)
            continue
        msb, lsb = select if select else width
        step = -1 if msb >= lsb else 1
        bits.extend(f"{word}[{bit}]" for bit in range(msb, lsb + step, step))
    return bits


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_verilog(path, top=None):
    modules = read_verilog_modules(path)
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ValueError(f"{path}: top module is not clear among {tops}")
        top = tops[0]
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")

    parent = {}

    def find(bit):
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            if second.startswith("<"):
                first, second = second, first
            parent[second] = first

    leaves = []

    def flatten(module, prefix):
        def local(bit):
            return bit if bit.startswith("<") else prefix + bit

        for left, right in module.assigns:
            left_bits = expression_bits(left, module.widths)
            right_bits = expression_bits(right, module.widths)
            if len(left_bits) != len(right_bits):
                raise ValueError(f"{module.name}: assign of unequal widths")
            for bit, source in zip(left_bits, right_bits):
                union(local(source), local(bit))
        for master, name, connections in module.instances:
            path_name = prefix + name
            if master in modules:
                child = modules[master]
                for pin, expression in connections:
                    bits = expression_bits(expression, module.widths)
                    if not bits:
                        continue
                    child_bits = port_bits(child, pin)
                    if len(bits) != len(child_bits):
                        raise ValueError(f"{path_name}/{pin}: {len(bits)} bits on a port of {len(child_bits)}")
                    for bit, child_bit in zip(bits, child_bits):
                        union(local(bit), path_name + "/" + child_bit)
                flatten(child, path_name + "/")
            else:
                pins = []
                for pin, expression in connections:
                    bits = expression_bits(expression, module.widths)
                    if len(bits) == 1:
                        pins.append((pin, local(bits[0])))
                    else:
                        width = len(bits)
                        pins.extend((f"{pin}[{width - 1 - index}]", local(bit)) for index, bit in enumerate(bits))
                leaves.append((path_name, master, pins))

    module = modules[top]
    flatten(module, "")
    netlist = Netlist()
    for port in module.port_order:
        direction = module.directions.get(port, "input").upper()
        for bit in port_bits(module, port):
            netlist.add_port(bit, direction, find(bit))
    for name, master, pins in leaves:
        netlist.add_instance(name, master)
        for pin, bit in pins:
            net = find(bit)
            netlist.connect(name, pin, None if net.startswith("<") else net)
    return netlist


def read_netlist(path, top=None):
    suffix = Path(path).suffix
    if suffix == ".def":
        return read_def(path)
    if suffix == ".v":
        return read_verilog(path, top)
    raise ValueError(f"{path} is neither a DEF nor a Verilog netlist")


# ======================================================================
# Classes
# ======================================================================

def classify(netlist, instance):
    """Class of one instance, with the kind of repair for repair cells;
    "unclassified" where no rule fits."""
    master = netlist.masters[instance]
    family = kit_family(master)
    if family is None:
        return "macros", None
    if family.startswith("TAPCELL"):
        return "taps", None
    if family.startswith(("FILLER", "DECAP")):
        return "fill and decap", None

    leaf = leaf_name(instance)
    for pattern, cell_class in NAMED_CLASSES:
        if pattern.match(leaf):
            kind = re.sub(r"\d+$", "", leaf)
            if not BUFFER_MASTER.match(family) and not (kind == "remap" and LOGIC_MASTER.match(family)):
                return "unclassified", None
            return cell_class, kind if cell_class == "timing repair" else None

    if REGISTER_MASTER.match(family):
        return "registers", None
    if CLOCK_MASTER.match(family):
        return "clock cells", None
    if family.startswith("HB"):
        return "hold cells", None
    if family.startswith("TIE"):
        return "tie cells", None
    if family.startswith("INV"):
        driver = netlist.drivers.get(netlist.input_net(instance))
        if driver and driver[0] is not None and REGISTER_MASTER.match(kit_family(netlist.masters[driver[0]]) or ""):
            return "scan output inverters", None
    if LOGIC_MASTER.match(family):
        return "logic", None
    return "unclassified", None


# ======================================================================
# Units
# ======================================================================

UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+?)[./]")
LEVEL = "outside units"


def name_unit(instance):
    match = UNIT_NAME.match(instance)
    return match.group(1) if match else None


def units_of(netlist):
    """Unit of every instance: the first part of its name, or else the
    unit that most of the nearest named cells in its fan-out belong to.
    Registers without a unit, and cells that reach only ports, macros
    without a unit or such registers, are counted outside the units."""
    units = {}
    frontier = []
    for instance, master in netlist.masters.items():
        unit = name_unit(instance)
        if unit:
            units[instance] = unit
            frontier.append(instance)
        elif kit_family(master) is None or REGISTER_MASTER.match(kit_family(master)):
            units[instance] = LEVEL

    while frontier:
        votes = defaultdict(Counter)
        for instance in frontier:
            for pin, net in netlist.pins[instance].items():
                if net is None or is_output(netlist.masters[instance], pin):
                    continue
                driver = netlist.drivers.get(net)
                if driver and driver[0] is not None and driver[0] not in units:
                    votes[driver[0]][units[instance]] += 1
        frontier = []
        for instance, counts in votes.items():
            units[instance] = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier.append(instance)

    for instance in netlist.masters:
        units.setdefault(instance, LEVEL)
    return units


# ======================================================================
# Hold cells by interface
# ======================================================================

def port_group(name):
    """Interface of a port or macro pin: its first word, with the second
    where that names a direction (rp, iommu_rsp, egr_out, scan_in)."""
    words = re.sub(r"\[\d+\]$", "", name).split("_")
    size = 2 if len(words) > 1 and words[1] in ("in", "out", "req", "rsp") else 1
    return "_".join(words[:size]) + ("_*" if len(words) > size else "")


def is_chain_cell(netlist, instance):
    return bool(BUFFER_MASTER.match(kit_family(netlist.masters[instance]) or ""))


def chain_source(netlist, instance):
    """Driver at the start of the chain of buffers and inverters that
    feeds an instance."""
    seen = {instance}
    while True:
        driver = netlist.drivers.get(netlist.input_net(instance))
        if driver is None or driver[0] is None or not is_chain_cell(netlist, driver[0]) or driver[0] in seen:
            return driver
        instance = driver[0]
        seen.add(instance)


def chain_sinks(netlist, instance):
    """Pins at the ends of the buffer tree that an instance drives, with
    output ports as (None, port)."""
    sinks = []
    queue = [instance]
    seen = {instance}
    while queue:
        current = queue.pop()
        for net in netlist.output_nets(current):
            for port in netlist.port_of_net.get(net, []):
                if netlist.ports[port] == "OUTPUT":
                    sinks.append((None, port))
            for load, pin in netlist.loads.get(net, []):
                if not is_chain_cell(netlist, load):
                    sinks.append((load, pin))
                elif load not in seen:
                    seen.add(load)
                    queue.append(load)
    return sinks


def hold_interface(netlist, instance, units):
    """Interface whose path a hold cell pads: the input port or macro pin
    at the start of its chain, else the output port or macro pin at its
    end, else the scan chain where it feeds only scan inputs, else the unit
    of the registers it reaches."""
    source = chain_source(netlist, instance)
    if source and source[0] is None:
        return f"port {port_group(source[1])}"
    sinks = chain_sinks(netlist, instance)
    ports = sorted({port_group(port) for load, port in sinks if load is None})
    if ports:
        return f"port {ports[0]}"
    if source and kit_family(netlist.masters[source[0]]) is None:
        return f"{netlist.masters[source[0]]} {port_group(source[1])}"
    macros = sorted({f"{netlist.masters[load]} {port_group(pin)}" for load, pin in sinks
                     if load is not None and kit_family(netlist.masters[load]) is None})
    if macros:
        return macros[0]
    if sinks and all(pin == "SI" for load, pin in sinks):
        return "scan chain"
    reached = Counter(units[load] for load, pin in sinks if load is not None)
    unit = sorted(reached.items(), key=lambda item: (-item[1], item[0]))[0][0] if reached else LEVEL
    return f"internal {unit}"


# ======================================================================
# Scan hops
# ======================================================================

HOP_RELATIONS = ["one leaf net", "same clock gates", "other clock gates"]


def clock_branch(netlist, instance):
    """Leaf net and clock gates on the clock path of a register."""
    leaf = net = netlist.pins[instance].get("CLK")
    gates = []
    seen = set()
    while net is not None:
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] is None or driver[0] in seen:
            break
        seen.add(driver[0])
        family = kit_family(netlist.masters[driver[0]]) or ""
        if family.startswith("ICG"):
            gates.append(driver[0])
            net = netlist.pins[driver[0]].get("CLK")
        elif BUFFER_MASTER.match(family):
            net = netlist.input_net(driver[0])
        else:
            break
    return leaf, tuple(gates)


def scan_hops(netlist, classes):
    """Hops from register to register along the scan chains, with the hold
    cells on each, by how the two registers share the clock tree."""
    hops = Counter()
    for instance, pins in netlist.pins.items():
        if not pins.get("SI") or not REGISTER_MASTER.match(kit_family(netlist.masters[instance]) or ""):
            continue
        padding = 0
        driver = netlist.drivers.get(pins["SI"])
        while driver and driver[0] is not None and is_chain_cell(netlist, driver[0]):
            padding += classes[driver[0]] == "hold cells"
            driver = netlist.drivers.get(netlist.input_net(driver[0]))
        if not driver or driver[0] is None or not REGISTER_MASTER.match(kit_family(netlist.masters[driver[0]]) or ""):
            continue
        launch, capture = clock_branch(netlist, driver[0]), clock_branch(netlist, instance)
        if launch[0] == capture[0]:
            relation = HOP_RELATIONS[0]
        elif launch[1] == capture[1]:
            relation = HOP_RELATIONS[1]
        else:
            relation = HOP_RELATIONS[2]
        hops[f"{relation}: hops"] += 1
        hops[f"{relation}: padded"] += padding > 0
        hops[f"{relation}: hold cells"] += padding
    return hops


# ======================================================================
# Counting
# ======================================================================

def count(path, top=None):
    netlist = read_netlist(path, top)
    netlist.finish()
    units = units_of(netlist)
    classes = {}
    result = {"classes": Counter(), "repair": Counter(), "cells": Counter(),
              "registers": Counter(), "hold": Counter(), "unclassified": []}
    for instance in sorted(netlist.masters):
        cell_class, kind = classify(netlist, instance)
        classes[instance] = cell_class
        result["classes"][cell_class] += 1
        if cell_class == "unclassified":
            result["unclassified"].append(f"{instance} ({netlist.masters[instance]})")
        if cell_class in PHYSICAL:
            continue
        result["cells"][units[instance]] += 1
        if cell_class == "registers":
            result["registers"][units[instance]] += 1
        if kind:
            result["repair"][kind] += 1
        if cell_class == "hold cells":
            result["hold"][hold_interface(netlist, instance, units)] += 1
    result["hops"] = scan_hops(netlist, classes)
    return result


# ======================================================================
# Report
# ======================================================================

def print_table(title, rows, labels, results, key):
    width = max([len(row) for row in rows] + [24])
    print(title)
    print(f"{'':<{width}}" + "".join(f"{label:>10}" for label in labels))
    for row in rows:
        print(f"{row:<{width}}" + "".join(f"{result[key].get(row, 0):>10,}" for result in results))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", metavar="[LABEL=]FILE",
                        help="synthesized netlist (.v) or stage DEF (.def), one column each")
    parser.add_argument("--top", help="top module of a Verilog netlist, if not the only one")
    args = parser.parse_args()

    labels, results = [], []
    for item in args.inputs:
        label, _, path = item.rpartition("=")
        label = label or Path(path).stem
        try:
            results.append(count(path, args.top))
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f"CELLS-FAIL: {path}: {error}")
            return 1
        labels.append(label)

    for result in results:
        result["classes"]["cells"] = sum(result["classes"][name] for name in CLASSES)
    print_table("Cells by class", CLASSES + ["cells"] + PHYSICAL + ["unclassified"], labels, results, "classes")
    repairs = sorted({kind for result in results for kind in result["repair"]})
    print_table("Timing repair by name", repairs, labels, results, "repair")
    units = sorted({unit for result in results for unit in result["cells"]}, key=lambda unit: (unit == LEVEL, unit))
    print_table("Cells by unit", units, labels, results, "cells")
    print_table("Registers by unit", units, labels, results, "registers")
    interfaces = sorted({name for result in results for name in result["hold"]},
                        key=lambda name: (-max(result["hold"].get(name, 0) for result in results), name))
    print_table("Hold cells by interface", interfaces, labels, results, "hold")
    hops = [f"{relation}: {item}" for relation in HOP_RELATIONS for item in ("hops", "padded", "hold cells")]
    print_table("Scan hops by clock branch", hops, labels, results, "hops")

    unclassified = 0
    for label, result in zip(labels, results):
        for name in result["unclassified"][:10]:
            print(f"unclassified in {label}: {name}")
        unclassified += len(result["unclassified"])
    if unclassified:
        print(f"CELLS-FAIL: {unclassified} cells fit no class")
        return 1
    print(f"CELLS PASS {len(results)} files, every cell classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
