#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

import check_floorplan as floorplan
from check_common import CannotRun, Report, kit_lefs, latest, run, spare_name, stage_of, ROUTED_STAGES

TARGET = 0.53
TOLERANCE = 0.005
WITHOUT_SPARES = 0.525
CHANNEL_UM = 12.0


def check_slice(report, layout, masters):
    core = floorplan.core_box(layout, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas, spares = defaultdict(float), 0
    for name, component in layout["components"].items():
        width, height = masters[component["master"]]["size"]
        kind = floorplan.kind(masters, component["master"])
        areas[kind] += width * height
        if kind == "cell" and spare_name(name):
            areas["spare"] += width * height
            spares += 1
    used = areas["cell"] + areas["tap"] + areas["macro"]
    report.item("utilization", abs(used / core_area - TARGET) <= TOLERANCE,
                f"{100 * used / core_area:.1f}% ({areas['cell']:.0f} um2 of cells{' with the spares' if spares else ''}, "
                f"{areas['tap']:.0f} of taps and "
                f"{areas['macro']:.0f} of macros over a {core_area:.0f} um2 core; fill left out; target "
                f"{100 * TARGET:.0f}% within {100 * TOLERANCE:.1f} points)")

    # Without spares
    without = (used - areas["spare"]) / core_area
    text = f"{areas['spare']:.1f} um2 of {spares} spares taken out" if spares else "no spares in the layout"
    report.item("utilization/without_spares", without >= WITHOUT_SPARES,
                f"{100 * without:.2f}% ({text}; {100 * WITHOUT_SPARES:.1f}% at least)")


def check_top(report, layout, masters):
    boxes = {name: floorplan.box_of(layout, masters, name) for name, component in layout["components"].items()
             if component["master"] == "pds_slice"}
    if len(boxes) != 4:
        raise CannotRun(f"{len(boxes)} slices placed in the DEF, not 4")
    middle = (layout["die"][1] + layout["die"][3]) / 2
    for row in ("north", "south"):
        names = sorted((name for name, box in boxes.items() if (box[1] > middle) == (row == "north")),
                       key=lambda name: boxes[name][0])
        if len(names) != 2:
            raise CannotRun(f"the {row} row holds {len(names)} slices, not 2")
        west, east = (boxes[name] for name in names)
        width = east[0] - west[2]
        report.item(f"channel/{row}", 0 < width <= CHANNEL_UM,
                    f"{width:.2f} um between {names[0]} and {names[1]} ({CHANNEL_UM:g} at most)")


def main():
    parser = argparse.ArgumentParser(description="Slice utilization and top channel widths from a DEF.")
    parser.add_argument("level", choices=("pds_slice", "pds"))
    parser.add_argument("--def", dest="def_file", help="default: the latest stage's DEF under build/LEVEL")
    parser.add_argument("--lef", action="append", help="replaces the kit's LEFs and the slice abstract; give once a file")
    parser.add_argument("--block-lef", default="build/pds_slice/abstract/pds_slice.lef", help="the slice abstract, for the top")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    report = Report("check_utilization", args.level, args.pending)

    def body():
        path, stage = (Path(args.def_file), stage_of(args.def_file)) if args.def_file else latest(args.level, "def")
        lefs = args.lef or kit_lefs() + ([Path(args.block_lef)] if args.level == "pds" else [])
        masters = floorplan.read_lefs(lefs)
        layout = floorplan.read_def(path)
        print(f"{args.level}: {path} ({stage})")
        if stage not in ROUTED_STAGES + ("unknown",):
            report.note(f"the {stage} database stands in for the routed one, which is not built yet")
        if args.level == "pds_slice":
            check_slice(report, layout, masters)
        else:
            check_top(report, layout, masters)
        return report.finish("UTILIZATION", f" ({stage})")

    return run("UTILIZATION", args.level, body)


if __name__ == "__main__":
    sys.exit(main())
