#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_common import CannotRun, Report, run, some

CORNERS = ("SS", "TT", "FF")
DELAY_TABLES = ("cell_rise", "cell_fall")
TOKENS = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{};]|[^\s{};"]+', re.S)
GROUP_HEAD = re.compile(r"(\w+)\s*\((.*)\)\s*$", re.S)


# READERS

def netlist_ports(path, top):
    """Direction of every port bit of the top module of a Verilog netlist."""
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CannotRun(f"{path} has no module {top}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;",
                                                 module[2], re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CannotRun(f"module {top} in {path} declares no ports")
    return ports


def lef_macro(path, top):
    """Signal pins with their directions, and the size, of one LEF macro."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        raise CannotRun(f"{path} has no macro {top}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro[1], re.M)
    if not size:
        raise CannotRun(f"macro {top} in {path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro[1], re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pins[name] = direction[1].lower() if direction else None
    return pins, (float(size[1]), float(size[2]))


def def_die(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return (x1 - x0) / int(units[1]), (y1 - y0) / int(units[1])


def liberty_groups(text):
    """Liberty as nested groups of type, argument, attributes and children."""
    root = {"type": "", "args": "", "attrs": {}, "children": []}
    stack, words = [root], []
    for token in TOKENS.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            head = GROUP_HEAD.match(" ".join(words))
            group = {"type": head[1] if head else " ".join(words), "args": head[2].strip() if head else "",
                     "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
            words = []
        elif token == "}":
            if len(stack) == 1:
                raise CannotRun("a Liberty group closes that was never opened")
            stack.pop()
            words = []
        elif token == ";":
            statement = " ".join(words)
            if ":" in statement:
                name, value = statement.split(":", 1)
                stack[-1]["attrs"].setdefault(name.strip(), value.strip().strip('"'))
            else:
                head = GROUP_HEAD.match(statement)
                if head:
                    stack[-1]["attrs"].setdefault(head[1], head[2])
            words = []
        else:
            words.append(token)
    if len(stack) != 1:
        raise CannotRun("a Liberty group is never closed")
    return root


def table_least(group):
    values = group["attrs"].get("values")
    if values is None:
        raise CannotRun(f"a {group['type']} table has no values")
    return min(float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", values))


def liberty_cell(path, top):
    """Pins of one Liberty cell: direction, whether a timing group names or
    is named by the pin, and the least delay of each delay table by arc."""
    text = Path(path).read_text()
    libraries = [group for group in liberty_groups(text)["children"] if group["type"] == "library"]
    if not libraries:
        raise CannotRun(f"{path} holds no library")
    cells = [group for group in libraries[0]["children"] if group["type"] == "cell" and group["args"].strip('"') == top]
    if not cells:
        raise CannotRun(f"{path} has no cell {top}")
    pins, related, delays = {}, set(), {}

    def walk(group):
        for child in group["children"]:
            if child["type"] in ("bus", "bundle"):
                walk(child)
            elif child["type"] == "pin":
                name = child["args"].strip('"')
                timings = [timing for timing in child["children"] if timing["type"] == "timing"]
                pins[name] = {"direction": child["attrs"].get("direction"), "timed": bool(timings)}
                for timing in timings:
                    source = timing["attrs"].get("related_pin", "")
                    related.update(source.split())
                    kind = timing["attrs"].get("timing_type", "combinational")
                    early = "sdf_cond" in timing["attrs"]
                    for table in timing["children"]:
                        if table["type"] in DELAY_TABLES:
                            delays[(name, source, kind, early, table["type"])] = table_least(table)

    walk(cells[0])
    for name in related:
        if name in pins:
            pins[name]["timed"] = True
    return pins, delays


# CHECKS

def port_bits(ports, name):
    """Port bits that a name gives: a bit, a whole bus, or a bus range."""
    if name in ports:
        return {name}
    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", name)
    if match:
        low, high = sorted((int(match[2]), int(match[3])))
        bits = {f"{match[1]}[{bit}]" for bit in range(low, high + 1)}
    else:
        bits = {port for port in ports if re.fullmatch(rf"{re.escape(name)}\[\d+\]", port)}
    if not bits or not bits <= set(ports):
        raise CannotRun(f"{name} names no port or bus of the netlist")
    return bits


def compare_ports(report, item, ports, view_pins):
    missing = sorted(set(ports) - set(view_pins))
    extra = sorted(set(view_pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(view_pins) if view_pins[name] != ports[name])
    faults = [f"{len(missing)} ports missing ({some(missing)})" if missing else "",
              f"{len(extra)} pins not in the netlist ({some(extra)})" if extra else "",
              f"{len(turned)} with another direction ({some(turned)})" if turned else ""]
    faults = [fault for fault in faults if fault]
    report.item(item, not faults, "; ".join(faults) if faults else f"{len(ports)} ports, names and directions as in the netlist")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of a block against its netlist and each other.")
    parser.add_argument("level")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF the views were written from")
    parser.add_argument("--liberty", nargs=3, required=True, metavar=CORNERS, help="the views at SS, TT and FF")
    parser.add_argument("--untimed", action="append", default=[], metavar="PORT=REASON",
                        help="a port, bus or bus range that may have no timing arc, and why")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    report = Report("check_views", args.level, args.pending)

    def body():
        ports = netlist_ports(args.verilog, args.level)
        untimed, allowed = {}, set()
        for entry in args.untimed:
            name, separator, reason = entry.partition("=")
            if not separator or not reason.strip():
                raise CannotRun(f"--untimed {entry} gives no reason")
            untimed[name] = reason.strip()
            allowed |= port_bits(ports, name)

        lef_pins, size = lef_macro(args.lef, args.level)
        compare_ports(report, "ports/lef", ports, lef_pins)

        die = def_die(args.def_path)
        same = all(abs(a - b) < 0.0005 for a, b in zip(size, die))
        report.item("outline", same, f"LEF size {size[0]:.3f} x {size[1]:.3f} um, routed die {die[0]:.3f} x {die[1]:.3f} um")

        views = {}
        for corner, path in zip(CORNERS, args.liberty):
            pins, delays = liberty_cell(path, args.level)
            views[corner] = delays
            compare_ports(report, f"ports/{corner}", ports, {name: pin["direction"] for name, pin in pins.items()})
            bare = sorted(name for name, pin in pins.items() if not pin["timed"])
            unlisted = [name for name in bare if name not in allowed]
            report.item(f"arcs/{corner}", not unlisted,
                        f"{len(unlisted)} ports without a timing arc and not listed ({some(unlisted)})" if unlisted else
                        f"{len(pins) - len(bare)} ports have a timing arc, and the other {len(bare)} are listed")
        for name, reason in untimed.items():
            report.note(f"untimed {name}: {reason}")

        # Each view must hold its own corner's delays, slowest at SS.
        arcs = set(views["SS"]) & set(views["TT"]) & set(views["FF"])
        if not arcs:
            raise CannotRun("the three views share no delay arc")
        out_of_order = sorted({key[0] for key in arcs if not views["SS"][key] > views["TT"][key] > views["FF"][key]})
        report.item("corner_order", not out_of_order,
                    f"{len(out_of_order)} pins with a delay not falling from SS to TT to FF ({some(out_of_order)})"
                    if out_of_order else f"{len(arcs)} delay tables fall from SS to TT to FF")
        return report.finish("VIEWS")

    return run("VIEWS", args.level, body)


if __name__ == "__main__":
    sys.exit(main())
