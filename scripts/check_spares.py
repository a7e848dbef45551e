#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

import check_floorplan as floorplan
from check_common import CannotRun, Report, kit_lefs, run, some, spare_name, stage_of

LEVELS = {
    "pds_slice": {"letter": "s", "groups": 16, "reach": 30.0},
    "pds": {"letter": "t", "groups": 25, "reach": 40.0},
}

# SPARE GROUP
# Cell, master and count in each group, all RVT
GROUP = {
    "sdfh": ("SDFHx1", 2), "nand2": ("NAND2x1", 3), "nor2": ("NOR2x1", 3), "inv": ("INVx2", 2),
    "aoi22": ("AOI22x1", 1), "oai22": ("OAI22x1", 1), "xor2": ("XOR2x1", 1), "buf": ("BUFx4f", 1),
    "hb4": ("HB4xp67", 1), "hb2": ("HB2xp67", 1), "tiehi": ("TIEHIx1", 2), "tielo": ("TIELOx1", 2),
}
MASTER_SUFFIX = "_ASAP7_75t_R"
TIE, TIE_PIN = "tielo_1", "L"


def signal_pins(master, direction):
    return [pin for pin, one in master["pins"].items() if one["direction"] == direction and one["use"] == "SIGNAL"]


def output_pins(master):
    return [pin for pin, one in master["pins"].items() if one["direction"] == "OUTPUT" and one["use"] not in ("POWER", "GROUND")]


