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


def region(boxes, low):
    """The area that boxes cover at and above y = low, as sorted elementary cells on a grid of 0.1 nm."""
    clipped = []
    for box in boxes:
        x0, y0, x1, y1 = (round(float(value) * 10000) for value in box)
        y0 = max(y0, round(low * 10000))
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    ys = sorted({y for box in clipped for y in (box[1], box[3])})
    cells = set()
    for x0, y0, x1, y1 in clipped:
        for i in range(xs.index(x0), xs.index(x1)):
            for j in range(ys.index(y0), ys.index(y1)):
                cells.add((xs[i], ys[j], xs[i + 1], ys[j + 1]))
    return merged(cells)


def merged(cells):
    """Cells joined along x within each row band, so that equal areas compare equal however they were cut."""
    rows = {}
    for x0, y0, x1, y1 in cells:
        rows.setdefault((y0, y1), []).append((x0, x1))
    runs = set()
    for (y0, y1), spans in rows.items():
        spans.sort()
        start, end = spans[0]
        for x0, x1 in spans[1:]:
            if x0 <= end:
                end = max(end, x1)
            else:
                runs.add((start, end, y0, y1))
                start, end = x0, x1
        runs.add((start, end, y0, y1))
    columns = {}
    for x0, x1, y0, y1 in runs:
        columns.setdefault((x0, x1), []).append((y0, y1))
    result = set()
    for (x0, x1), spans in columns.items():
        spans.sort()
        start, end = spans[0]
        for y0, y1 in spans[1:]:
            if y0 <= end:
                end = max(end, y1)
            else:
                result.add((x0, start, x1, end))
                start, end = y0, y1
        result.add((x0, start, x1, end))
    return result


def main():
    parser = argparse.ArgumentParser(description="A LEF abstract against the released one: size, pins and routing-layer obstructions must agree.")
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--macro", default="pds_slice")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--pin-band", type=float, metavar="UM",
                        help="a new layout of the level: on the pin layers, compare the area that obstructions "
                             "cover above this height from the pin edge, and only count the shapes below it")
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
            pin_layer = any(layer in shapes for _, shapes in new_pins.values())
            if args.pin_band is not None and pin_layer:
                same = region(before, args.pin_band) == region(after, args.pin_band)
                report.item(f"obstruction {layer}", same, f"area above the {args.pin_band} um pin band "
                            + ("as released" if same else "differs from the release"))
                inside = [box for box in after if float(box[1]) < args.pin_band]
                released_inside = [box for box in before if float(box[1]) < args.pin_band]
                report.note(f"{layer} in the pin band: {len(inside)} shapes, released {len(released_inside)}, not judged")
                continue
            report.item(f"obstruction {layer}", before == after, f"{len(after)} shapes, released {len(before)}")
        return report.finish("ABSTRACT")

    return run("ABSTRACT", args.macro, body)


if __name__ == "__main__":
    sys.exit(main())
