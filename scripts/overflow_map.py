#!/usr/bin/env python3
"""Where the global router's overflow lies: each overflowing gcell edge of a
route stage's congestion report, placed against the register files (and, at
the top, the slices and the spine) of the stage's DEF, with the nets through
it and the units that those nets join. A line of the report that does not
parse stops the script."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import check_floorplan as floorplan
from check_common import kit_lefs

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion\n"
                   r"\tsrcs:(?P<nets>( net:\S+)*)\n"
                   r"\tcomment: capacity:(?P<capacity>\d+) usage:(?P<usage>\d+) congestion:(?P<over>\d+)\n"
                   r"\tbbox = \((?P<x0>[\d.]+), (?P<y0>[\d.]+)\) - \((?P<x1>[\d.]+), (?P<y1>[\d.]+)\) on Layer (?P<layer>\S+)\n")
LAYER_ROW = re.compile(r"^(M\d+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$")
NEAR_UM = 3.0
BIN_UM = 10.0


class CannotParse(Exception):
    pass


def read_congestion(path):
    text = Path(path).read_text()
    edges = []
    position = 0
    for match in ENTRY.finditer(text):
        if text[position:match.start()].strip():
            raise CannotParse(f"{path}: unparsed text before offset {match.start()}: {text[position:match.start()][:80]!r}")
        position = match.end()
        edges.append({
            "direction": match.group(1).lower(),
            "nets": [net[len("net:"):] for net in match.group("nets").split()],
            "capacity": int(match.group("capacity")), "usage": int(match.group("usage")), "over": int(match.group("over")),
            "box": tuple(float(match.group(key)) for key in ("x0", "y0", "x1", "y1")),
            "layer": match.group("layer"),
        })
    if text[position:].strip():
        raise CannotParse(f"{path}: unparsed text at offset {position}: {text[position:][:80]!r}")
    return edges


def first_route_layers(log):
    """Per-layer congestion of the last 'Final congestion report' table in a log, if any."""
    if not log or not Path(log).is_file():
        return None
    tables = Path(log).read_text().split("Final congestion report:")
    if len(tables) < 2:
        return None
    rows = {}
    for line in tables[-1].splitlines()[3:]:
        match = LAYER_ROW.match(line.strip())
        if match:
            rows[match.group(1)] = int(match.group(6))
        elif line.startswith("Total") or (line.strip() and not line.startswith("-")):
            break
    return rows


def unit_of(instance):
    """The unit of an instance that keeps its RTL name; synthesis and layout
    name the rest of the cells anew, without a unit."""
    name = instance.replace("\\", "")
    return name.split(".")[0] if "." in name else None


def region(centre, macros, boxes, masters, layout, level):
    """Where an edge lies against the register files and, at the top, the slices and the spine."""
    x, y = centre
    for name in macros:
        x0, y0, x1, y1 = boxes[name]
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over {name}"
    for name in macros:
        component = layout["components"][name]
        side = floorplan.pin_side(masters[component["master"]])
        if side is None:
            continue
        side = floorplan.FLIPS[component["place"][2]].get(side, side)
        x0, y0, x1, y1 = boxes[name]
        edge = x0 if side == "left" else x1 if side == "right" else None
        if edge is not None and abs(x - edge) <= NEAR_UM and y0 - NEAR_UM <= y <= y1 + NEAR_UM:
            return f"at the pin edge of {name}"
    for name in macros:
        x0, y0, x1, y1 = boxes[name]
        if x0 - NEAR_UM <= x <= x1 + NEAR_UM and (y0 - 2 * NEAR_UM <= y < y0 or y1 < y <= y1 + 2 * NEAR_UM):
            return f"below or above {name}"
    if level == "pds":
        for name, component in layout["components"].items():
            if component["master"] == "pds_slice":
                x0, y0, x1, y1 = floorplan.box_of(layout, {"pds_slice": masters["pds_slice"]}, name)
                if x0 <= x <= x1 and y0 <= y <= y1:
                    return f"over {name}"
        return "in the spine or a channel, away from the register files"
    return "in the rows, away from the register files"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage_dir", help="a route stage folder: congestion.rpt, LEVEL.def and log.txt")
    parser.add_argument("level", choices=("pds_slice", "pds"))
    parser.add_argument("--lef", action="append", help="replaces the kit's LEFs and the slice abstract")
    parser.add_argument("--block-lef", default="build/pds_slice/abstract/pds_slice.lef")
    args = parser.parse_args()
    stage = Path(args.stage_dir)
    try:
        edges = read_congestion(stage / "congestion.rpt")
        lefs = args.lef or kit_lefs() + ([Path(args.block_lef)] if args.level == "pds" else [])
        masters = floorplan.read_lefs(lefs)
        layout = floorplan.read_def(stage / f"{args.level}.def")
    except (OSError, CannotParse, KeyError, ValueError) as error:
        print(f"OVERFLOW MAP CANNOT RUN {args.level}: {error}")
        return 2
    macros = sorted(name for name, component in layout["components"].items()
                    if component["master"].startswith("fakeregfile"))
    boxes = {name: floorplan.box_of(layout, masters, name) for name in macros}

    print(f"Global-route overflow of {args.level} in {stage}: {len(edges)} gcell edges over the adjusted capacity, "
          f"{sum(edge['over'] for edge in edges)} tracks in all, at most {max((e['over'] for e in edges), default=0)} on one edge")
    directions = Counter(edge["direction"] for edge in edges)
    print("by direction: " + ", ".join(f"{count} {direction}" for direction, count in sorted(directions.items())))
    layers = first_route_layers(stage / "log.txt")
    if layers is not None:
        print("by layer, first global route of the stage (before repair): "
              + ", ".join(f"{layer} {count}" for layer, count in layers.items() if count))

    print("\nby region")
    regions = Counter(region(((e["box"][0] + e["box"][2]) / 2, (e["box"][1] + e["box"][3]) / 2),
                             macros, boxes, masters, layout, args.level) for e in edges)
    for name, count in regions.most_common():
        print(f"  {count:5d}  {name}")

    print(f"\nby {BIN_UM:g} um square (lower left corner), the five fullest")
    squares = Counter((int(e["box"][0] // BIN_UM * BIN_UM), int(e["box"][1] // BIN_UM * BIN_UM)) for e in edges)
    for (x, y), count in squares.most_common(5):
        print(f"  {count:5d}  ({x}, {y})")

    crossings = Counter(net for edge in edges for net in edge["nets"])
    units = Counter()
    unit_nets = defaultdict(set)
    for net in crossings:
        pins = layout["nets"].get(net)
        if pins is None:
            joined = {"(not found in the DEF)"}
        else:
            joined = {unit_of(instance) for instance, _ in pins if instance != "PIN"} - {None}
            if any(instance == "PIN" for instance, _ in pins):
                joined.add("(ports)")
        for unit in joined or {"(cells without a unit name only)"}:
            units[unit] += crossings[net]
            unit_nets[unit].add(net)
    print(f"\nnets through the overflowing edges: {len(crossings)}, on {sum(crossings.values())} edge crossings")
    print("units that those nets join, by edge crossings (a net joining two units counts for both)")
    for unit, count in units.most_common(8):
        print(f"  {count:5d}  {unit} ({len(unit_nets[unit])} nets)")
    print("nets through the most overflowing edges")
    for net, count in crossings.most_common(5):
        print(f"  {count:5d}  {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
