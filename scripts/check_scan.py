#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import cell_models
from check_common import CannotRun, Report, run, some, spare_name

# Cycles after the pattern first reaches a scan output that are left out, since
# the clock gates' latches are unknown until the clock has fallen once.
SETTLE = 4
WINDOW = 200


# NETLIST
def read_netlist(path):
    """Modules of a structural netlist: ports, instances and assigns."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = {"ports": {}, "widths": {}, "instances": [], "assigns": []}
        for statement in match[3].split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                for name in re.split(r"\s*,\s*", declaration[4].strip()):
                    if declaration[2]:
                        module["widths"][name] = (int(declaration[2]), int(declaration[3]))
                    if declaration[1] != "wire":
                        module["ports"][name] = declaration[1]
                continue
            assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if assign:
                module["assigns"].append((assign[1], assign[2]))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                pins = {pin: value.strip() for pin, value in
                        re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)(?=\s*(?:,|$))", instance[3])}
                module["instances"].append((instance[1], instance[2], pins))
        modules[match[1]] = module
    return modules


def bits(module, name):
    """Bit names of a port or wire, most significant first."""
    if name in module["widths"]:
        high, low = module["widths"][name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def nets_of(module, value):
    if value.startswith("{"):
        return [net for part in value.strip("{}").split(",") for net in nets_of(module, part.strip())]
    if value.startswith("\\"):
        return [value.strip()]
    return bits(module, value) if "[" not in value else [value.replace(" ", "")]


# CELL KINDS
def kinds(cells):
    """Scan flops with the inversion from SI to their output, and buffers and
    inverters, from the cells' Liberty functions."""
    found = {}
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell_models.ports(cell) if direction == "input"]
        outputs = [pin for pin, direction in cell_models.ports(cell) if direction == "output"]
        if cell["storage"] and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
            storage = cell["storage"][0]
            state, complement = storage["variables"]
            seen = []
            for scan_in in (0, 1):
                values = {pin: 0 for pin in inputs} | {"SE": 1, "SI": scan_in}
                stored = cell_models.evaluate(storage["next_state"], values)
                seen.append(cell_models.evaluate(cell["pins"][outputs[0]]["function"], {state: stored, complement: 1 - stored}))
            if seen in ([0, 1], [1, 0]):
                found[name] = ("scan", outputs[0], seen == [1, 0])
        elif not cell["storage"] and not cell["gate"] and len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]]["function"] or ""
            seen = [cell_models.evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if seen in ([0, 1], [1, 0]):
                found[name] = ("buffer", outputs[0], seen == [1, 0])
    return found


# CHAINS
class Chains:
    """Scan chains of one module, traced from each scan input to the scan
    output that it reaches, through scan flops, buffers, inverters and the
    chains of instantiated blocks."""

    def __init__(self, module, kinds, blocks):
        self.module, self.kinds, self.blocks = module, kinds, blocks
        self.flops = set()
        alias = {}
        for left, right in module["assigns"]:
            alias[left] = right
        self.find = lambda net: self.find(alias[net]) if net in alias else net
        self.loads, self.pin_net, self.masters = defaultdict(list), {}, {}
        for master, name, pins in module["instances"]:
            self.masters[name] = master
            for pin, value in pins.items():
                names = bits(blocks[master]["module"], pin) if master in blocks else [pin]
                for pin_bit, net in zip(names, nets_of(module, value)):
                    self.pin_net[name, pin_bit] = self.find(net)
                    self.loads[self.find(net)].append((name, pin_bit))
        self.outputs = {self.find(bit): bit for port, direction in module["ports"].items() if direction == "output"
                        for bit in bits(module, port)}

    def stops(self, net, inverted, seen):
        found = []
        if net in self.outputs and self.outputs[net].startswith("scan_out"):
            found.append(("port", self.outputs[net], inverted))
        for name, pin in self.loads.get(net, []):
            master = self.masters[name]
            kind = self.kinds.get(master)
            if kind and kind[0] == "scan" and pin == "SI":
                found.append(("flop", name, inverted))
            elif kind and kind[0] == "buffer" and name not in seen:
                seen.add(name)
                found += self.stops(self.pin_net.get((name, kind[1])), inverted ^ kind[2], seen)
            elif master in self.blocks and pin.startswith("scan_in"):
                found.append(("block", (name, pin), inverted))
        return found

    def trace(self, port_bit):
        net, inverted, length, seen = self.find(port_bit), False, 0, set()
        while True:
            found = self.stops(net, inverted, set())
            if len(found) != 1:
                raise CannotRun(f"the chain from {port_bit} {'forks' if found else 'ends'} at net {net} after {length} flops")
            what, name, inverted = found[0]
            if what == "port":
                return name, length, inverted
            if name in seen:
                raise CannotRun(f"the chain from {port_bit} loops at {name}")
            seen.add(name)
            if what == "flop":
                self.flops.add(name)
                kind = self.kinds[self.masters[name]]
                length, inverted = length + 1, inverted ^ kind[2]
                net = self.pin_net.get((name, kind[1]))
            else:
                instance, pin = name
                end, inner, flip = self.blocks[self.masters[instance]]["chains"][pin]
                length, inverted = length + inner, inverted ^ flip
                net = self.pin_net.get((instance, end))

    def all(self):
        inputs = [bit for port, direction in self.module["ports"].items() if direction == "input" and port.startswith("scan_in")
                  for bit in bits(self.module, port)]
        if not inputs:
            raise CannotRun("the netlist has no scan input")
        traced, broken = {}, []
        for bit in inputs:
            try:
                traced[bit] = self.trace(bit)
            except CannotRun as error:
                broken.append(str(error))
        return traced, broken


# SIMULATION
def testbench(level, module, chains, cycles, folder):
    """Shift mode: every clock on one 100 MHz clock, scan_en high, resets off,
    other inputs low; the pattern goes in before each rising edge, and the
    scan outputs are written just before it."""
    connections = []
    for port, direction in module["ports"].items():
        if port in ("scan_in", "scan_out"):
            signal = port
        elif direction == "output":
            signal = ""
        elif port.startswith("clk_"):
            signal = "clock"
        elif port.startswith("rst_") or port == "scan_en":
            signal = "1'b1"
        else:
            signal = "'0"
        connections.append(f".{port}({signal})")
    separator = ",\n    "
    return f"""module scan_shift_tb;
  logic clock = 1'b0;
  logic [{chains - 1}:0] pattern [{cycles}];
  logic [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  integer handle;

  {level} dut (
    {separator.join(connections)}
  );

  initial begin
    $readmemb("{folder}/pattern.txt", pattern);
    handle = $fopen("{folder}/shifted.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #4 $fdisplay(handle, "%b", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(handle);
    $finish;
  end
endmodule
"""


def measured(sent, seen, cycles):
    """The shift and inversion under which a chain's output follows its input."""
    for shift in range(cycles - WINDOW // 2):
        for flip in (0, 1):
            if all(seen[cycle] == str(int(sent[cycle - shift]) ^ flip) for cycle in range(shift + SETTLE, cycles)):
                return shift, flip
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", choices=("pds_slice", "pds"))
    parser.add_argument("--netlist", help="default: build/checks/LEVEL/views/LEVEL.v")
    parser.add_argument("--block-netlist", help="the slice's netlist, for the top; default: build/checks/pds_slice/views/pds_slice.v")
    parser.add_argument("--block", default="pds_slice")
    parser.add_argument("--models", nargs="*", default=sorted(map(str, Path("rtl/sim").glob("*.sv"))),
                        help="simulation models of the macros")
    parser.add_argument("--liberty", action="append", help="replaces the kit's typical views; give once a file")
    parser.add_argument("--simulator", default="tools/simulate.sh", help="command line; the top and the files are appended")
    parser.add_argument("--out", help="default: build/checks/LEVEL/scan")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    report = Report("check_scan", args.level, args.pending)

    def body():
        netlist = Path(args.netlist or f"build/checks/{args.level}/views/{args.level}.v")
        folder = Path(args.out or f"build/checks/{args.level}/scan").resolve()
        folder.mkdir(parents=True, exist_ok=True)
        files = [netlist]
        modules = read_netlist(netlist)
        if args.level not in modules:
            raise CannotRun(f"{netlist} has no module {args.level}")
        if args.level == "pds":
            files.insert(0, Path(args.block_netlist or f"build/checks/{args.block}/views/{args.block}.v"))
            modules |= read_netlist(files[0])
            if args.block not in modules:
                raise CannotRun(f"{files[0]} has no module {args.block}")
        print(f"{args.level}: {', '.join(map(str, files))}")

        # Cell models and kinds
        macros = {re.search(r"\bmodule\s+(\w+)", Path(path).read_text())[1] for path in args.models}
        masters = {master for module in modules.values() for master, _, _ in module["instances"]} - set(modules) - macros
        cells = cell_models.write_models(folder / "cells.v", masters, args.liberty or cell_models.kit_libraries())
        cell_kinds = kinds(cells)

        # Expected chains
        blocks = {}
        if args.level == "pds":
            block_chains, broken = Chains(modules[args.block], cell_kinds, {}).all()
            if broken:
                raise CannotRun(f"the slice's chains are broken: {some(broken, 2)}")
            blocks[args.block] = {"module": modules[args.block], "chains": block_chains}
        traced = Chains(modules[args.level], cell_kinds, blocks)
        chains, broken = traced.all()
        report.item("trace", not broken, f"{len(chains)} chains traced from scan_in to scan_out through scan flops, "
                    "buffers, inverters and the slices" + (f"; broken: {some(broken, 2)}" if broken else ""))

        # Scan flops on no chain, spares aside
        flops = [name for master, name, _ in modules[args.level]["instances"] if cell_kinds.get(master, ("",))[0] == "scan"]
        spares = [name for name in flops if spare_name(name)]
        loose = [name for name in flops if name not in traced.flops and not spare_name(name)]
        stitched_spares = [name for name in spares if name in traced.flops]
        report.item("stitched", not loose and not stitched_spares,
                    f"{len(flops) - len(spares) - len(loose)} scan flops on the chains, {len(loose)} on no chain"
                    + (f" ({some(loose)})" if loose else "") + f"; {len(spares)} spare flops by name"
                    + (f", {len(stitched_spares)} of them on a chain ({some(stitched_spares)})" if stitched_spares else ""))
        if not chains:
            return report.finish("SCAN")
        width = len(bits(modules[args.level], "scan_in"))
        longest = max(length for _, length, _ in chains.values())
        cycles = longest + SETTLE + WINDOW
        print(f"{len(chains)} chains, {longest} flops on the longest, {cycles} shift cycles")

        # Pattern, run and comparison
        order = bits(modules[args.level], "scan_in")
        generator = random.Random(1)
        sent = {bit: [str(generator.randint(0, 1)) for _ in range(cycles)] for bit in order}
        (folder / "pattern.txt").write_text("\n".join("".join(sent[bit][cycle] for bit in order) for cycle in range(cycles)) + "\n")
        (folder / "scan_shift_tb.sv").write_text(testbench(args.level, modules[args.level], width, cycles, folder))
        (folder / "shifted.txt").unlink(missing_ok=True)
        command = shlex.split(args.simulator) + ["scan_shift_tb", str(folder / "cells.v"), *args.models,
                                                   *map(str, files), str(folder / "scan_shift_tb.sv")]
        with open(folder / "log.txt", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        lines = (folder / "shifted.txt").read_text().split() if (folder / "shifted.txt").is_file() else []
        if result.returncode != 0 or len(lines) != cycles:
            raise CannotRun(f"the simulation ended with {result.returncode} after {len(lines)} of {cycles} cycles, see {folder}/log.txt")

        outputs = bits(modules[args.level], "scan_out")
        faults = []
        for start, (end, length, inverted) in sorted(chains.items(), key=lambda item: int(re.search(r"\d+", item[0])[0])):
            column = outputs.index(end)
            seen = [line[column] for line in lines]
            if all(seen[cycle] == str(int(sent[start][cycle - length]) ^ inverted) for cycle in range(length + SETTLE, cycles)):
                continue
            found = measured(sent[start], seen, cycles)
            faults.append(f"{start} to {end} ({length} flops, {'inverting' if inverted else 'not inverting'}): " +
                          (f"shifts through {found[0]} stages{', inverting' if found[1] else ''}" if found else
                           f"does not follow its input ({seen[-WINDOW:].count('x')} unknown of the last {WINDOW} cycles)"))
        counts = sorted({length for _, length, _ in chains.values()})
        report.item("shift", not faults, f"{len(chains) - len(faults)} of {len(chains)} chains shift their pattern to their scan output "
                    f"with the length and inversion of the netlist ({counts[0]} to {counts[-1]} flops)"
                    + (f"; failing: {some(faults, 3)}" if faults else ""))
        return report.finish("SCAN")

    return run("SCAN", args.level, body)


if __name__ == "__main__":
    sys.exit(main())
