#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_common import spare_name

# PLAN TARGETS
TARGET_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
MIN_CHANNEL_UM = 14.0
MAX_CHAIN_FLOPS = 400
TOP_CHANNEL_UM = 12.0
TOP_ASPECT = (1.5, 1.7)
CLOCK_PIN_CENTRE_SHARE = 0.05
SLICE_MACROS = 6
SLICE_PAIR_ORDER = ("hash", "state", "bitmap")
TOP_PIN_SIDES = (
    (r"^hdr_", "west"), (r"^pld_in\b", "west"), (r"^clk_mac$", "west"),
    (r"^dec_", "east"), (r"^pld_out\b", "east"),
    (r"^(evt|ack|cls)_", "north"),
    (r"^(reg|scan)_", "south"), (r"^clk_(core|reg)$", "south"),
)
LEVELS = {
    "pds_slice": {"signal_top": 5, "supply_top": 5, "clock_layers": (4, 5)},
    "pds": {"signal_top": 7, "supply_top": 9, "clock_layers": (6, 7)},
}

FLIPS = {
    "N": {}, "FN": {"west": "east", "east": "west"},
    "FS": {"north": "south", "south": "north"},
    "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
}
UPRIGHT = set(FLIPS)


class CannotRun(Exception):
    pass


class Report:
    """Items of one level; a failed item that the pending list names is open instead."""

    def __init__(self, level, pending):
        self.level, self.pending = level, pending
        self.failures, self.open, self.failed_names = 0, 0, set()

    def item(self, name, passed, text):
        listed = f"check_floorplan/{self.level}/{name}" in self.pending
        print(f"{'PASS' if passed else 'OPEN' if listed else 'FAIL'}  {name}: {text}")
        if not passed:
            self.failed_names.add(name)
            self.open += listed
            self.failures += not listed

    def stale_rows(self):
        prefix = f"check_floorplan/{self.level}/"
        stale = [key for key in self.pending if key.startswith(prefix) and key[len(prefix):] not in self.failed_names]
        self.item("pending", not stale, f"{len(stale)} pending rows under which nothing fails" + (f": {some(stale)}" if stale else ""))


def read_pending(path):
    if not Path(path).is_file():
        return set()
    return {line.split()[0] for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")}


def some(names, count=4):
    names = list(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match[1]) if match else None


# READERS
def read_settings(path):
    """Plain 'set NAME VALUE' lines of a flow settings file, braces joined."""
    text = Path(path).read_text()
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
        values[match[1]] = match[2].strip("{}").strip()
    return values


def read_package(path):
    """Integer localparams of the RTL package."""
    values = {}
    text = re.sub(r"//.*", "", Path(path).read_text())
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        words = re.sub(r"[A-Za-z_]\w*", lambda word: str(values.get(word[0], "x")), expression)
        if re.fullmatch(r"[\d\s+*()-]+", words):
            values[name] = eval(" ".join(words.split()))
    return values


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or words[0] == "SITE" and len(words) == 2:
                master = masters.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}})
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = master["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "rects": []})
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                pin["rects"].append(tuple(float(value) for value in values))
    return masters


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    return [one.strip() for one in re.split(r";\s*\n", match[1]) if one.strip()] if match else []


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    layout = {"die": tuple(die), "rows": [], "components": {}, "pins": {}, "nets": {}, "signal_layers": set(),
              "supply_layers": set()}
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        layout["rows"].append((site, float(x) / units, float(y) / units, int(count_x), int(count_y),
                               float(step_x) / units, float(step_y) / units))
    for one in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", one, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", match[3])
        layout["components"][match[1]] = {
            "master": match[2],
            "place": (float(place[2]) / units, float(place[3]) / units, place[4]) if place else None,
            "status": place[1] if place else "UNPLACED",
        }
    for one in statements(text, "PINS"):
        name = one.split()[1]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", one)
        net = re.search(r"\+\s+NET\s+(\S+)", one)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", one)
        use = re.search(r"\+\s+USE\s+(\S+)", one)
        layout["pins"][name] = {
            "net": net[1] if net else name,
            "direction": direction[1] if direction else "INPUT",
            "use": use[1] if use else "SIGNAL",
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", one)),
            "place": (float(place[2]) / units, float(place[3]) / units) if place else None,
        }
    for one in statements(text, "NETS"):
        name = one.split()[1]
        head, _, wiring = one.partition("+")
        layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout["signal_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", wiring))
    for one in statements(text, "SPECIALNETS"):
        layout["supply_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", one))
    return layout


