#!/usr/bin/env python3
"""Lists what a metal-only change altered between two DEFs of one block: cells, connections and wiring by layer."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


# TECHNOLOGY
def read_cut_layers(paths):
    """Cut layer of each via that the technology LEF defines."""
    cut_layers, via_cut = set(), {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"^\s*TYPE\s+CUT", body, re.M):
                cut_layers.add(name)
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.S | re.M):
            for layer in re.findall(r"^\s*LAYER\s+(\S+)", body, re.M):
                if layer in cut_layers:
                    via_cut[name] = layer
    return cut_layers, via_cut


# DEF
def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r";\s*\n", match[1]) if item.strip()]


def read_def(path, cut_layers, via_cut):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])

    vias = dict(via_cut)
    for item in section(text, "VIAS"):
        name = item.split()[1]
        for layer in re.findall(r"(?:LAYERS\s+\S+\s+|RECT\s+)(\S+)", item):
            if layer in cut_layers:
                vias[name] = layer
                break

    cells = {}
    for item in section(text, "COMPONENTS"):
        words = item.replace("(", " ").replace(")", " ").split()
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                place = (word, *words[index + 1:index + 4]) if word != "UNPLACED" else (word,)
                break
        cells[words[1]] = (words[2], place)

    nets = {}
    for kind in ("NETS", "SPECIALNETS"):
        for item in section(text, kind):
            name = item.split()[1]
            head = re.split(r"\n\s*\+", item, maxsplit=1)[0]
            pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
            routing = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s.*", item, re.S)
            nets[name] = {"special": kind == "SPECIALNETS", "pins": pins,
                          "wiring": wiring(routing[0] if routing else "", kind == "SPECIALNETS")}
    frame = {name: "\n".join(section(text, name)) for name in ("PINS", "BLOCKAGES", "REGIONS", "GROUPS")}
    # Via definitions may grow with the routing, so they stay out.
    frame["HEADER"] = re.sub(r"^VIAS .*?^END VIAS\n", "", text[:text.find("\nCOMPONENTS ")], flags=re.S | re.M)
    return {"units": units, "cells": cells, "nets": nets, "vias": vias, "frame": frame}


def wiring(text, special):
    """A net's routing as a set of pieces: wire segments, vias and patches."""
    tokens = re.sub(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)", " NEW ", text).replace("(", " ( ").replace(")", " ) ").split()
    pieces = set()
    index, layer, width, last, status = 0, None, None, None, None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = tokens[index]
                index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                pieces.add(("wire", layer, width) + tuple(sorted([last, (x, y)])))
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            pieces.add(("patch", layer, last, tuple(tokens[index + 2:index + 6])))
            index += 7
        elif token == "VIRTUAL":
            last = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 5
        elif token in ("TAPER", "N", "S", "E", "W", "FN", "FS", "FE", "FW", "+", "USE", "SIGNAL", "CLOCK",
                       "POWER", "GROUND"):
            index += 1
        else:
            pieces.add(("via", token, last))
            index += 1
    return frozenset(pieces)


# MEASURES
def measure(pieces, vias, units):
    """Wire length (um) by metal layer and via count by cut layer."""
    length, cuts = Counter(), Counter()
    for piece in pieces:
        if piece[0] == "wire":
            (x0, y0), (x1, y1) = piece[3], piece[4]
            length[piece[1]] += (abs(x1 - x0) + abs(y1 - y0)) / units
        elif piece[0] == "via":
            cuts[vias.get(piece[1], piece[1])] += 1
    return length, cuts


