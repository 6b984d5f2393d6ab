# ----------------------------------------------------------------------
# scan_shift_cells.py  Zero-delay cell models from the kit's Liberty
# ----------------------------------------------------------------------

"""Write Verilog models of the cells that a netlist uses, from Liberty.

Flip-flops take their next state by nonblocking assignment, so a clock
tree of buffers with no delay cannot race the data behind it.
"""

import argparse
import gzip
import os
import re
import sys

# ======================================================================
# Liberty
# ======================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{};]|/\*.*?\*/', re.S)


def block_end(text, start):
    """Index just past the brace that closes the block opened before start."""
    depth = 1
    for match in TOKEN.finditer(text, start):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise ValueError("unbalanced braces in Liberty")


GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')


def split_group(body):
    """Attributes and child groups of one level of a Liberty group body."""
    attributes = {}
    groups = []
    position = 0
    flat = []
    while True:
        match = GROUP.search(body, position)
        if not match:
            flat.append(body[position:])
            break
        flat.append(body[position:match.start()])
        end = block_end(body, match.end())
        args = [arg.strip().strip('"') for arg in match.group(2).split(",")]
        groups.append((match.group(1), args, body[match.end():end - 1]))
        position = end
    for match in ATTRIBUTE.finditer("".join(flat)):
        attributes[match.group(1)] = match.group(2).strip().strip('"')
    return attributes, groups


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end())
            cells[name] = parse_cell(text[match.end():end - 1])
    return cells


def parse_cell(body):
    attributes, groups = split_group(body)
    cell = {"attributes": attributes, "pins": [], "ff": [], "latch": []}
    for kind, args, group_body in groups:
        if kind == "pin":
            pin_attributes, _ = split_group(group_body)
            for name in args:
                cell["pins"].append((name, pin_attributes))
        elif kind in ("ff", "latch"):
            cell[kind].append((args, split_group(group_body)[0]))
    return cell


# ======================================================================
# Boolean functions
# ======================================================================

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


class FunctionParser:
    """Liberty function text to a fully bracketed Verilog expression."""

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        expression = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"trailing '{self.peek()}' in function")
        return expression

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", "^", ")", "'"):
                break
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.parse_unary() + ")"
        token = self.take()
        if token == "(":
            expression = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced brackets in function")
        elif token in ("0", "1"):
            expression = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            expression = token
        else:
            raise ValueError(f"unexpected '{token}' in function")
        while self.peek() == "'":
            self.take()
            expression = "(~" + expression + ")"
        return expression


def verilog(function):
    return FunctionParser(function).parse()


# ======================================================================
# Models
# ======================================================================

def cell_model(name, cell):
    pins = [(pin, attributes) for pin, attributes in cell["pins"]
            if attributes.get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(pin for pin, _ in pins)});"]
    for pin, attributes in pins:
        lines.append(f"  {attributes['direction']} {pin};")

    for (state, inverse), attributes in cell["ff"]:
        clock = verilog(attributes["clocked_on"])
        next_state = verilog(attributes["next_state"])
        events = ["posedge clock_event"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  wire clock_event = {clock};"]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in attributes:
                lines.append(f"  wire {key}_event = {verilog(attributes[key])};")
                events.append(f"posedge {key}_event")
                branches.append(f"if ({key}_event) {state} <= {value}; else ")
        lines.append(f"  always @({' or '.join(events)}) {''.join(branches)}{state} <= {next_state};")

    for (state, inverse), attributes in cell["latch"]:
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @(*) if ({verilog(attributes['enable'])}) {state} = {verilog(attributes['data_in'])};"]

    gating = cell["attributes"].get("clock_gating_integrated_cell", "")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: no model for a {gating} clock gate")
        clock = [pin for pin, attributes in pins if attributes.get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin, attributes in pins
                   if attributes.get("clock_gate_enable_pin") == "true"
                   or attributes.get("clock_gate_test_pin") == "true"]
        # Latch open while the clock is low, so the gated clock has no glitch
        lines += ["  reg IQ;", f"  always @(*) if (!{clock[0]}) IQ = {' | '.join(enables)};"]

    for pin, attributes in pins:
        if attributes["direction"] != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if not function:
            raise ValueError(f"{name}/{pin} has no function")
        lines.append(f"  assign {pin} = {verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    """Module names instantiated in the netlists, less those they define."""
    instantiated = set()
    defined = set()
    for path in netlists:
        with open(path) as stream:
            text = stream.read()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        instantiated.update(re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", text, re.M))
    return instantiated - defined - {"module", "input", "output", "wire", "assign"}


def write_models(libs, netlists, out, skip=(), names=()):
    """Models of the cells used in the netlists, and of those named."""
    wanted = (used_cells(netlists) | set(names)) - set(skip)
    cells = read_cells(libs, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise SystemExit(f"no Liberty cell for {len(missing)} modules: {', '.join(missing[:8])}")
    with open(out, "w") as stream:
        stream.write(f"// Generated by {os.path.relpath(sys.argv[0])} from the kit's Liberty\n")
        stream.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            stream.write(cell_model(name, cells[name]) + "\n\n")
    return sorted(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules modelled elsewhere")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    names = write_models(args.lib, args.netlist, args.out, args.skip)
    print(f"CELLS {len(names)} models written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
