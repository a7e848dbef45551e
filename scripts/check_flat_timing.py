#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from check_common import CannotRun, Report, kit_lefs, platform, run, TREE_STAGES

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"


def corner_libraries(corner):
    """The kit's cell views of one corner and the register files' views, which
    are typical only."""
    folder = platform() / "lib" / "NLDM"
    cells = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            # FF has a second, later SIMPLE RVT view; the first keeps the corners alike.
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {vt} view at {corner} in {folder}")
            cells.append(found[0])
    return cells + [folder / "fakeregfile_128x64.lib", folder / "fakeregfile_64x64.lib"]


def read_views(folder, level):
    """A level's netlist, parasitics and the record of where they came from."""
    folder = Path(folder)
    for name in (f"{level}.v", f"{level}.spef", "views.txt"):
        if not (folder / name).is_file():
            raise CannotRun(f"{folder / name} is missing")
    record = dict(line.split(maxsplit=1) for line in (folder / "views.txt").read_text().splitlines() if line.strip())
    return folder / f"{level}.v", folder / f"{level}.spef", record.get("stage", "unknown"), record.get("parasitics", "unknown")


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] in ("setup", "hold"):
            figures[words[0], words[1]] = None if words[2] == "none" else (float(words[2]), int(words[3]), words[4])
    if not figures:
        raise CannotRun(f"{path} gives no slack")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the top flat through the slices, one session a corner.")
    parser.add_argument("--top-views", default="build/checks/pds/views", help="folder with pds.v, pds.spef and views.txt")
    parser.add_argument("--block-views", default="build/checks/pds_slice/views")
    parser.add_argument("--top", default="pds")
    parser.add_argument("--block", default="pds_slice")
    parser.add_argument("--sdc", default="constraints/pds.func.sdc")
    parser.add_argument("--tool", default="sta -no_init -exit", help="timer command line, the script is appended")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--liberty", action="append",
                        help="replaces the kit's views; give once a file, with {corner} for the corner's name")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    report = Report("check_flat_timing", args.top, args.pending)

    def body():
        top_netlist, top_spef, top_stage, top_kind = read_views(args.top_views, args.top)
        block_netlist, block_spef, block_stage, block_kind = read_views(args.block_views, args.block)
        instances = re.findall(rf"^\s*{args.block}\s+(\S+)\s*\(", top_netlist.read_text(), re.M)
        if not instances:
            raise CannotRun(f"{top_netlist} has no instance of {args.block}")
        propagated = top_stage in TREE_STAGES and block_stage in TREE_STAGES
        print(f"{args.top}: {top_netlist} ({top_stage}) with {', '.join(instances)} from {block_netlist} ({block_stage})")
        report.note(f"parasitics {top_kind} at the top and {block_kind} in the slices"
                    + ("" if "estimated" not in (top_kind, block_kind) else ", so the figures are estimates until both levels are routed"))
        report.note("clocks propagated" if propagated else "clocks ideal, since a level has no clock tree yet")

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for corner in args.corners:
            prefix = out / corner
            for stale in out.glob(f"{corner}.*"):
                stale.unlink()
            environment = dict(os.environ, CORNER=corner, OUT_PREFIX=str(prefix), TOP=args.top,
                               LIBS=" ".join(str(path).replace("{corner}", corner)
                                             for path in args.liberty or corner_libraries(corner)),
                               LEFS=" ".join(map(str, kit_lefs())), SDC=args.sdc, PROPAGATED=str(int(propagated)),
                               TOP_NETLIST=str(top_netlist), TOP_SPEF=str(top_spef), BLOCK_NETLIST=str(block_netlist),
                               BLOCK_SPEF=str(block_spef), BLOCK_INSTANCES=" ".join(instances))
            with open(f"{prefix}.log", "w") as log:
                result = subprocess.run(shlex.split(args.tool) + [str(SCRIPT)], env=environment, stdout=log,
                                        stderr=subprocess.STDOUT)
            if result.returncode != 0 or not Path(f"{prefix}.txt").is_file():
                raise CannotRun(f"the {corner} session ended with {result.returncode}, see {prefix}.log")
            for (check, clock), figure in sorted(read_figures(f"{prefix}.txt").items()):
                if figure is None:
                    report.item(f"{corner}/{check}/{clock}", False, "no timed path")
                    continue
                slack, failing, endpoint = figure
                report.item(f"{corner}/{check}/{clock}", slack >= 0,
                            f"worst {slack:.1f} ps at {endpoint}, {failing} endpoints below 0")
        return report.finish("FLAT TIMING", f" ({top_stage} top, {block_stage} slices)")

    return run("FLAT TIMING", args.top, body)


if __name__ == "__main__":
    sys.exit(main())
