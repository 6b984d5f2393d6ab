#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_manifest.py  Size and checksum of every hand-off file
# ----------------------------------------------------------------------

"""Writes the manifest of a hand-off folder to standard output: one row a
file, with its size in bytes and its SHA-256, in the order given. Exits 1,
after naming every such file, when a listed file is missing or empty, or
when a name leaves the folder."""

import argparse
import hashlib
import sys
from pathlib import Path


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("files", nargs="+", help="files of the folder, relative to it")
    parser.add_argument("--title", default="Hand-off", help="first line of the manifest")
    parser.add_argument("--note", action="append", default=[], help="line of notes under the title")
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    faults = []
    rows = []
    for name in args.files:
        path = (folder / name).resolve()
        if folder not in path.parents:
            faults.append(f"{name} lies outside {args.folder}")
        elif not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
        else:
            rows.append((name, path.stat().st_size, checksum(path)))

    if faults:
        for fault in faults:
            print(f"MANIFEST-FAIL: {fault}")
        sys.exit(1)

    width = max(len(name) for name, _, _ in rows)
    print(f"# {args.title}")
    for note in args.note:
        print(f"# {' '.join(note.split())}")
    print(f"# {'file':<{width}}  {'bytes':>12}  sha256")
    for name, size, digest in rows:
        print(f"{name:<{width}}  {size:>12}  {digest}")


if __name__ == "__main__":
    main()
