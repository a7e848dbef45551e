#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SLICE = re.compile(r"^(u_slice\d+)/(.*)$")
READY_INPUTS = ("cls_ready", "ack_ready")

SLICE_UNITS = {"u_ctx_update": "update loop", "u_lookup": "lookup", "u_free_list": "free list"}
SLICE_CLASSES = ["update loop", "lookup", "free list", "slice ports", "other slice"]
TOP_START_UNITS = {"u_hdr_in": "hash", "u_evt_in": "event input"}
TOP_CLASSES = [f"slice internal: {label}" for label in SLICE_CLASSES] + [
    "dispatch", "hash", "event input", "ready inputs", "other top ports", "slice ports seen from the top", "other top"]


class BadInput(Exception):
    pass


# CLASSES
def unit_of(name):
    """Unit of a register pin, as the flattened names keep it (u_unit.reg/PIN)."""
    head = name.split("/")[0]
    return head.split(".")[0]


def is_port(name):
    return "/" not in name


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def slice_class(start, end):
    if is_port(start) or is_port(end):
        return "slice ports"
    return SLICE_UNITS.get(unit_of(end), "other slice")


def top_class(start, end):
    start_slice, end_slice = SLICE.match(start), SLICE.match(end)
    if start_slice and end_slice and start_slice[1] == end_slice[1]:
        return f"slice internal: {slice_class(start_slice[2], end_slice[2])}"
    if is_port(start) or is_port(end):
        port = port_group(start if is_port(start) else end)
        return "ready inputs" if port in READY_INPUTS else "other top ports"
    if start_slice or end_slice:
        return "slice ports seen from the top"
    start_unit, end_unit = unit_of(start), unit_of(end)
    if start_unit in TOP_START_UNITS:
        return TOP_START_UNITS[start_unit]
    if "u_dispatch" in (start_unit, end_unit):
        return "dispatch"
    return "other top"


# PATHS
def path_cells(check):
    """Data-path cells between the launching register (or port) and the
    capturing pin, in order, as (instance, master)."""
    points = check["source_path"]
    launch, capture = points[0].get("instance", ""), points[-1].get("instance", "")
    cells = []
    for point in points:
        instance = point.get("instance", "")
        if not instance or instance in (launch, capture) or (cells and cells[-1][0] == instance):
            continue
        cells.append((instance, point.get("cell", "")))
    return cells


def vt_mix(masters):
    count = Counter()
    for master in masters:
        match = VT.search(master)
        if match:
            count[match[1]] += 1
    return f"{count['R']}/{count['L']}/{count['SL']}"


# INPUT
def load(path):
    try:
        run = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise BadInput(f"{path}: {error}")
    if not isinstance(run, dict):
        raise BadInput(f"{path}: not a timing run")
    for key in ("corner", "setup_bound", "checks", "clocks", "cells"):
        if key not in run:
            raise BadInput(f"{path}: no '{key}' section")
    for check in run["checks"]:
        paths = run.get(check, {}).get("checks") if isinstance(run.get(check), dict) else None
        if not isinstance(paths, list):
            raise BadInput(f"{path}: no '{check}' path list")
        for entry in paths:
            if not all(key in entry for key in ("startpoint", "endpoint", "slack", "source_path")) \
                    or not entry["source_path"]:
                raise BadInput(f"{path}: a {check} path lacks its ends, slack or points")
        # The path list must hold every failing endpoint that the clocks count.
        listed = sum(1 for entry in paths if entry["slack"] < 0)
        counted = sum(clock.get("failing", 0) for clock in run["clocks"] if clock["check"] == check)
        if listed != counted:
            raise BadInput(f"{path}: {listed} failing {check} endpoints listed, {counted} counted by clock")
    if "" not in run["cells"]:
        raise BadInput(f"{path}: no cells of the level's own")
    return run


def slvt_share(masters):
    count = Counter()
    for master, number in masters.items():
        match = VT.search(master)
        if match and not master.startswith(PHYSICAL):
            count[match[1]] += number
    total = sum(count.values())
    if total == 0:
        raise BadInput("a cell list holds no standard cell of the kit")
    return f"{100 * count['SL'] / total:.1f}% of {total} cells ({count['R']} R, {count['L']} L, {count['SL']} SL)"


