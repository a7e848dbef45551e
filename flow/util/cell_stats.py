#!/usr/bin/env python3
"""Cell counts of a netlist (.v) or placed design (.def) by kind and threshold voltage."""

import argparse
import gzip
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def read_masters_verilog(path, top):
    """Instance masters of one module of a structural netlist."""
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, flags=re.S):
        modules[match.group(1)] = match.group(2)
    if top not in modules:
        sys.exit(f"error: module {top} not found in {path}")
    body = modules[top].split(";", 1)[1]
    masters = Counter()
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "logic", "supply0", "supply1"}
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] in keywords:
            continue
        masters[words[0]] += 1
    return masters


def read_masters_def(path):
    """Component masters of a DEF file."""
    masters = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                masters[words[2]] += 1
    return masters


def summarize(masters, macro_pattern):
    stats = Counter()
    vt = Counter()
    for master, count in masters.items():
        stats["instances"] += count
        if re.match(macro_pattern, master):
            stats["macros"] += count
            continue
        if not master.endswith(("_R", "_L", "_SL", "_SRAM")):
            stats["blocks"] += count
            continue
        if PHYSICAL.match(master):
            stats["physical"] += count
            continue
        stats["cells"] += count
        if FLOP.match(master):
            stats["flops"] += count
            if master.startswith("SDF"):
                stats["scan_flops"] += count
            if master.startswith("DFFASR"):
                stats["async_flops"] += count
        if CLOCK_GATE.match(master):
            stats["clock_gates"] += count
        match = VT_SUFFIX.search(master)
        if match:
            vt[match.group(1)] += count
    return stats, vt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--top", help="module to count, for a netlist")
    parser.add_argument("--macros", default=r"^fake(regfile|ram)", help="regular expression of macro masters")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share in percent")
    args = parser.parse_args()

    if args.design.endswith(".def"):
        masters = read_masters_def(args.design)
    else:
        masters = read_masters_verilog(args.design, args.top)
    stats, vt = summarize(masters, args.macros)
    cells = stats["cells"]
    if cells == 0:
        sys.exit(f"error: no standard cells in {args.design}")
    slvt_share = 100.0 * vt["SL"] / cells

    print(f"standard cells (without taps and fill) {cells}")
    print(f"taps and fill                          {stats['physical']}")
    print(f"all cells                              {cells + stats['physical']}")
    print(f"macros                                 {stats['macros']}")
    print(f"hard blocks                            {stats['blocks']}")
    print(f"flops                                  {stats['flops']}")
    print(f"scan flops                             {stats['scan_flops']}")
    print(f"asynchronous flops                     {stats['async_flops']}")
    print(f"clock gates                            {stats['clock_gates']}")
    for name, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{label:<5} cells                             {vt[name]} ({100.0 * vt[name] / cells:.1f}%)")
    if args.max_slvt is not None and slvt_share > args.max_slvt:
        print(f"error: SLVT share {slvt_share:.1f}% is over {args.max_slvt:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
