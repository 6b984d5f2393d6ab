#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_verdict.py  Verdict of a sign-off run from its summary
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

STEP_LINE = re.compile(r"^(\S+)\s+(pass|FAIL)\s+\(make \S+, \S+\)$")
LEVEL_LINE = re.compile(r"^signoff-(\S+)\s+(SIGNOFF [A-Z]+|no verdict)\s+\(\S+\)$")


def main():
    parser = argparse.ArgumentParser(description="Exit 0 only when every step passes and every level "
                                                 "reads SIGNOFF PASS")
    parser.add_argument("summary", type=Path)
    parser.add_argument("--steps", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    args = parser.parse_args()

    if not args.summary.is_file():
        print(f"signoff verdict: no summary at {args.summary}")
        return 1

    results = {}
    faults = []
    for number, line in enumerate(args.summary.read_text().splitlines(), 1):
        if not line.strip():
            continue
        step = STEP_LINE.match(line)
        level = LEVEL_LINE.match(line)
        if level:
            key, result = f"signoff-{level.group(1)}", level.group(2)
        elif step:
            key, result = step.group(1), step.group(2)
        else:
            faults.append(f"line {number} not understood: {line!r}")
            continue
        if key in results:
            faults.append(f"{key} listed twice")
        results[key] = result

    expected = {step: "pass" for step in args.steps}
    expected.update({f"signoff-{level}": "SIGNOFF PASS" for level in args.levels})
    for key, wanted in expected.items():
        if key not in results:
            faults.append(f"{key} has no result")
        elif results[key] != wanted:
            faults.append(f"{key} reads {results[key]}")
    for key in sorted(set(results) - set(expected)):
        faults.append(f"{key} is not a step of this run")

    for fault in faults:
        print(f"signoff verdict: {fault}")
    passed = sum(1 for key, wanted in expected.items() if results.get(key) == wanted)
    print(f"signoff verdict: {passed} of {len(expected)} steps and levels pass")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
