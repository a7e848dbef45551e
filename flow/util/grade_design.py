#!/usr/bin/env python3
"""Writes a speed grade's design descriptions from release 1.1's patched copy."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="folder of the patched copy (design.json, designs/)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--constraints", required=True, help="folder of the grade's constraints")
    parser.add_argument("--settings", required=True, help="folder of the grade's flow settings")
    args = parser.parse_args()

    source = Path(args.source)
    out = Path(args.out)
    (out / "designs").mkdir(parents=True, exist_ok=True)
    for description in [source / "design.json", *sorted((source / "designs").glob("*.json"))]:
        design = json.loads(description.read_text())
        clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
        if len(clocks) != 1:
            raise SystemExit(f"error: {description} has no clock {args.clock}")
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns
        level = design["top"]
        design["flow"] = {"config": f"{args.settings}/{level}.tcl", "sdc": [f"{args.constraints}/{level}.func.sdc"]}
        target = out / description.relative_to(source)
        target.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
