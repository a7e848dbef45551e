#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# BUMP PLAN
# Each rail has bump sites 50 um apart in both directions. VSS sites sit half
# a pitch up from VDD sites, in columns of their own straps. A pad is 16 um
# square, and every M9 strap of the rail that crosses a pad is fed at three
# points along it, so a bump feeds over its pad rather than at one point.
PITCH_UM = 50.0
PAD_UM = 16.0
POINT_OFFSETS_UM = (-6.0, 0.0, 6.0)
LAYER = "M9"


def straps(def_text, net, units):
    """Centre x and y span of each vertical strap of the net on the layer."""
    block = re.search(rf"^\s+- {net} .*?;\s*$", def_text, re.S | re.M)
    if block is None:
        sys.exit(f"{net} has no special wiring in the DEF")
    found = []
    for width, x_one, y_one, x_two, y_two in re.findall(
            rf"(?:ROUTED|NEW) {LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block[0]):
        if x_two in ("*", x_one):
            low, high = sorted((int(y_one), int(y_two)))
            found.append((int(x_one) / units, low / units, high / units))
    if not found:
        sys.exit(f"{net} has no vertical {LAYER} strap")
    return sorted(found)


def columns(net_straps):
    """Bump columns 50 um apart, started where the worst column lies nearest a strap of the rail."""
    centres = [strap[0] for strap in net_straps]

    def worst(start):
        count = int((centres[-1] - start) // PITCH_UM) + 1
        return max(min(abs(centre - (start + PITCH_UM * index)) for centre in centres) for index in range(count))

    starts = [centres[0] + step / 10 for step in range(-int(PITCH_UM * 5), int(PITCH_UM * 5) + 1)]
    start = min((one for one in starts if one >= centres[0] - PAD_UM / 2), key=worst)
    if worst(start) > PAD_UM / 2:
        sys.exit(f"no column origin puts a {LAYER} strap under every pad: the strap pitch does not serve the bump plan")
    return [start + PITCH_UM * index for index in range(int((centres[-1] - start) // PITCH_UM) + 1)]


def sources(net_straps, first_row):
    """Points on the straps under each bump of one rail."""
    y_low = max(strap[1] for strap in net_straps) + PAD_UM / 2
    y_high = min(strap[2] for strap in net_straps) - PAD_UM / 2
    points, bumps = [], 0
    for column in columns(net_straps):
        row = y_low + first_row
        while row <= y_high:
            under = [strap[0] for strap in net_straps if abs(strap[0] - column) <= PAD_UM / 2]
            points += [[LAYER, round(x, 3), round(row + offset, 3)] for x in under for offset in POINT_OFFSETS_UM]
            bumps += 1
            row += PITCH_UM
    return points, bumps


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources of the bump plan for a top-level DEF.")
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if special is None:
        sys.exit("the DEF has no special nets")
    print("[power.sources]")
    for net, first_row in (("VDD", 0.0), ("VSS", PITCH_UM / 2)):
        points, bumps = sources(straps(special[0], net, units), first_row)
        print(f"# {net}: {bumps} bumps")
        print(f"{net} = [")
        for index in range(0, len(points), 3):
            print("  " + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[index:index + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