# GEOMETRY
def box_of(layout, masters, name):
    component = layout["components"][name]
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient not in UPRIGHT:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(master):
    """The edge of an unturned master that its signal pins lie along."""
    rects = [rect for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not rects:
        return None
    width, height = master["size"]
    gaps = {
        "west": min(rect[0] for rect in rects), "east": width - max(rect[2] for rect in rects),
        "south": min(rect[1] for rect in rects), "north": height - max(rect[3] for rect in rects),
    }
    return min(gaps, key=gaps.get)


def core_box(layout, masters):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in masters:
            raise CannotRun(f"no LEF gives the site {site}")
        height = masters[site]["size"][1]
        boxes.append((x, y, x + max(count_x * step_x, step_x), y + max(count_y * step_y, height)))
    if not boxes:
        raise CannotRun("the DEF has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def free_space(box, side, others, core):
    """Distance from one edge of a box to the nearest other box or core edge that faces it."""
    x_low, y_low, x_high, y_high = box
    across_x = [other for other in others if other[1] < y_high and y_low < other[3]]
    across_y = [other for other in others if other[0] < x_high and x_low < other[2]]
    if side == "west":
        return x_low - max([core[0]] + [other[2] for other in across_x if other[2] <= x_low])
    if side == "east":
        return min([core[2]] + [other[0] for other in across_x if other[0] >= x_high]) - x_high
    if side == "south":
        return y_low - max([core[1]] + [other[3] for other in across_y if other[3] <= y_low])
    return min([core[3]] + [other[1] for other in across_y if other[1] >= y_high]) - y_high


def pin_edge(layout, point):
    x_low, y_low, x_high, y_high = layout["die"]
    gaps = {"west": point[0] - x_low, "east": x_high - point[0], "south": point[1] - y_low, "north": y_high - point[1]}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= 1.0 else "inside"


def kind(masters, master_name):
    master = masters.get(master_name)
    if master is None:
        raise CannotRun(f"no LEF gives the master {master_name}")
    if master["class"].startswith("BLOCK"):
        return "macro"
    if "SPACER" in master["class"] or master_name.startswith(("FILLER", "DECAP")):
        return "fill"
    return "tap" if "WELLTAP" in master["class"] or master_name.startswith("TAPCELL") else "cell"


# CHECKS
def check_settings(report, level, settings):
    plan = LEVELS[level]
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            report.item(f"settings/{key}", False, "not set in the flow settings")
            continue
        numbers = [layer_number(layer) for layer in settings[key].split("-")]
        inside = None not in numbers and max(numbers) <= plan["signal_top"]
        if key == "clock_layers":
            inside = inside and (min(numbers), max(numbers)) == plan["clock_layers"]
        wanted = "M{}-M{}".format(*plan["clock_layers"]) if key == "clock_layers" else f"M{plan['signal_top']} at most"
        report.item(f"settings/{key}", inside, f"{settings[key]} ({wanted})")
    if level == "pds_slice":
        target = float(settings.get("target_utilization", "nan"))
        report.item("settings/target_utilization", target == TARGET_UTILIZATION,
                    f"{target:g} ({TARGET_UTILIZATION:g})")
        channel = float(settings.get("min_channel_width", "nan"))
        report.item("settings/min_channel_width", channel >= MIN_CHANNEL_UM, f"{channel:g} um ({MIN_CHANNEL_UM:g} at least)")


def netlist_cell_area(path, masters):
    """Standard-cell area of a synthesized netlist, taps and fill aside."""
    area = 0.0
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", Path(path).read_text(), re.M):
        if master in masters and kind(masters, master) == "cell":
            area += masters[master]["size"][0] * masters[master]["size"][1]
    if area == 0.0:
        raise CannotRun(f"{path} holds no cell of the LEFs")
    return area


def check_utilization(report, layout, masters, settings, stage, netlist):
    core = core_box(layout, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = defaultdict(float)
    for name, component in layout["components"].items():
        width, height = masters[component["master"]]["size"]
        areas[kind(masters, component["master"])] += width * height
        if kind(masters, component["master"]) == "cell" and spare_name(name):
            areas["spare"] += width * height
    now = (areas["cell"] + areas["tap"] + areas["macro"]) / core_area
    text = f"{100 * now:.1f}% of a {core_area:.0f} um2 core"
    projected = now

    # Scan, the clock tree, hold buffers and repair grow the synthesized cells
    # by the plan's allowance before routing. A placed layout has taken part of
    # that growth already, so it stands for the routed one by whichever is larger.
    # Spares are not in the synthesized netlist and do not grow.
    if stage == "placed":
        growth = float(settings.get("routed_growth", "nan"))
        if growth != growth:
            raise CannotRun("the flow settings give no routed_growth")
        grown = netlist_cell_area(netlist, masters) * growth + areas["spare"]
        projected = (max(grown, areas["cell"]) + areas["tap"] + areas["macro"]) / core_area
        text += f" when placed, {100 * projected:.1f}% with the synthesized cells grown {100 * (growth - 1):.0f}%"
        if areas["spare"]:
            text += f" and {areas['spare']:.1f} um2 of spares"
    passed = abs(projected - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
    report.item("utilization", passed, f"{text} (target {100 * TARGET_UTILIZATION:.0f}% within "
                f"{100 * UTILIZATION_TOLERANCE:.1f} points)")


def check_macros(report, level, layout, masters, settings):
    core = core_box(layout, masters)
    macros = {name: c for name, c in layout["components"].items() if kind(masters, c["master"]) == "macro"}
    files = {name: c for name, c in macros.items() if c["master"].startswith("fakeregfile")}
    boxes = {name: box_of(layout, masters, name) for name in macros}

    # Keep-outs
    halo = float(settings.get("macro_halo", "nan"))
    if halo != halo:
        raise CannotRun("the flow settings give no macro_halo")
    intruders = []
    for name, component in layout["components"].items():
        if name in macros or component["place"] is None or kind(masters, component["master"]) == "fill":
            continue
        box = box_of(layout, masters, name)
        for macro in files:
            x_low, y_low, x_high, y_high = boxes[macro]
            if overlap(box, (x_low - halo, y_low - halo, x_high + halo, y_high + halo)):
                intruders.append(f"{name} at {macro}")
    report.item("macros/keep_out", not intruders, f"{len(intruders)} cells inside a {halo:g} um halo"
                + (f": {some(intruders)}" if intruders else ""))

    # Pin channels
    narrow = []
    for name, component in files.items():
        side = pin_side(masters[component["master"]])
        orient = component["place"][2]
        if orient not in UPRIGHT or side is None:
            narrow.append(f"{name} turned {orient}")
            continue
        side = FLIPS[orient].get(side, side)
        free = free_space(boxes[name], side, [box for other, box in boxes.items() if other != name], core)
        if free < MIN_CHANNEL_UM:
            narrow.append(f"{name} {free:.1f} um {side}")
    report.item("macros/pin_channels", not narrow, f"{len(files)} register files, pin edges face rows of "
                f"{MIN_CHANNEL_UM:g} um at least" + (f", but not {some(narrow)}" if narrow else ""))

    if level == "pds_slice":
        check_slice_macros(report, files, boxes, core)
    else:
        check_top_macros(report, layout, macros, files, boxes)


def check_slice_macros(report, files, boxes, core):
    report.item("macros/count", len(files) == SLICE_MACROS, f"{len(files)} register files ({SLICE_MACROS})")
    ordered = sorted(files, key=lambda name: boxes[name][0])
    faults = []
    for first, second in zip(ordered[0::2], ordered[1::2]):
        orients = (files[first]["place"][2], files[second]["place"][2])
        if orients != ("N", "FN"):
            faults.append(f"{first} {orients[0]} and {second} {orients[1]} (R0 west of MY)")
        if boxes[second][0] - boxes[first][2] > 1.0:
            faults.append(f"{first} and {second} not back to back")
    groups = [next((word for word in SLICE_PAIR_ORDER if word in name), "?") for name in ordered]
    pairs = groups[0::2]
    if groups[1::2] != pairs or pairs != list(SLICE_PAIR_ORDER):
        faults.append("pairs run " + " ".join(groups) + " from west to east (hash, state, bitmap)")
    outer = [name for name in files if core[3] - boxes[name][3] > 2.0]
    if outer:
        faults.append(f"{some(outer)} away from the outer (north) edge")
    report.item("macros/orientation", not faults, "; ".join(faults) or "three R0 and MY pairs along the north edge, "
                "hash, state and bitmap from west to east")


def check_top_macros(report, layout, macros, files, boxes):
    slices = sorted((name for name, c in macros.items() if not c["master"].startswith("fakeregfile")),
                    key=lambda name: (boxes[name][1], boxes[name][0]))
    faults = []
    if len(slices) != 4:
        faults.append(f"{len(slices)} slices (4)")
    middle = (layout["die"][1] + layout["die"][3]) / 2
    for name in slices:
        orient = macros[name]["place"][2]
        wanted = "N" if boxes[name][1] > middle else "FS"
        if orient != wanted:
            faults.append(f"{name} {orient} ({'R0 in the north row' if wanted == 'N' else 'MX in the south row'})")
    for name, component in files.items():
        if component["place"][2] not in ("N", "FN"):
            faults.append(f"{name} {component['place'][2]} (upright, R0 or MY)")
    report.item("macros/orientation", not faults, "; ".join(faults) or "north slices R0, south slices MX, register files upright")

    gaps = []
    for row in ([name for name in slices if boxes[name][1] > middle], [name for name in slices if boxes[name][1] <= middle]):
        row.sort(key=lambda name: boxes[name][0])
        gaps += [boxes[east][0] - boxes[west][2] for west, east in zip(row, row[1:])]
    report.item("channels", bool(gaps) and all(0 < gap <= TOP_CHANNEL_UM for gap in gaps),
                f"{', '.join(f'{gap:.1f}' for gap in gaps) or 'no'} um between west and east slices ({TOP_CHANNEL_UM:g} at most)")
    width, height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]
    report.item("outline", TOP_ASPECT[0] <= width / height <= TOP_ASPECT[1],
                f"{width:.1f} x {height:.1f} um, {width / height:.2f}:1 (about 1.6:1)")


def check_pins(report, level, layout):
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signals.items() if pin["place"] is None]
    report.item("pins/placed", not unplaced, f"{len(signals) - len(unplaced)} of {len(signals)} signal pins placed"
                + (f", not {some(unplaced)}" if unplaced else ""))
    placed = {name: pin for name, pin in signals.items() if pin["place"] is not None}
    wrong = []
    for name, pin in sorted(placed.items()):
        side = pin_edge(layout, pin["place"])
        if level == "pds_slice":
            wanted = "south"
        else:
            wanted = next((edge for pattern, edge in TOP_PIN_SIDES if re.search(pattern, name)), None)
            wanted = wanted or (side if side != "inside" else "an edge")
        if side != wanted:
            wrong.append(f"{name} {side} ({wanted})")
    text = "every pin on the spine-facing (south) edge" if level == "pds_slice" else \
        "west hdr_ and pld_in, east dec_ and pld_out, north evt_, ack_ and cls_, south reg_, scan_ and clocks"
    report.item("pins/sides", not wrong, f"{len(wrong)} pins off their edge: {some(wrong)}" if wrong else text)
    if level == "pds_slice":
        if "clk_core" not in placed:
            report.item("pins/clock", False, "clk_core has no placed pin")
            return
        x_low, _, x_high, _ = layout["die"]
        offset = abs(placed["clk_core"]["place"][0] - (x_low + x_high) / 2) / (x_high - x_low)
        report.item("pins/clock", offset <= CLOCK_PIN_CENTRE_SHARE,
                    f"clk_core {100 * offset:.1f}% of the width from the middle ({100 * CLOCK_PIN_CENTRE_SHARE:.0f}% at most)")


def check_layers(report, level, layout):
    plan = LEVELS[level]
    pin_layers = {layer for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
    signals = {layer for layer in layout["signal_layers"] | pin_layers if (layer_number(layer) or 0) > plan["signal_top"]}
    report.item("layers/signals", not signals, f"signal wires and pins on M{plan['signal_top']} at most"
                + (f", but also on {some(sorted(signals))}" if signals else ""))
    supplies = {layer for layer in layout["supply_layers"] if (layer_number(layer) or 0) > plan["supply_top"]}
    report.item("layers/supplies", not supplies, f"supply wires on M{plan['supply_top']} at most"
                + (f", but also on {some(sorted(supplies))}" if supplies else ""))


class Netlist:
    def __init__(self, layout, masters):
        self.layout, self.masters = layout, masters
        self.sinks, self.driver, self.pins_of = defaultdict(list), {}, defaultdict(dict)
        for net, ends in layout["nets"].items():
            for instance, pin in ends:
                if instance == "PIN":
                    port = layout["pins"].get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks[net].append(("PIN", pin))
                    continue
                master = masters[layout["components"][instance]["master"]]
                self.pins_of[instance][pin] = net
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))

    def master(self, instance):
        return self.masters[self.layout["components"][instance]["master"]]

    def is_flop(self, instance):
        return {"SI", "SE"} <= self.master(instance)["pins"].keys()

    def is_buffer(self, instance):
        pins = self.master(instance)["pins"].values()
        signal = [pin for pin in pins if pin["use"] in ("SIGNAL", "CLOCK")]
        return len(signal) == 2 and sorted(pin["direction"] for pin in signal) == ["INPUT", "OUTPUT"]

    def output_net(self, instance):
        master = self.master(instance)
        return next((net for pin, net in self.pins_of[instance].items() if master["pins"][pin]["direction"] == "OUTPUT"), None)

    def clock_of(self, instance, seen=None):
        seen = seen or set()
        master = self.master(instance)
        clock_pin = next((pin for pin, one in master["pins"].items() if one["use"] == "CLOCK" and one["direction"] == "INPUT"), None)
        if clock_pin is None and self.is_buffer(instance):
            clock_pin = next(pin for pin, one in master["pins"].items() if one["direction"] == "INPUT" and one["use"] != "POWER")
        net = self.pins_of[instance].get(clock_pin)
        source = self.driver.get(net)
        if source is None or instance in seen:
            return "?"
        if source[0] == "PIN":
            return source[1]
        seen.add(instance)
        return self.clock_of(source[0], seen)

    def next_stops(self, net, seen):
        stops = []
        for instance, pin in self.sinks.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("port", pin))
            elif self.master(instance)["class"].startswith("BLOCK"):
                if pin.startswith("scan_in"):
                    stops.append(("block", f"{instance}:{pin}"))
            elif self.is_flop(instance):
                if pin == "SI":
                    stops.append(("flop", instance))
            elif self.is_buffer(instance) and instance not in seen:
                seen.add(instance)
                stops += self.next_stops(self.output_net(instance), seen)
        return stops

    def chain(self, port):
        """The flops and blocks from a scan input to the scan output that it reaches."""
        elements, net, seen = [], self.layout["pins"][port]["net"], set()
        while True:
            stops = self.next_stops(net, seen)
            if len(stops) != 1:
                return elements, f"{'forks' if stops else 'ends'} at net {net}"
            what, name = stops[0]
            if what == "port":
                return elements, name
            if name in seen:
                return elements, f"loops at {name}"
            seen.add(name)
            elements.append((what, name))
            if what == "flop":
                net = self.output_net(name)
            else:
                instance, pin = name.split(":")
                net = self.pins_of[instance].get(pin.replace("scan_in", "scan_out"))


