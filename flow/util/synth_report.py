#!/usr/bin/env python3
"""Synthesis report of one level: cells, flops, SLVT share and the named paths."""

import glob
import os
import re
import subprocess
import sys

from path_summary import format_summary, summarize

MAX_SLVT_PERCENT = 35.0


def main():
    stage_dir, top = sys.argv[1], sys.argv[2]
    netlist = os.path.join(stage_dir, f"{top}.v")
    stats = subprocess.run(
        [sys.executable, os.path.join(os.path.dirname(__file__), "cell_stats.py"), netlist, "--top", top,
         "--max-slvt", str(MAX_SLVT_PERCENT)],
        capture_output=True, text=True)

    print(f"Synthesis of {top} at the SS corner\n")
    print("CELLS")
    print(stats.stdout.rstrip())
    print()
    results = os.path.join(stage_dir, "results.txt")
    if os.path.isfile(results):
        print("RESULTS")
        for line in open(results):
            if not line.startswith("#"):
                print(line.rstrip())
        print()

    print("PATHS")
    for label_file in [os.path.join(stage_dir, "worst_paths.txt")] + sorted(glob.glob(os.path.join(stage_dir, "path_*.txt"))):
        label = os.path.basename(label_file)[:-4].replace("path_", "")
        print(format_summary(label, summarize(open(label_file).read())))
    print()
    print(f"Full paths: {stage_dir}/worst_paths.txt and path_*.txt. Wide nets stand there unbuffered;")
    print(f"{stage_dir}/estimate.txt times them with the buffers that layout adds.")
    if stats.returncode != 0:
        print(stats.stderr.rstrip())
        return stats.returncode
    return 0


if __name__ == "__main__":
    sys.exit(main())
