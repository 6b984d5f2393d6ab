#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_share.py  Threshold voltage mix of a placed level
# ----------------------------------------------------------------------

"""Counts the standard cells of a DEF by threshold flavour and exits 1 when
the SLVT share passes its limit. Taps, fill, decap and macros are not
counted."""

import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"VT-FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent of cells")
    parser.add_argument("--skip", default=r"(TAPCELL|FILLER|DECAP)\w*|fakeregfile\w*",
                        help="masters that are not counted")
    args = parser.parse_args()

    skip = re.compile(args.skip)
    flavours = Counter()
    in_components = False
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
            if not match or skip.fullmatch(match.group(1)):
                continue
            flavour = re.search(r"_ASAP7_75t_(\w+)$", match.group(1))
            flavours[flavour.group(1) if flavour else "other"] += 1

    cells = sum(flavours.values())
    if not cells:
        fail(f"{args.def_file} has no standard cells")
    shares = {flavour: 100.0 * count / cells for flavour, count in flavours.items()}
    print(f"{'flavour':<10}{'cells':>8}{'share':>9}")
    for flavour in sorted(flavours):
        print(f"{flavour:<10}{flavours[flavour]:>8}{shares[flavour]:>8.1f}%")
    slvt = shares.get("SL", 0.0)
    if slvt > args.max_slvt:
        fail(f"SLVT is {slvt:.1f}% of {cells} cells, over {args.max_slvt:.1f}%")
    print(f"VT PASS SLVT {slvt:.1f}% of {cells} cells")


if __name__ == "__main__":
    main()
