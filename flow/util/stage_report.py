#!/usr/bin/env python3
"""Report of one layout stage of a level: slack, named paths, clocks, utilization and cell counts."""

import glob
import os
import re
import subprocess
import sys

from path_summary import format_summary, summarize


def read(path):
    return open(path).read() if os.path.isfile(path) else ""


HEADINGS = {
    "place": "Placement of {top} at the SS corner, ideal clocks, scan flops, clock gates, derates and uncertainty in",
    "cts": "Clock tree of {top}: propagated clocks on placement estimates, setup and hold at SS and FF",
    "route": "Global route of {top}: propagated clocks on global-route estimates, setup and hold at SS and FF",
    "final": "Detailed route of {top}: propagated clocks on extracted wires, setup and hold at SS and FF",
}


def main():
    stage_dir, top = sys.argv[1], sys.argv[2]
    stage = os.path.basename(os.path.normpath(stage_dir))
    worst = re.search(r"(-?\d+(\.\d+)?)", read(os.path.join(stage_dir, "worst_slack.txt")))
    tns = re.search(r"(-?\d+(\.\d+)?)", read(os.path.join(stage_dir, "tns.txt")))
    if not worst or not tns:
        print("error: no slack figures in", stage_dir)
        return 1

    print(HEADINGS.get(stage, "{top} after " + stage).format(top=top) + "\n")
    print("TIMING")
    print(f"worst setup slack (ps)                       {worst.group(1)}")
    print(f"total negative slack (ps)                    {tns.group(1)}")
    hold = re.search(r"(-?\d+(\.\d+)?)", read(os.path.join(stage_dir, "worst_hold_slack.txt")))
    hold_tns = re.search(r"(-?\d+(\.\d+)?)", read(os.path.join(stage_dir, "hold_tns.txt")))
    if hold and hold_tns:
        print(f"worst hold slack (ps)                        {hold.group(1)}")
        print(f"total negative hold slack (ps)               {hold_tns.group(1)}")
    rules = read(os.path.join(stage_dir, "design_rules.txt")).strip()
    print(f"slew, capacitance and fanout                 {'clean' if not rules else 'violations, see design_rules.txt'}")
    clocks = read(os.path.join(stage_dir, "clocks.txt")).rstrip()
    if clocks:
        print()
        print("CLOCKS (midway between early and late arrival)")
        print(clocks)
    extra = read(os.path.join(stage_dir, "route.txt")).rstrip()
    if extra:
        print()
        print("ROUTING")
        print(extra)
    print()
    print("PATHS")
    for path_file in [os.path.join(stage_dir, "worst_paths.txt")] + sorted(glob.glob(os.path.join(stage_dir, "path_*.txt"))):
        label = os.path.basename(path_file)[:-4].replace("path_", "")
        print(format_summary(label, summarize(read(path_file))))
    print()
    print("UTILIZATION")
    print(read(os.path.join(stage_dir, "utilization.txt")).rstrip())
    print()
    print("CELLS")
    stats = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "cell_stats.py"),
                            os.path.join(stage_dir, f"{top}.def"), "--max-slvt", "35"], capture_output=True, text=True)
    print(stats.stdout.rstrip())
    return stats.returncode


if __name__ == "__main__":
    sys.exit(main())
