#!/usr/bin/env python3
"""Copies the sources, applies release patches to the copy in order and points its design descriptions at it."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ("rtl", "tb", "model", "tests/model", "design.json", "designs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, action="append", help="a patch, applied in the order given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in SOURCES:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, out / name)

    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i",
                                 str(Path(patch).resolve())], cwd=out, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or list(out.rglob("*.rej")):
            sys.exit(f"error: {patch} does not apply to the sources\n{result.stderr}")

    # Source paths count from the project's root.
    prefix = out.as_posix().rstrip("/") + "/"
    for description in [out / "design.json", *sorted((out / "designs").glob("*.json"))]:
        design = json.loads(description.read_text())
        design["files"] = [prefix + name for name in design["files"]]
        if design.get("bench"):
            design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
        if design.get("model"):
            design["model"] = prefix + design["model"]
        description.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