def expected_chains(level, package):
    def value(name):
        if name not in package:
            raise CannotRun(f"the RTL package gives no {name}")
        return package[name]
    if level == "pds_slice":
        return {"clk_core": value("SLICE_SCAN_CHAINS")}
    return {"block": value("SLICES") * value("SLICE_SCAN_CHAINS"), "clk_core": value("TOP_CORE_SCAN_CHAINS"),
            "clk_mac": value("TOP_MAC_SCAN_CHAINS"), "clk_reg": value("TOP_REG_SCAN_CHAINS")}


def check_chains(report, level, layout, masters, package, first_stage):
    netlist = Netlist(layout, masters)
    inputs = sorted((name for name in layout["pins"] if name.startswith("scan_in")),
                    key=lambda name: int(re.search(r"(\d+)\D*$", name)[1]) if re.search(r"\d", name) else 0)
    found, broken, long, mixed, on_chain = defaultdict(int), [], [], [], set()
    successor = {}
    for port in inputs:
        elements, end = netlist.chain(port)
        if end != port.replace("scan_in", "scan_out"):
            broken.append(f"{port} {end if end.startswith(('forks', 'ends', 'loops')) else 'reaches ' + end}")
            continue
        flops = [name for what, name in elements if what == "flop"]
        on_chain.update(flops)
        clocks = {netlist.clock_of(name) for name in flops} | ({"clk_core"} if len(flops) < len(elements) else set())
        if len(clocks) > 1:
            mixed.append(f"{port} ({', '.join(sorted(clocks))})")
        found["block" if len(flops) < len(elements) else (clocks or {"?"}).pop()] += 1
        if len(flops) > MAX_CHAIN_FLOPS:
            long.append(f"{port} {len(flops)}")
        for index, (what, name) in enumerate(elements):
            successor[name] = elements[index + 1][1] if index + 1 < len(elements) else None
    wanted = expected_chains(level, package)
    counts = ", ".join(f"{found.get(key, 0)} {key}" for key in wanted)
    report.item("chains/count", not broken and dict(found) == {k: v for k, v in wanted.items() if v},
                f"{counts} ({', '.join(f'{value} {key}' for key, value in wanted.items())})"
                + (f"; broken: {some(broken)}" if broken else ""))
    flops = [name for name, component in layout["components"].items()
             if kind(masters, component["master"]) == "cell" and netlist.is_flop(name)]
    spares = [name for name in flops if spare_name(name)]
    loose = [name for name in flops if name not in on_chain and not spare_name(name)]
    stitched_spares = [name for name in spares if name in on_chain]
    report.item("chains/stitched", not loose and not stitched_spares,
                f"{len(loose)} scan flops on no chain" + (f" ({some(loose)})" if loose else "")
                + f"; {len(spares)} spare flops by name"
                + (f", {len(stitched_spares)} of them on a chain ({some(stitched_spares)})" if stitched_spares else ""))
    report.item("chains/length", not long, f"at most {MAX_CHAIN_FLOPS} flops a chain" + (f", not {some(long)}" if long else ""))
    report.item("chains/clocks", not mixed, "one clock a chain" + (f", not {some(mixed)}" if mixed else ""))
    ends = []
    for name in on_chain:
        match = re.search(first_stage, name)
        if not match:
            continue
        after = successor.get(name)
        if after is None or not after.startswith(name[:match.start()]) or re.search(first_stage, after):
            ends.append(f"{name} then {after or 'the scan output'}")
    report.item("chains/synchronizers", not ends, "every synchronizer's first stage is followed by its own second stage"
                if not ends else f"first stages that lead elsewhere: {some(ends)}")


