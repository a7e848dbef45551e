#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import check_floorplan as floorplan
from check_common import CannotRun, Report, kit_lefs, latest, run, some, stage_of, ROUTED_STAGES

RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 5
PADDED_PINS = 5
TRUNK_LAYERS = {"pds_slice": ("M4", "M5"), "pds": ("M6", "M7")}
CLOCK_PORTS = {"pds_slice": ("clk_core",), "pds": ("clk_core", "clk_mac", "clk_reg")}
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")

# A trunk net reaches its cells' pins on M1 through short stubs below the
# trunk layers. Up to this much such wire for each cell pin of the net is
# taken as pin access rather than trunk.
PIN_ACCESS_UM = 0.5


# TECHNOLOGY
def read_technology(paths):
    """Routing layers (direction, width) and via shapes (microns) of the LEFs."""
    layers, vias = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"^\s*TYPE\s+ROUTING", body, re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
                width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
                layers[name] = {"direction": direction[1], "width": float(width[1])}
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.S | re.M):
            shapes, layer = [], None
            for line in body.splitlines():
                words = line.replace(";", " ").split()
                if words and words[0] == "LAYER":
                    layer = words[1]
                elif words and words[0] == "RECT" and layer:
                    shapes.append((layer, *map(float, words[-4:])))
            vias[name] = shapes
    return layers, vias


# DEF
def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return [one.strip() for one in re.split(r";\s*\n", match[1]) if one.strip()] if match else []


def read_def_vias(text, units):
    vias = {}
    for one in section(text, "VIAS"):
        name = one.split()[1]
        rects = re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", one)
        if rects:
            vias[name] = [(layer, *(float(value) / units for value in values)) for layer, *values in rects]
            continue
        rule = dict(re.findall(r"\+\s+(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS)\s+([^+]+)", one))
        cut_x, cut_y = map(float, rule["CUTSIZE"].split())
        space_x, space_y = map(float, rule["CUTSPACING"].split())
        bottom_x, bottom_y, top_x, top_y = map(float, rule["ENCLOSURE"].split())
        rows, columns = map(int, rule.get("ROWCOL", "1 1").split())
        bottom, _, top = rule["LAYERS"].split()
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        vias[name] = [(layer, -(half_x + ex) / units, -(half_y + ey) / units, (half_x + ex) / units, (half_y + ey) / units)
                      for layer, ex, ey in ((bottom, bottom_x, bottom_y), (top, top_x, top_y))]
    return vias


def read_layout(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    tracks = defaultdict(list)
    for axis, origin, count, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        tracks[layer, axis].append((float(origin) / units, int(count), float(step) / units))
    rules = defaultdict(dict)
    for one in section(text, "NONDEFAULTRULES"):
        for layer, width in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", one):
            rules[one.split()[1]][layer] = float(width) / units
    nets = {}
    for one in section(text, "NETS"):
        name = one.split()[1]
        head = re.split(r"\n\s*\+", one, maxsplit=1)[0]
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", one)
        nets[name] = {"ends": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head), "text": one,
                      "rule": rules.get(rule[1], {}) if rule else {}}
    return {"units": units, "tracks": tracks, "nets": nets, "vias": read_def_vias(text, units)}


