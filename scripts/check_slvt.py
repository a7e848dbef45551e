#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_common import CannotRun, Report, latest, run, stage_of

LIMIT = 0.35
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    """Master of every instance of a DEF or a Verilog netlist."""
    text = Path(path).read_text()
    if Path(path).suffix == ".def":
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise CannotRun(f"{path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)
    return re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a level's latest netlist or DEF.")
    parser.add_argument("level", choices=("pds_slice", "pds"))
    parser.add_argument("--netlist", help="DEF or Verilog; default: the latest stage's DEF under build/LEVEL")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    report = Report("check_slvt", args.level, args.pending)

    def body():
        path, stage = (Path(args.netlist), stage_of(args.netlist)) if args.netlist else latest(args.level, "def")
        count = Counter()
        for master in masters(path):
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if match and not master.startswith(PHYSICAL):
                count[FLAVORS[match[1]]] += 1
        total = sum(count.values())
        if total == 0:
            raise CannotRun(f"{path} holds no standard cell of the kit")
        print(f"{args.level}: {path} ({stage})")
        share = count["SLVT"] / total
        flavors = ", ".join(f"{count[name]} {name}" for name in FLAVORS.values())
        report.item("slvt_share", share <= LIMIT, f"{100 * share:.1f}% of {total} cells are SLVT ({flavors}; "
                    f"taps, fill and decap left out; {100 * LIMIT:.0f}% at most)")
        return report.finish("SLVT", f" ({stage})")

    return run("SLVT", args.level, body)


if __name__ == "__main__":
    sys.exit(main())
