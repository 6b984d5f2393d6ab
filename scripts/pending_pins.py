#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pending_pins.py  Pins over a slew limit against the rows that list them
# ----------------------------------------------------------------------

"""A row of the pending list stands for the figure that it states, so a
row that covers a slew check must name every pin that fails under it, and
no pin that does not: else a new failure under the same key would pass as
the listed one.

For each sign-off configuration given (NAME=FOLDER, the folder of its
run), every item of its electrical check that failed is read: a slew item
(slew/MODE/CORNER) by the pins over their limit in that run's slew report
of the mode and corner (timing/MODE/CORNER/max_slew.rpt), the port
buffer item by the ports that its text lists, and the rows
whose key covers NAME:electrical or NAME:electrical:ITEM must name each of
them. Any other failed item of the check, which this script cannot read
pin by pin, fails. For each own check given (KEY=REPORT:LIMIT), the clock
pins over LIMIT ps in the timer's violators report must be named in the
row of KEY. A row names a pin by its full name, standing alone between
spaces, commas, semicolons or brackets; every such name with a '/' in a
covering row must fail under it. A report or row that cannot be read
fails the check."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_transition import ROW, clock_pins_over  # noqa: E402

SLEW_ITEM = re.compile(r"^slew/([^/]+)/([^/]+)$")
PORT_ITEM = re.compile(r"^\d+ ports meet logic with no buffer or pad between: (.+)$")
# A pin named in a row: a token with a '/', between separators
PIN_TOKEN = re.compile(r"(?:^|(?<=[\s,;(]))([^\s,;()]+/[^\s,;()]+)(?=$|[\s,;)])")


def read_pending(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise ValueError(f"{path} line {number} has a key and no reason")
        rows.append((parts[0], parts[1]))
    return rows


def covers(key, name, check, item):
    """Whether a pending key covers an item of a configuration's check"""
    fields = key.split(":")
    if len(fields) == 2:
        return fnmatch.fnmatchcase(name, fields[0]) and fields[1] == check
    if len(fields) == 3:
        return (fnmatch.fnmatchcase(name, fields[0]) and fields[1] == check
                and fnmatch.fnmatchcase(item, fields[2]))
    return False


def named_pins(text):
    return set(PIN_TOKEN.findall(text))


def names(text, wanted):
    """Pins that a row names, and those of the wanted ports and pins
    without a '/' that stand in it as names of their own"""
    tokens = set(re.split(r"[\s,;()]+", text))
    return named_pins(text) | {name for name in wanted if name in tokens}


def slew_violators(report):
    """Pins over their limit in a sign-off run's slew report"""
    pins = set()
    for line in report.read_text().splitlines():
        text = line.strip()
        row = ROW.match(text)
        if row and row.group(5) == "VIOLATED":
            pins.add(row.group(1))
        elif text and text != "max slew" and not text.startswith("Pin ") and set(text) != {"-"} and not row:
            raise ValueError(f"unread line in {report}: '{text}'")
    return pins


def compare(label, failing, rows, faults):
    """Every failing pin named by a row, and every pin a row names failing"""
    if not rows:
        faults.append(f"{label}: {len(failing)} pins fail and no pending row covers them")
        return
    named = set().union(*(names(text, failing) for _, text in rows))
    unnamed = sorted(failing - named)
    if unnamed:
        faults.append(f"{label}: {len(unnamed)} failing pins that the pending row does not name: "
                      + ", ".join(unnamed))
    stale = sorted(named - failing)
    if stale:
        faults.append(f"{label}: the pending row names {len(stale)} pins that do not fail: " + ", ".join(stale))
    print(f"PENDING-PINS {label}: {len(failing)} failing pins, {len(failing & named)} named by "
          f"{', '.join(key for key, _ in rows)}")


def check_signoff(name, folder, pending, faults):
    report = folder / "report.json"
    try:
        checks = json.loads(report.read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        faults.append(f"{name}: cannot read {report}: {error}")
        return
    if "electrical" not in checks:
        faults.append(f"{name}: {report} has no electrical check")
        return
    failing = set()
    failed_items = []
    for item in checks["electrical"].get("items", []):
        if item.get("status") != "fail":
            continue
        failed_items.append(item["name"])
        ports = PORT_ITEM.match(item.get("text", "")) if item["name"] == "port_buffers" else None
        if ports:
            failing |= {port.strip() for port in ports.group(1).split(",")}
            continue
        slew = SLEW_ITEM.match(item["name"])
        if not slew:
            faults.append(f"{name}: failed item electrical:{item['name']} cannot be read pin by pin")
            continue
        path = folder / "timing" / slew.group(1) / slew.group(2) / "max_slew.rpt"
        try:
            pins = slew_violators(path)
        except (OSError, ValueError) as error:
            faults.append(f"{name}: {error}")
            continue
        if not pins:
            faults.append(f"{name}: electrical:{item['name']} failed, and {path} lists no pin over")
        failing |= pins
    if failed_items:
        rows = [(key, text) for key, text in pending
                if any(covers(key, name, "electrical", item) for item in failed_items)]
    else:
        rows = [(key, text) for key, text in pending if covers(key, name, "electrical", "*")
                or key.startswith(f"{name}:electrical:")]
        stale = set().union(*(named_pins(text) for _, text in rows)) if rows else set()
        if stale:
            faults.append(f"{name}: no electrical item fails, and the pending row names " + ", ".join(sorted(stale)))
        print(f"PENDING-PINS {name}: no electrical item fails")
        return
    compare(f"{name}:electrical", failing, rows, faults)


def check_own(key, spec, pending, faults):
    report, _, limit = spec.rpartition(":")
    try:
        over = {pin for _, pin in clock_pins_over(Path(report).read_text().splitlines(), float(limit))}
    except (OSError, ValueError) as error:
        faults.append(f"{key}: cannot read {report}: {error}")
        return
    rows = [(row_key, text) for row_key, text in pending if row_key == key]
    if not over and not rows:
        print(f"PENDING-PINS {key}: no clock pin over {limit} ps")
        return
    compare(key, over, rows, faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--signoff", nargs="*", default=[], metavar="NAME=FOLDER")
    parser.add_argument("--own", nargs="*", default=[], metavar="KEY=REPORT:LIMIT")
    args = parser.parse_args()
    if not args.signoff and not args.own:
        parser.error("nothing to check")

    faults = []
    try:
        pending = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f"PENDING-PINS FAIL: {error}")
        return 1
    for spec in args.signoff:
        name, _, folder = spec.partition("=")
        check_signoff(name, Path(folder), pending, faults)
    for spec in args.own:
        key, _, rest = spec.partition("=")
        check_own(key, rest, pending, faults)

    for fault in faults:
        print(f"PENDING-PINS FAIL: {fault}")
    if faults:
        return 1
    print("PENDING-PINS PASS: every pending row names exactly the pins that fail under it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
