#!/usr/bin/env python3
"""Writes the SHA-256 of a stage's inputs to a stamp file, only when they change.

make takes the stamp's date as the date of the inputs' content, so a stage is
redone when its inputs change, not when they are touched.
"""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[], help="a setting that the stage depends on")
    args = parser.parse_args()

    lines = []
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"error: stage input {path} does not exist")
        lines.append(f"{digest(path)}  {path}")
    for setting in args.setting:
        lines.append(f"setting  {setting}")
    text = "\n".join(lines) + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == text:
                return 0
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"inputs changed: {args.stamp}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
