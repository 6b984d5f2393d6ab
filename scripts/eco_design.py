#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py  Design description of an ECO's patched sources
# ----------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path


def point_at_copy(paths, source, missing):
    named = []
    for path in paths:
        copy = source / path
        if copy.is_file():
            named.append(copy.as_posix())
        elif Path(path).is_file():
            named.append(path)
        else:
            missing.append(path)
    return named


def main():
    parser = argparse.ArgumentParser(description="Write a design description whose RTL and bench files "
                                                 "are those of a patched copy of the sources")
    parser.add_argument("design", type=Path, help="the copy's design description")
    parser.add_argument("--source", type=Path, required=True, help="root of the patched copy")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    missing = []
    copied = 0
    for section in (design, design.get("bench") or {}):
        for key in ("files", "inc"):
            if section.get(key):
                section[key] = point_at_copy(section[key], args.source, missing)
                copied += sum(1 for path in section[key] if path.startswith(args.source.as_posix() + "/"))
    if missing:
        print(f"eco design: {len(missing)} named files exist in neither the copy nor the project: "
              f"{' '.join(missing)}")
        return 1
    if copied == 0:
        print(f"eco design: no named file is in the copy {args.source}")
        return 1

    json.dump(design, sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