def wiring(net, units):
    """Wire segments, via places and patches of a net's routing, in microns."""
    match = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*?)(?=\n\s*\+\s+(?!ROUTED|FIXED|COVER|NOSHIELD)\w|\Z)",
                      net["text"], re.S)
    segments, vias, patches = [], [], []
    if not match:
        return segments, vias, patches
    tokens = re.sub(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)", r"NEW", "NEW " + match[1]).replace("(", " ( ").replace(")", " ) ").split()
    index, layer, last = 0, None, None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            x = last[0] if tokens[index + 1] == "*" else float(tokens[index + 1]) / units
            y = last[1] if tokens[index + 2] == "*" else float(tokens[index + 2]) / units
            if last is not None:
                segments.append((layer, last, (x, y)))
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            low_x, low_y, high_x, high_y = (float(value) / units for value in tokens[index + 2:index + 6])
            patches.append((layer, last[0] + low_x, last[1] + low_y, last[0] + high_x, last[1] + high_y))
            index += 7
        elif token == "VIRTUAL":
            last = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units)
            index += 5
        elif token in ("TAPER", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        else:
            vias.append((token, last))
            index += 1
    return segments, vias, patches


# RESERVED TRACKS
def reserved_pattern(layout, layers, name):
    """Positions across the layer of its reserved tracks: every fifth track of
    the first pattern in its preferred direction, from that pattern's origin."""
    axis = "Y" if layers[name]["direction"] == "HORIZONTAL" else "X"
    patterns = layout["tracks"].get((name, axis))
    if not patterns:
        raise CannotRun(f"the DEF has no {axis} tracks on {name}")
    origin, count, step = patterns[0]
    return origin, step * RESERVED_EVERY, origin + (count - 1) * step, layers[name]["width"] / 2


def on_reserved(pattern, low, high):
    origin, period, last, half = pattern
    first = max(0, -(-(low - half - origin) // period))
    position = origin + first * period
    return position <= last and position - half < high and position + half > low


def shapes_on(layer_name, layers, layout, technology_vias, net):
    """Boxes (microns) of one net's metal on one layer."""
    horizontal = layers[layer_name]["direction"] == "HORIZONTAL"
    half = net["rule"].get(layer_name, layers[layer_name]["width"]) / 2
    segments, vias, patches = wiring(net, layout["units"])
    boxes = []
    for layer, start, end in segments:
        if layer == layer_name:
            boxes.append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                          max(start[0], end[0]) + half, max(start[1], end[1]) + half))
    for name, (x, y) in vias:
        for layer, low_x, low_y, high_x, high_y in layout["vias"].get(name) or technology_vias.get(name, []):
            if layer == layer_name:
                boxes.append((x + low_x, y + low_y, x + high_x, y + high_y))
    boxes += [patch[1:] for patch in patches if patch[0] == layer_name]
    return [(box[1], box[3]) if horizontal else (box[0], box[2]) for box in boxes]


def check_reserved(report, layout, layers, technology_vias):
    faults, counted = [], 0
    for name in RESERVED_LAYERS:
        pattern = reserved_pattern(layout, layers, name)
        vias = {via for via, shapes in list(technology_vias.items()) + list(layout["vias"].items())
                if any(shape[0] == name for shape in shapes)}
        for net_name, net in layout["nets"].items():
            words = set(net["text"].split())
            if name not in words and not vias & words:
                continue
            spans = shapes_on(name, layers, layout, technology_vias, net)
            counted += len(spans)
            if any(on_reserved(pattern, low, high) for low, high in spans):
                faults.append(f"{net_name} on {name}")
    report.item("reserved_tracks", not faults, f"{len(faults)} signal nets on a reserved track of "
                f"{' or '.join(RESERVED_LAYERS)} (every {RESERVED_EVERY}th track; {counted} shapes on those layers)"
                + (f": {some(faults)}" if faults else ""))


# PADDING
def check_padding(report, def_layout, masters):
    padded = {name for name, master in masters.items() if master["class"] == "CORE"
              and sum(pin["use"] not in ("POWER", "GROUND") for pin in master["pins"].values()) >= PADDED_PINS}
    if not padded:
        raise CannotRun(f"no master in the LEFs has {PADDED_PINS} or more signal pins")
    if not def_layout["rows"]:
        raise CannotRun("the DEF has no rows")
    site = def_layout["rows"][0][5]
    height = masters[def_layout["rows"][0][0]]["size"][1]
    row_bottoms = sorted({round(row[2], 4) for row in def_layout["rows"]})
    rows = defaultdict(list)
    for name, component in def_layout["components"].items():
        if component["place"] is None or floorplan.kind(masters, component["master"]) == "fill":
            continue
        box = floorplan.box_of(def_layout, masters, name)
        for row_y in row_bottoms:
            if box[1] < row_y + height - 1e-4 and box[3] > row_y + 1e-4:
                rows[row_y].append((box[0], box[2], name, component["master"] in padded))
    faults = []
    for cells in rows.values():
        cells.sort()
        for first, second in zip(cells, cells[1:]):
            gap = round(second[0] - first[1], 4) + 0.0
            if (first[3] or second[3]) and gap < site - 1e-4:
                faults.append(f"{first[2]} and {second[2]} {gap:.3f} um apart")
    count = sum(component["master"] in padded for component in def_layout["components"].values())
    report.item("padding", not faults, f"{len(faults)} neighbours closer than one site ({site:g} um) to one of "
                f"{count} cells with {PADDED_PINS} or more signal pins" + (f": {some(faults)}" if faults else ""))


# CLOCK TRUNKS
def clock_trunks(layout, def_layout, masters, ports):
    """Nets from each clock port to the last buffer level, through buffers,
    inverters and clock gates, as the flow's tree holds them."""
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for net_name, net in layout["nets"].items():
        for instance, pin in net["ends"]:
            if instance == "PIN":
                continue
            master = masters[def_layout["components"][instance]["master"]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                outputs[instance].append(net_name)
            else:
                loads[net_name].append((instance, pin))
    port_nets = {def_layout["pins"][port]["net"] for port in ports if port in def_layout["pins"]}
    if len(port_nets) != len(ports):
        raise CannotRun(f"the DEF lacks a clock port of {', '.join(ports)}")
    trunk, queue, seen = [], list(port_nets), set()
    while queue:
        net_name = queue.pop()
        if net_name in seen:
            continue
        seen.add(net_name)
        leaf = False
        for instance, pin in loads[net_name]:
            master = def_layout["components"][instance]["master"]
            if not TREE_CELL.match(master):
                leaf = True
            elif not master.startswith("ICG") or pin == "CLK":
                queue += outputs[instance]
        if not leaf:
            trunk.append(net_name)
    return trunk


def check_trunks(report, level, layout, def_layout, masters):
    allowed = TRUNK_LAYERS[level]
    lowest = min(floorplan.layer_number(layer) for layer in allowed)
    trunk = clock_trunks(layout, def_layout, masters, CLOCK_PORTS[level])
    lengths, faults, unrouted = defaultdict(float), [], []
    for net_name in trunk:
        segments, _, _ = wiring(layout["nets"][net_name], layout["units"])
        if not segments:
            unrouted.append(net_name)
            continue
        off, below = [], 0.0
        for layer, start, end in segments:
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            lengths[layer] += length
            if layer in allowed:
                continue
            if (floorplan.layer_number(layer) or 0) < lowest:
                below += length
            else:
                off.append(layer)
        pins = sum(instance != "PIN" for instance, _ in layout["nets"][net_name]["ends"])
        if off or below > PIN_ACCESS_UM * pins:
            faults.append(f"{net_name} ({below:.2f} um below {allowed[0]}" + (f", on {', '.join(sorted(set(off)))}" if off else "") + ")")
    on_layers = sum(lengths[layer] for layer in allowed)
    total = sum(lengths.values())
    report.item("clock_trunks", bool(trunk) and not faults and not unrouted,
                f"{len(trunk)} trunk nets of {', '.join(CLOCK_PORTS[level])}, {on_layers:.0f} of {total:.0f} um of wire on "
                f"{' and '.join(allowed)} (up to {PIN_ACCESS_UM:g} um a pin below them as pin access)"
                + (f"; off their layers: {some(faults)}" if faults else "") + (f"; unrouted: {some(unrouted)}" if unrouted else ""))


def main():
    parser = argparse.ArgumentParser(description="Reserved tracks, padding and clock trunk layers of a routed DEF.")
    parser.add_argument("level", choices=sorted(TRUNK_LAYERS))
    parser.add_argument("--def", dest="def_file", help="default: the latest stage's DEF under build/LEVEL")
    parser.add_argument("--lef", action="append", help="replaces the kit's LEFs and the slice abstract; give once a file")
    parser.add_argument("--block-lef", default="build/pds_slice/abstract/pds_slice.lef", help="the slice abstract, for the top")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    report = Report("check_rules", args.level, args.pending)

    def body():
        path, stage = (Path(args.def_file), stage_of(args.def_file)) if args.def_file else latest(args.level, "def")
        lefs = args.lef or kit_lefs() + ([Path(args.block_lef)] if args.level == "pds" else [])
        masters = floorplan.read_lefs(lefs)
        layers, technology_vias = read_technology(lefs)
        def_layout = floorplan.read_def(path)
        layout = read_layout(path)
        print(f"{args.level}: {path} ({stage})")
        routed = sum(bool(re.search(r"\+\s+ROUTED\s", net["text"])) for net in layout["nets"].values())
        report.item("routed", routed > 0 and stage in ROUTED_STAGES + ("unknown",),
                    f"{routed} of {len(layout['nets'])} nets carry wires ({stage} database)")
        if routed:
            check_reserved(report, layout, layers, technology_vias)
            check_trunks(report, args.level, layout, def_layout, masters)
        else:
            report.note("reserved tracks and clock trunks are judged on wires, and this database has none")
        check_padding(report, def_layout, masters)
        return report.finish("RULES", f" ({stage})")

    return run("RULES", args.level, body)


if __name__ == "__main__":
    sys.exit(main())