def is_clock(net):
    return net.startswith("clk") or "clknet" in net or "clkbuf" in net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF before the change")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the vias' cut layers")
    parser.add_argument("--list", type=int, default=40, help="names listed at most for each kind of change")
    args = parser.parse_args()

    cut_layers, via_cut = read_cut_layers(args.lef)
    base = read_def(args.base, cut_layers, via_cut)
    changed = read_def(args.changed, cut_layers, via_cut)
    units = base["units"]
    failures = []

    # CELLS
    before, after = base["cells"], changed["cells"]
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1] != after[name][1])
    print("CELLS")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"{label:<10}{len(names):>8}  {' '.join(names[:args.list])}")
        if names:
            failures.append(f"{len(names)} cells {label}")

    # OUTLINE, ROWS, TRACKS, PINS AND BLOCKAGES
    differing = [name for name in base["frame"] if base["frame"][name] != changed["frame"][name]]
    print("\nOUTLINE, ROWS, TRACKS, PINS AND BLOCKAGES")
    print("differ in " + " ".join(differing) if differing else "unchanged")
    if differing:
        failures.append("sections " + " ".join(differing) + " differ")

    # CONNECTIONS
    before, after = base["nets"], changed["nets"]
    names = sorted(set(before) | set(after))
    reconnected = [name for name in names
                   if name not in before or name not in after or before[name]["pins"] != after[name]["pins"]]
    print("\nNETS WHOSE CONNECTIONS CHANGED")
    for name in reconnected:
        old = set(before[name]["pins"]) if name in before else set()
        new = set(after[name]["pins"]) if name in after else set()
        state = "new" if name not in before else "removed" if name not in after else "changed"
        print(f"{name}  ({state})")
        for pin in sorted(old - new):
            print(f"    - {pin[0]}/{pin[1]}")
        for pin in sorted(new - old):
            print(f"    + {pin[0]}/{pin[1]}")

    # WIRING
    rewired = [name for name in names
               if (before[name]["wiring"] if name in before else frozenset())
               != (after[name]["wiring"] if name in after else frozenset())]
    others = [name for name in rewired if name not in reconnected]
    print("\nNETS WHOSE WIRING CHANGED")
    print(f"{'with changed connections':<34}{len([n for n in rewired if n in reconnected]):>6}")
    print(f"{'others':<34}{len(others):>6}")
    print(f"{'others that are clock nets':<34}{len([n for n in others if is_clock(n)]):>6}")
    print(f"{'others that are special nets':<34}{len([n for n in others if after[n]['special']]):>6}")
    for name in rewired[:args.list]:
        print(f"    {name}{'' if name in reconnected else '  (connections unchanged)'}")
    if len(rewired) > args.list:
        print(f"    ... and {len(rewired) - args.list} more")

    # LAYERS
    removed_length, removed_cuts, added_length, added_cuts = Counter(), Counter(), Counter(), Counter()
    others_length = Counter()
    for name in rewired:
        old = before[name]["wiring"] if name in before else frozenset()
        new = after[name]["wiring"] if name in after else frozenset()
        length, cuts = measure(old - new, base["vias"], units)
        removed_length.update(length)
        removed_cuts.update(cuts)
        if name not in reconnected:
            others_length.update(length)
        length, cuts = measure(new - old, changed["vias"], units)
        added_length.update(length)
        added_cuts.update(cuts)
        if name not in reconnected:
            others_length.update(length)
    print("\nCHANGED WIRING BY LAYER (um of wire, vias; other nets: both ways, on nets whose connections stand)")
    print(f"{'layer':<8}{'removed':>10}{'added':>10}{'other nets':>12}")
    for layer in sorted(set(removed_length) | set(added_length), key=lambda name: (len(name), name)):
        print(f"{layer:<8}{removed_length[layer]:>10.2f}{added_length[layer]:>10.2f}{others_length[layer]:>12.2f}")
    for layer in sorted(set(removed_cuts) | set(added_cuts), key=lambda name: (len(name), name)):
        print(f"{layer:<8}{removed_cuts[layer]:>10}{added_cuts[layer]:>10}")

    print()
    if failures:
        print("FAIL  not a metal-only change: " + ", ".join(failures))
        return 1
    print(f"PASS  metal-only change: {len(reconnected)} nets reconnected, {len(rewired)} nets rewired "
          f"({len(others)} of them with unchanged connections)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
