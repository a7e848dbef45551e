#!/usr/bin/env python3
"""Proves a netlist of the layout equal to the RTL with eqcheck.

The reference is written by gatesyn from the RTL. Scan is held off (scan_en
at 0) and the scan outputs are taken off both designs, since the RTL ties
them low and the layout drives them from the chains. eqcheck refuses paths
through links and inputs in its own folder, so it runs in the real folder of
the work area, with its inputs one folder below.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def remove_output_port(text, port):
    """Netlist text with an output port made an inner wire of the same name."""
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, flags=re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"error: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", flags=re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        raise SystemExit(f"error: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="folder of the synthesis stages")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--mode", default="strict", help="strict pairs registers by name, as synthesis keeps them")
    parser.add_argument("--reset", action="append", default=[], help="NAME=LEVEL, for modes with free registers")
    parser.add_argument("--reset-cycles", default="2")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.lib]

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
               "--findings", os.path.join(inputs, "findings.txt"), "--threads", args.threads]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.realpath(path) for path in args.rtl]
    print(" ".join(command), flush=True)
    subprocess.run(command, check=True)

    # Where the reference holds x (a read past an end, an undriven net, a
    # full or parallel case), an x of the golden may take any value.
    findings = open(os.path.join(inputs, "findings.txt")).read().splitlines()
    open_values = [line for line in findings if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    golden_x = "dont_care" if open_values else "free"
    for line in open_values:
        print(f"reference finding: {line}")

    text = open(args.netlist).read()
    for port in args.remove_port:
        text = remove_output_port(text, port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        f"mode: {args.mode}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        job.append("constants: {" + constants + "}")
    if args.reset:
        job.append("reset: {" + ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.reset)) + "}")
        job.append(f"reset_cycles: {args.reset_cycles}")
    if args.ignore_cell:
        job.append("ignored_cells: [" + ", ".join(f"'{cell}'" for cell in args.ignore_cell) + "]")
    if len(args.clock) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "could not run")
    print(f"equivalence of {args.top}: {verdict} (exit {result.returncode})")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
