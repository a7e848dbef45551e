#!/usr/bin/env python3
"""Gate-level patch that takes a routed netlist to the function of a new synthesized netlist."""
import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import cell_models  # noqa: E402
from check_scan import nets_of, read_netlist  # noqa: E402

WIDTH = 512
MASK = (1 << WIDTH) - 1
SKIPPED = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


# NETLIST
class Netlist:
    """One flat module: each net's driver and loads, and each instance's pins."""

    def __init__(self, path, top):
        modules = read_netlist(path)
        if top not in modules:
            raise SystemExit(f"{path} has no module {top}")
        module = modules[top]
        self.module = module
        self.inputs = [bit for port, direction in module["ports"].items() if direction == "input"
                       for bit in nets_of(module, port)]
        self.outputs = [bit for port, direction in module["ports"].items() if direction == "output"
                        for bit in nets_of(module, port)]
        alias = dict(module["assigns"])
        self.find = lambda net: self.find(alias[net]) if net in alias else net
        self.masters, self.pins = {}, {}
        for master, name, pins in module["instances"]:
            if SKIPPED.match(master):
                continue
            self.masters[name] = master
            self.pins[name] = {}
            for pin, value in pins.items():
                if not value:
                    continue
                nets = [self.find(net) for net in nets_of(module, value)]
                if len(nets) == 1:
                    self.pins[name][pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        self.pins[name][f"{pin}[{index}]"] = net

    def connect(self, cells):
        """Drivers and loads from the cells' pin directions."""
        self.driver, self.loads = {}, defaultdict(list)
        for name, pins in self.pins.items():
            cell = cells.get(self.masters[name])
            for pin, net in pins.items():
                direction = cell["pins"][pin]["direction"] if cell else macro_direction(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def macro_direction(pin):
    """Register file pins: read data out, all else in."""
    return "output" if re.match(r"^rdata_out", pin) else "input"


def base_name(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return name.split("$")[0]


# SIGNATURES
class Simulator:
    """Values of every net over WIDTH random start states, with register states,
    macro outputs and inputs as the free variables."""

    def __init__(self, netlist, cells, seed):
        self.netlist, self.cells, self.seed = netlist, cells, seed
        self.values = {}
        self.functions = {}

    def free(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(WIDTH)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master]["pins"][pin]["function"]
            expression = cell_models.expression(text)
            self.functions[key] = (compile(expression, f"{master}/{pin}", "eval"), re.findall(r"[A-Za-z_]\w*", expression))
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                if current in ("1'b0", "1'h0"):
                    self.values[current] = 0
                elif current in ("1'b1", "1'h1"):
                    self.values[current] = MASK
                else:
                    self.values[current] = self.free(("net", current))
                stack.pop()
                continue
            name, pin = driver
            master = self.netlist.masters[name]
            cell = self.cells.get(master)
            if cell is None:
                self.values[current] = self.free(("macro", name, pin))
                stack.pop()
                continue
            if cell["storage"] or cell["gate"]:
                state = self.free(("register", base_name(name)))
                item = cell["storage"][0] if cell["storage"] else None
                if item:
                    variables = {item["variables"][0]: state, item["variables"][1]: ~state & MASK}
                    code, words = self.function(master, pin)
                    self.values[current] = eval(code, {}, variables) & MASK
                else:
                    self.values[current] = self.free(("clock", name, pin))
                stack.pop()
                continue
            code, words = self.function(master, pin)
            pending = [self.netlist.pins[name][word] for word in words if self.netlist.pins[name][word] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            variables = {word: self.values[self.netlist.pins[name][word]] for word in words}
            self.values[current] = eval(code, {}, variables) & MASK
            stack.pop()
        return self.values[net]


# SINKS
def sinks(netlist, cells):
    """(kind, key, pin) -> net of every register data input, clock gate enable,
    macro input and output port."""
    found = {}
    for name, master in netlist.masters.items():
        cell = cells.get(master)
        if cell is None:
            for pin, net in netlist.pins[name].items():
                if macro_direction(pin) == "input" and not re.match(r"^[rw]?clk", pin):
                    found["macro", name, pin] = net
            continue
        if cell["storage"]:
            found["register", base_name(name), "D"] = netlist.pins[name]["D"]
        elif cell["gate"]:
            enable = next(pin for pin, item in cell["pins"].items() if item["clock_gate_enable_pin"] == "true")
            found["gate", name, enable] = netlist.pins[name][enable]
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            found["port", port, ""] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synthesized", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--tcl", help="the patch as Tcl lists, for the layout stage")
    parser.add_argument("--tap-loads", type=int, default=3, help="new loads on a standing net that get a buffer")
    parser.add_argument("--tap-buffer", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()

    routed = Netlist(args.routed, args.top)
    changed = Netlist(args.synthesized, args.top)
    masters = set(routed.masters.values()) | set(changed.masters.values())
    cells = cell_models.read_cells(cell_models.kit_libraries(), masters)
    routed.connect(cells)
    changed.connect(cells)
    old = Simulator(routed, cells, args.seed)
    new = Simulator(changed, cells, args.seed)
    for port in routed.inputs:
        old.values[port] = new.values[port] = old.free(("net", port))

    # Registers pair by name. A register of the new netlist alone is added.
    routed_registers = {base_name(name): name for name, master in routed.masters.items()
                        if master in cells and cells[master]["storage"]}
    new_registers = {base_name(name): name for name, master in changed.masters.items()
                     if master in cells and cells[master]["storage"]}
    added_registers = sorted(set(new_registers) - set(routed_registers))
    removed_registers = sorted(set(routed_registers) - set(new_registers))
    if removed_registers:
        raise SystemExit(f"registers removed by the change are not handled: {removed_registers[:4]}")

    # Nets of the routed netlist by value, for reuse. Nets of the clock and
    # scan trees are left out.
    routed_sinks = sinks(routed, cells)
    by_value = {}
    for net in list(routed.driver):
        name, pin = routed.driver[net]
        master = routed.masters[name]
        cell = cells.get(master)
        if cell is None or cell["gate"]:
            continue
        if routed.loads.get(net) and all(load_pin in ("CLK", "SE", "SI") for _, load_pin in routed.loads[net]):
            continue
        value = old.value(net)
        by_value.setdefault(value, net)
    for port in routed.inputs:
        by_value.setdefault(old.values[port], port)

    # Sinks whose function differs
    mismatched = []
    for key, net in sinks(changed, cells).items():
        kind, name, pin = key
        if kind == "register" and name in added_registers:
            continue
        if key not in routed_sinks:
            raise SystemExit(f"sink {key} of the new netlist has no counterpart in the routed one")
        if new.value(net) != old.value(routed_sinks[key]):
            mismatched.append(key)

    # Cone copy from the new netlist, stopping at nets of equal value
    added, made = [], {}
    counter = [0]

    def rebuild(net):
        if net in made:
            return made[net]
        value = new.value(net)
        if value in by_value:
            made[net] = by_value[value]
            return made[net]
        name, pin = changed.driver[net]
        master = changed.masters[name]
        cell = cells[master]
        if cell["storage"]:
            made[net] = f"{args.prefix}net_{base_name(name).replace('.', '_').strip(chr(92))}_{pin}"
            made[net] = re.sub(r"[\[\]]", "_", made[net])
            return made[net]
        counter[0] += 1
        output = f"{args.prefix}net_{counter[0]}"
        made[net] = output
        instance = {"name": f"{args.prefix}cell_{counter[0]}", "master": master, "pins": {}}
        for cell_pin, cell_net in changed.pins[name].items():
            if cells[master]["pins"][cell_pin]["direction"] == "output":
                instance["pins"][cell_pin] = output if cell_net == net else None
            else:
                instance["pins"][cell_pin] = rebuild(cell_net)
        added.append(instance)
        return output

    reconnected = []
    for key in mismatched:
        kind, name, pin = key
        source = rebuild(changed_sink_net(changed, cells, key))
        if kind == "register":
            reconnected.append({"inst": routed_registers[name], "pin": "D", "net": source})
        elif kind == "port":
            raise SystemExit(f"output port {name} changes function: not handled")
        else:
            reconnected.append({"inst": name, "pin": pin, "net": source})

    registers = []
    for base in added_registers:
        name = new_registers[base]
        pins = {}
        for cell_pin, cell_net in changed.pins[name].items():
            direction = cells[changed.masters[name]]["pins"][cell_pin]["direction"]
            if direction == "output":
                pins[cell_pin] = rebuild(cell_net) if cell_net in changed.loads else None
            elif cell_pin == "CLK":
                pins[cell_pin] = None
            else:
                pins[cell_pin] = rebuild(cell_net)
        clock = changed.pins[name]["CLK"]
        unit = base_name(name).lstrip("\\").split(".")[0]
        peers = sorted(routed_registers[base_name(other)] for other, other_pins in changed.pins.items()
                       if other != name and other_pins.get("CLK") == clock and base_name(other) in routed_registers
                       and base_name(other).lstrip("\\").split(".")[0] == unit)
        registers.append({"name": name, "master": changed.masters[name], "pins": pins, "clock_peers": peers})

    # A standing net that feeds several new cells feeds them through one new
    # buffer, so that its own paths see one more load and no more.
    standing_nets = set(routed.driver) | set(routed.inputs)
    new_loads = defaultdict(list)
    for instance in added + registers:
        for pin, net in instance["pins"].items():
            if net in standing_nets and cells[instance["master"]]["pins"][pin]["direction"] != "output":
                new_loads[net].append((instance, pin))
    for net, loads in sorted(new_loads.items()):
        if len(loads) < args.tap_loads:
            continue
        counter[0] += 1
        tapped = f"{args.prefix}net_{counter[0]}"
        added.append({"name": f"{args.prefix}tap_{counter[0]}", "master": args.tap_buffer,
                      "pins": {"A": net, "Y": tapped}})
        for instance, pin in loads:
            instance["pins"][pin] = tapped

    # Cells of the routed netlist that drive nothing once the sinks move
    loads = {net: list(items) for net, items in routed.loads.items()}
    for item in reconnected:
        old_net = routed.pins[item["inst"]][item["pin"]]
        loads[old_net] = [load for load in loads[old_net] if load != (item["inst"], item["pin"])]
    used = set()
    for instance in added + registers:
        used.update(net for net in instance["pins"].values() if net)
    used.update(item["net"] for item in reconnected)
    removed = set()
    changed_sweep = True
    while changed_sweep:
        changed_sweep = False
        for name, master in routed.masters.items():
            cell = cells.get(master)
            if name in removed or cell is None or cell["storage"] or cell["gate"]:
                continue
            outputs = [net for pin, net in routed.pins[name].items() if cell["pins"][pin]["direction"] == "output"]
            if any(net in routed.outputs or net in used or loads.get(net) for net in outputs):
                continue
            removed.add(name)
            changed_sweep = True
            for pin, net in routed.pins[name].items():
                if cell["pins"][pin]["direction"] != "output":
                    loads[net] = [load for load in loads.get(net, []) if load[0] != name]

    patch = {
        "sinks_changed": [list(key) for key in mismatched],
        "add": added,
        "registers": registers,
        "connect": reconnected,
        "remove": sorted(removed),
    }
    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    if args.tcl:
        Path(args.tcl).write_text(tcl_patch(patch))
    print(f"sinks changed {len(mismatched)}, cells added {len(added)}, registers added {len(registers)}, "
          f"pins reconnected {len(reconnected)}, cells removed {len(removed)}")


def plain(name):
    """A Verilog name as the layout database holds it, in Tcl braces."""
    return "{" + name.lstrip("\\").strip() + "}"


def pin_list(pins):
    return "{" + " ".join(f"{pin} {plain(net)}" for pin, net in pins.items() if net) + "}"


def tcl_patch(patch):
    lines = ["set eco_remove {"]
    lines += [f"  {plain(name)}" for name in patch["remove"]]
    lines += ["}", "set eco_cells {"]
    lines += [f"  {{{plain(cell['name'])} {cell['master']} {pin_list(cell['pins'])}}}" for cell in patch["add"]]
    lines += ["}", "set eco_connect {"]
    lines += [f"  {{{plain(item['inst'])} {item['pin']} {plain(item['net'])}}}" for item in patch["connect"]]
    lines += ["}", "set eco_registers {"]
    for register in patch["registers"]:
        peers = " ".join(plain(peer) for peer in register["clock_peers"])
        lines.append(f"  {{{plain(register['name'])} {register['master']} {pin_list(register['pins'])} {{{peers}}}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def changed_sink_net(netlist, cells, key):
    kind, name, pin = key
    if kind == "port":
        return name
    if kind == "register":
        full = next(other for other in netlist.masters if base_name(other) == name)
        return netlist.pins[full]["D"]
    return netlist.pins[name][pin]


if __name__ == "__main__":
    main()
