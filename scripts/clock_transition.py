#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_transition.py  Clock nets' transition limit on a timing report
# ----------------------------------------------------------------------

"""Reads the maximum slew section of a violators report of the timer
(report_check_types -max_slew -violators) and exits 1 when any pin whose
limit is the clock nets' limit is over it. The timer gives the clock
nets' pins the limit that the constraints set on clock paths (40 ps) and
other pins the data limit (80 ps), so the limit column tells them apart.
The timer writes no section when no pin is over any limit; any other line
in the section that does not read as a pin fails the check."""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)$")


def fail(message):
    print(f"CLOCK-TRANSITION-FAIL: {message}")
    sys.exit(1)


def slew_rows(lines):
    """(pin, limit, slew) of every row of the report's maximum slew section;
    raises ValueError on a line of the section that does not read as a pin"""
    rows = []
    in_slew = False
    for line in lines:
        text = line.strip()
        if text == "max slew":
            in_slew = True
            continue
        if re.match(r"^max \w+$", text):
            in_slew = False
            continue
        if not in_slew or not text or text.startswith("Pin ") or set(text) == {"-"}:
            continue
        row = ROW.match(text)
        if not row:
            raise ValueError(f"unread line in the slew section: '{text}'")
        rows.append((row.group(1), float(row.group(2)), float(row.group(3))))
    return rows


def clock_pins_over(lines, limit):
    """(slew, pin) of the clock nets' pins over limit, worst first"""
    over = {(slew, pin) for pin, pin_limit, slew in slew_rows(lines)
            if abs(pin_limit - limit) < 1e-6 and slew > pin_limit}
    return sorted(over, reverse=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="violators report of the timer")
    parser.add_argument("--limit", type=float, required=True, help="clock nets' transition limit, ps")
    parser.add_argument("--name", default="", help="level and corner named in the result")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.report}: {error}")

    try:
        over = clock_pins_over(lines, args.limit)
    except ValueError as error:
        fail(str(error))
    label = f" ({args.name})" if args.name else ""
    if over:
        worst = ", ".join(f"{pin} {slew:.1f} ps" for slew, pin in over[:3])
        print(f"CLOCK TRANSITION{label}: {len(over)} clock pins over {args.limit:g} ps, worst {worst}")
        sys.exit(1)
    print(f"CLOCK TRANSITION{label}: no clock pin over {args.limit:g} ps")


if __name__ == "__main__":
    main()