def default_lefs(level):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [platform / "asap7_tech_1x_201209.lef"]
    lefs += [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / "fakeregfile_128x64.lef", platform / "fakeregfile_64x64.lef"]
    if level == "pds":
        lefs.append(Path("build/pds_slice/abstract/pds_slice.lef"))
    return lefs


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", help="default: build/LEVEL/place/LEVEL.def")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("--settings", help="default: flow/settings/LEVEL.tcl")
    parser.add_argument("--netlist", help="synthesized netlist; default: build/LEVEL/synth/LEVEL.v")
    parser.add_argument("--package", default="rtl/pds_pkg.sv")
    parser.add_argument("--lef", action="append", help="replaces the kit's LEFs; give once a file")
    parser.add_argument("--first-stage", default=r"first_stage", help="pattern of a synchronizer's first stage")
    parser.add_argument("--pending", default="signoff/pending", help="rows check_floorplan/LEVEL/ITEM leave an item open")
    args = parser.parse_args()
    def_file = args.def_file or f"build/{args.level}/place/{args.level}.def"
    settings_file = args.settings or f"flow/settings/{args.level}.tcl"

    report = Report(args.level, read_pending(args.pending))
    try:
        for path in (def_file, settings_file, args.package):
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        lefs = args.lef or default_lefs(args.level)
        missing = [str(path) for path in lefs if not Path(path).is_file()]
        if missing:
            raise CannotRun(f"{some(missing)} missing")
        masters = read_lefs(lefs)
        settings = read_settings(settings_file)
        layout = read_def(def_file)
        package = read_package(args.package)
        print(f"{args.level}: {def_file} ({args.stage}), {settings_file}")
        check_settings(report, args.level, settings)
        if args.level == "pds_slice":
            netlist = args.netlist or f"build/{args.level}/synth/{args.level}.v"
            if args.stage == "placed" and not Path(netlist).is_file():
                raise CannotRun(f"{netlist} is missing")
            check_utilization(report, layout, masters, settings, args.stage, netlist)
        check_macros(report, args.level, layout, masters, settings)
        check_pins(report, args.level, layout)
        check_layers(report, args.level, layout)
        check_chains(report, args.level, layout, masters, package, args.first_stage)
        report.stale_rows()
    except (CannotRun, OSError, KeyError, ValueError, TypeError, AttributeError) as error:
        print(f"FAIL  run: {type(error).__name__ if not isinstance(error, CannotRun) else 'cannot run'}: {error}")
        print(f"FLOORPLAN FAIL {args.level}")
        return 2
    verdict = "FAIL" if report.failures else "OPEN" if report.open else "PASS"
    print(f"FLOORPLAN {verdict} {args.level}: {report.failures} failed, {report.open} open")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
