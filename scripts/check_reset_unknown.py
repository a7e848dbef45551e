#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

import cell_models
from check_common import CannotRun, Report, run

TESTBENCH = Path(__file__).resolve().parent / "reset_unknown_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the RTL top from reset: no control output may be unknown.")
    parser.add_argument("--design", default="design.json", help="the RTL files in order, under 'files'")
    parser.add_argument("--files", nargs="+", help="replaces the design's files")
    parser.add_argument("--models", nargs="*", default=sorted(map(str, Path("rtl/sim").glob("*.sv"))),
                        help="simulation models of the macros")
    parser.add_argument("--liberty", action="append", help="replaces the kit's typical views; give once a file")
    parser.add_argument("--simulator", default="tools/simulate.sh", help="command line; the top and the files are appended")
    parser.add_argument("--out", default="build/checks/reset_unknown")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    report = Report("check_reset_unknown", "pds", args.pending)

    def body():
        files = args.files or json.loads(Path(args.design).read_text())["files"]
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        # The RTL instantiates a few of the kit's cells (clock gate, reset
        # synchronizer flops), which get models written from Liberty.
        cells = {name for path in files for name in re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", Path(path).read_text())}
        cell_models.write_models(out / "cells.v", cells, args.liberty or cell_models.kit_libraries())
        command = shlex.split(args.simulator) + ["reset_unknown_tb", str(out / "cells.v"), *files, *args.models,
                                                   str(TESTBENCH)]
        result = subprocess.run(command, capture_output=True, text=True)
        (out / "log.txt").write_text(result.stdout + result.stderr)
        match = re.search(r"^RESULT (.*)$", result.stdout, re.M)
        if result.returncode != 0 or not match:
            raise CannotRun(f"the simulation ended with {result.returncode} and no result, see {out / 'log.txt'}")
        counts = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", match[1])}
        first = re.findall(r"^UNKNOWN (.*)$", result.stdout, re.M)
        print(f"pds: {len(files)} RTL files, {len(args.models)} memory models and {len(cells)} cell models, {counts['core_samples']} clk_core and "
              f"{counts['register_samples']} clk_reg samples from the fourth cycle of reset on")
        report.item("unknown", counts["unknown"] == 0,
                    f"{counts['unknown']} samples with hdr_ready, evt_ready, dec_valid, ack_valid, cls_valid or reg_ack unknown"
                    + (f", first at {first[0]}" if first else ""))
        report.item("traffic", counts["decisions"] > 0 and counts["register_acks"] == 3,
                    f"{counts['decisions']} decisions, {counts['acknowledgments']} acknowledgments and {counts['closes']} "
                    f"close records taken, {counts['register_acks']} of 3 register accesses acknowledged")
        return report.finish("RESET UNKNOWN")

    return run("RESET UNKNOWN", "pds", body)


if __name__ == "__main__":
    sys.exit(main())
