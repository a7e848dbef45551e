#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_common import CannotRun, Report, run

# Threshold-voltage implant layers follow the cells under the abstract, so a
# change of cells moves them without changing what the level above sees.
IMPLANT = re.compile(r"^(R|L|SL)VT[NP]$")


def read_abstract(path, macro):
    """Pins with their direction and shapes by layer, and obstructions by layer."""
    text = Path(path).read_text()
    found = re.search(rf"^MACRO\s+{re.escape(macro)}\b(.*?)^END\s+{re.escape(macro)}\b", text, re.S | re.M)
    if not found:
        raise CannotRun(f"{path} has no macro {macro}")
    body = found[1]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CannotRun(f"{macro} in {path} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
        pins[pin[1]] = (direction[1] if direction else None, shapes(pin[2]))
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
    return (size[1], size[2]), pins, shapes(obstruction[1]) if obstruction else {}


def shapes(text):
    layers, layer = {}, None
    for line in text.splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if named:
            layer = named[1]
            layers.setdefault(layer, [])
            continue
        rect = re.match(r"\s*RECT\s+(.*?)\s*;", line)
        if rect:
            if layer is None:
                raise CannotRun(f"a RECT stands before any LAYER: {line.strip()}")
            layers[layer].append(tuple(rect[1].split()))
    return {name: sorted(boxes) for name, boxes in layers.items()}


def main():
    parser = argparse.ArgumentParser(description="An ECO's LEF abstract against the released one: pins and routing layers must agree.")
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--macro", default="pds_slice")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    def body():
        report = Report("abstract", args.macro, args.pending)
        size, pins, obstructions = read_abstract(args.released, args.macro)
        new_size, new_pins, new_obstructions = read_abstract(args.changed, args.macro)
        report.item("size", size == new_size, f"{' x '.join(new_size)} um, released {' x '.join(size)} um")
        moved = sorted(name for name in set(pins) | set(new_pins) if pins.get(name) != new_pins.get(name))
        report.item("pins", not moved, f"{len(new_pins)} pins, {len(moved)} differ" + (f": {', '.join(moved[:4])}" if moved else ""))
        for layer in sorted(set(obstructions) | set(new_obstructions)):
            before, after = obstructions.get(layer, []), new_obstructions.get(layer, [])
            if IMPLANT.match(layer):
                if before != after:
                    report.note(f"implant layer {layer}: {len(after)} shapes, released {len(before)}, not judged")
                continue
            report.item(f"obstruction {layer}", before == after, f"{len(after)} shapes, released {len(before)}")
        return report.finish("ABSTRACT")

    return run("ABSTRACT", args.macro, body)


if __name__ == "__main__":
    sys.exit(main())