def clock_source(netlist, net):
    """The port that drives a net through buffers and inverters, or what else drives it."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None, f"net {net} has no driver"
        if driver[0] == "PIN":
            return driver[1], None
        instance = driver[0]
        if not netlist.is_buffer(instance):
            return None, f"{instance} ({netlist.layout['components'][instance]['master']}) drives it"
        master = netlist.master(instance)
        pin = next(pin for pin, one in master["pins"].items() if one["direction"] == "INPUT" and one["use"] != "POWER")
        net = netlist.pins_of[instance].get(pin)
    return None, f"loops at net {net}"


def find_groups(report, layout, letter):
    groups, odd = defaultdict(dict), []
    for name in layout["components"]:
        if not name.startswith("spare_"):
            continue
        parts = spare_name(name)
        if parts is None or parts[0] != letter or parts[2] not in GROUP:
            odd.append(name)
        else:
            groups[parts[1]][f"{parts[2]}_{parts[3]}"] = name
    named = sum(len(cells) for cells in groups.values())
    report.item("names", not odd and named > 0, f"{named} spares named spare_{letter}_<group>_<cell>_<n>"
                + (f", but not {some(odd)}" if odd else ""))
    return groups


def check_cells(report, layout, groups, planned):
    report.item("groups", len(groups) == planned, f"{len(groups)} groups ({planned} planned)"
                + (f": {some(sorted(groups), 6)}" if groups and len(groups) != planned else ""))
    for cell, (master, count) in GROUP.items():
        wanted = master + MASTER_SUFFIX
        found, faults = 0, []
        for group, cells in sorted(groups.items()):
            numbers = {int(tag.rsplit("_", 1)[1]) for tag in cells if tag.rsplit("_", 1)[0] == cell}
            for number in sorted(numbers | set(range(1, count + 1))):
                name = cells.get(f"{cell}_{number}")
                if name is None:
                    faults.append(f"{group} has no {cell}_{number}")
                elif number > count or number == 0:
                    faults.append(f"{name} is beyond the {count} planned")
                elif layout["components"][name]["master"] != wanted:
                    faults.append(f"{name} is {layout['components'][name]['master']}")
                else:
                    found += 1
        report.item(f"cells/{cell}", not faults and found == count * planned,
                    f"{found} {wanted} of {count * planned} planned ({count} in each of {planned} groups)"
                    + (f": {some(faults)}" if faults else ""))


def check_ties(report, layout, masters, netlist, groups, letter):
    """Every spare input on its group's tie net, and that net driven by the group's TIELO alone."""
    faults, tied, good_ties = [], 0, set()
    for group, cells in sorted(groups.items()):
        net = f"spare_{letter}_{group}_tie"
        ends = layout["nets"].get(net)
        if ends is None:
            faults.append(f"no net {net}")
        else:
            drivers = [end for end in ends if drives(layout, masters, end)]
            if drivers == [(cells.get(TIE), TIE_PIN)]:
                good_ties.add(net)
            else:
                faults.append(f"{net} driven by {some(' '.join(end) for end in drivers) or 'nothing'}")
        for name in cells.values():
            for pin in signal_pins(netlist.master(name), "INPUT"):
                on = netlist.pins_of[name].get(pin)
                if on == net and ends is not None:
                    tied += 1
                else:
                    faults.append(f"{name} {pin} {'open' if on is None else 'on ' + on}")
    report.item("ties", not faults and tied > 0, f"{tied} spare inputs on their group's tie net, driven by the group's {TIE} ({TIE_PIN})"
                + (f"; faults: {some(faults)}" if faults else ""))
    return good_ties


def drives(layout, masters, end):
    instance, pin = end
    if instance == "PIN":
        return layout["pins"].get(pin, {}).get("direction") == "INPUT"
    return masters[layout["components"][instance]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"


def check_outputs(report, netlist, groups):
    faults, open_pins, ties = [], 0, 0
    for group, cells in sorted(groups.items()):
        members = set(cells.values())
        for tag, name in cells.items():
            for pin in output_pins(netlist.master(name)):
                net = netlist.pins_of[name].get(pin)
                if tag == TIE and pin == TIE_PIN:
                    others = [end for end in netlist.sinks.get(net, []) if end[0] not in members
                              or end[1] not in signal_pins(netlist.master(end[0]), "INPUT")]
                    if others:
                        faults.append(f"{net} also reaches {some(' '.join(end) for end in others)}")
                    ties += net is not None and not others
                elif net is None:
                    open_pins += 1
                else:
                    faults.append(f"{name} {pin} on {net}")
    report.item("outputs", not faults and ties > 0, f"{open_pins} spare outputs open, {ties} tie nets reach their own group's "
                f"spare inputs only" + (f"; faults: {some(faults)}" if faults else ""))


def check_chains(report, netlist, groups, letter, good_ties):
    """No spare flop on a scan chain: its inputs on its group's tie, its output open."""
    faults, flops = [], 0
    for group, cells in sorted(groups.items()):
        tie = f"spare_{letter}_{group}_tie"
        for tag, name in sorted(cells.items()):
            if not tag.startswith("sdfh_"):
                continue
            flops += 1
            master = netlist.master(name)
            for pin in [pin for pin in ("SI", "SE", "D") if pin in master["pins"]]:
                net = netlist.pins_of[name].get(pin)
                if net != tie or tie not in good_ties:
                    faults.append(f"{name} {pin} {'open' if net is None else 'on ' + net}")
            for pin in output_pins(master):
                if netlist.pins_of[name].get(pin) is not None:
                    faults.append(f"{name} {pin} drives {netlist.pins_of[name][pin]}")
    report.item("chains", not faults and flops > 0, f"{flops} spare flops on no chain, SI, SE and D tied and the output open"
                + (f"; faults: {some(faults)}" if faults else ""))


def check_clocks(report, netlist, groups):
    """Each spare flop on a clock port's ungated branch, so that a fix that uses it leaves the tree alone."""
    sources, faults = defaultdict(int), []
    for cells in groups.values():
        for tag, name in cells.items():
            if not tag.startswith("sdfh_"):
                continue
            master = netlist.master(name)
            pin = next((pin for pin, one in master["pins"].items() if one["use"] == "CLOCK" and one["direction"] == "INPUT"), None)
            net = netlist.pins_of[name].get(pin)
            if net is None:
                faults.append(f"{name} has no clock" if pin is None else f"{name} {pin} open")
                continue
            port, fault = clock_source(netlist, net)
            if port is None or not port.startswith("clk_"):
                faults.append(f"{name} {pin}: {fault or 'from port ' + port}")
            else:
                sources[port] += 1
    counts = ", ".join(f"{count} from {port}" for port, count in sorted(sources.items())) or "none"
    report.item("clocks", not faults and bool(sources), f"spare flops clocked through buffers alone: {counts}"
                + (f"; faults: {some(faults)}" if faults else ""))