# TABLE
def main():
    parser = argparse.ArgumentParser(description="Failing endpoints of timing runs by class, with depth and threshold voltage.")
    parser.add_argument("runs", nargs="+", help="JSON of the timing script, one a corner")
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    args = parser.parse_args()

    try:
        runs = [load(path) for path in args.runs]
        setup_runs = [run for run in runs if "setup" in run["checks"]]
        if len(setup_runs) != 1:
            raise BadInput(f"{len(setup_runs)} runs check setup, one must")
        hold_runs = [run for run in runs if "hold" in run["checks"]]
        if not hold_runs:
            raise BadInput("no run checks hold")
        setup = setup_runs[0]
        classify = slice_class if args.level == "slice" else top_class
        names = SLICE_CLASSES if args.level == "slice" else TOP_CLASSES
        bound = setup["setup_bound"] * 1e12

        failing, near = defaultdict(list), defaultdict(list)
        for entry in setup["setup"]["checks"]:
            label = classify(entry["startpoint"], entry["endpoint"])
            slack = entry["slack"] * 1e12
            (failing if slack < 0 else near)[label].append((slack, entry))
        shares = [(scope or "own cells", slvt_share(masters)) for scope, masters in setup["cells"].items()]
    except BadInput as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    # Slack by clock
    for run in runs:
        for clock in run["clocks"]:
            if clock["worst"] is None:
                print(f"{run['corner']} {clock['check']} {clock['clock']}: no timed path")
                continue
            print(f"{run['corner']} {clock['check']} {clock['clock']}: worst {clock['worst'] * 1e12:+.2f} ps, "
                  f"TNS {clock['tns'] * 1e12:.0f} ps, {clock['failing']} failing, at {clock['endpoint']}")
    print()

    # Setup by class
    rows = []
    for label in names:
        group = sorted(failing[label], key=lambda item: item[0])
        closest = min((slack for slack, _ in near[label]), default=None)
        if group:
            slack, worst = group[0]
            cells = path_cells(worst)
            every = {}
            for _, entry in group:
                every.update(path_cells(entry))
            depth = f"{len(cells)} ({sum(1 for _, master in cells if BUFFERS.match(master))})"
            rows.append((slack, [label, str(len(group)), f"{slack:+.1f}", depth, vt_mix(master for _, master in cells),
                                 vt_mix(every.values()), str(len(near[label]))]))
        else:
            worst = "" if closest is None else f"{closest:+.1f}"
            rows.append((1e9 if closest is None else closest, [label, "0", worst, "", "", "", str(len(near[label]))]))
    hold = [(clock["worst"] * 1e12, run["corner"]) for run in hold_runs for clock in run["clocks"]
            if clock["check"] == "hold" and clock["worst"] is not None]
    hold_failing = sum(len(run["hold"]["checks"]) for run in hold_runs)
    hold_worst = min(hold, default=None)
    rows.sort(key=lambda row: row[0])
    rows.append((0, [f"hold ({' and '.join(run['corner'] for run in hold_runs)})", str(hold_failing),
                     "" if hold_worst is None else f"{hold_worst[0]:+.2f} ({hold_worst[1]})", "", "", "", ""]))

    header = ["class", "failing", "worst (ps)", "depth of worst", "Vt of worst path R/L/SL",
              "Vt of all failing-path cells R/L/SL", f"0 to +{bound:.0f} ps"]
    widths = [max(len(row[index]) for row in [header] + [row for _, row in rows]) for index in range(len(header))]
    for row in [header] + [row for _, row in rows]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    total = sum(len(group) for group in failing.values())
    if total:
        print(f"\n{total} failing setup endpoints at {setup['corner']}, worst "
              f"{min(slack for group in failing.values() for slack, _ in group):+.1f} ps")
    else:
        print(f"\nno failing setup endpoint at {setup['corner']}")

    # Threshold-voltage share
    for scope, share in shares:
        print(f"SLVT share, {scope}: {share}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