def check_fixed(report, layout, spares):
    loose = [f"{name} {layout['components'][name]['status']}" for name in spares
             if layout["components"][name]["status"] != "FIXED"]
    report.item("fixed", not loose and bool(spares), f"{len(spares) - len(loose)} of {len(spares)} spares FIXED"
                + (f", not {some(loose)}" if loose else ""))


def check_reach(report, layout, masters, groups, reach):
    """Manhattan distance from every standard cell's centre to the centre of its nearest group."""
    centres = {}
    for group, cells in groups.items():
        boxes = [floorplan.box_of(layout, masters, name) for name in cells.values() if layout["components"][name]["place"]]
        if boxes:
            centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    worst, cells, beyond, unplaced = (0.0, None, None), 0, 0, []
    for name, component in layout["components"].items():
        if name.startswith("spare_") or floorplan.kind(masters, component["master"]) != "cell":
            continue
        if component["place"] is None:
            unplaced.append(name)
            continue
        box = floorplan.box_of(layout, masters, name)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        cells += 1
        if not centres:
            continue
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
        beyond += distance > reach
        if distance > worst[0]:
            worst = (distance, name, group)
    if not centres or not cells:
        report.item("reach", False, "no placed spare group to measure from" if not centres else "no standard cell in the layout")
        return
    report.item("reach", not beyond and not unplaced,
                f"worst {worst[0]:.1f} um, {worst[1]} from group {worst[2]}; {beyond} of {cells:,} cells beyond "
                f"{reach:g} um" + (f"; {len(unplaced)} cells unplaced: {some(unplaced)}" if unplaced else ""))


def area(layout, masters, names):
    sizes = [masters[layout["components"][name]["master"]]["size"] for name in names]
    return sum(width * height for width, height in sizes)


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or routed DEF against the plan.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", help="the placed or routed DEF")
    parser.add_argument("--lef", action="append", help="replaces the kit's LEFs and the slice abstract; give once a file")
    parser.add_argument("--block-lef", default="build/pds_slice/abstract/pds_slice.lef", help="the slice abstract, for the top")
    parser.add_argument("--groups", type=int, help="planned groups; default 16 for the slice and 25 for the top")
    parser.add_argument("--reach", type=float, help="um from every standard cell to a group; default 30 for the slice and 40 for the top")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    report = Report("check_spares", args.level, args.pending)
    plan = LEVELS[args.level]
    planned = plan["groups"] if args.groups is None else args.groups
    reach = plan["reach"] if args.reach is None else args.reach

    def body():
        if not args.def_file:
            raise CannotRun("no DEF given (--def)")
        path, stage = Path(args.def_file), stage_of(args.def_file)
        lefs = args.lef or kit_lefs() + ([Path(args.block_lef)] if args.level == "pds" else [])
        masters = floorplan.read_lefs(lefs)
        layout = floorplan.read_def(path)
        print(f"{args.level}: {path} ({stage})")

        # Counts beside the design's
        spares = [name for name in layout["components"] if name.startswith("spare_")]
        cells = [name for name, component in layout["components"].items()
                 if floorplan.kind(masters, component["master"]) == "cell" and not name.startswith("spare_")]
        share = 100 * len(spares) / max(len(cells), 1)
        print(f"cells: {len(cells):,} standard cells without spares ({area(layout, masters, cells):,.1f} um2), "
              f"{len(spares)} spares ({share:.1f}%), {area(layout, masters, spares):.1f} um2 of spares")

        groups = find_groups(report, layout, plan["letter"])
        named = [name for members in groups.values() for name in members.values()]
        netlist = floorplan.Netlist(layout, masters)
        check_cells(report, layout, groups, planned)
        good_ties = check_ties(report, layout, masters, netlist, groups, plan["letter"])
        check_outputs(report, netlist, groups)
        check_chains(report, netlist, groups, plan["letter"], good_ties)
        check_clocks(report, netlist, groups)
        check_fixed(report, layout, named)
        check_reach(report, layout, masters, groups, reach)
        return report.finish("SPARES", f" ({stage})")

    return run("SPARES", args.level, body)


if __name__ == "__main__":
    sys.exit(main())
