import gzip
import re
from pathlib import Path

from check_common import CannotRun, platform


def kit_libraries():
    """The kit's typical views of every flavor; the cells' functions are the same at each corner."""
    folder = platform() / "lib" / "NLDM"
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            views = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not views:
                raise CannotRun(f"no {group} {vt} view in {folder}")
            found.append(views[0])
    return found


BRACE = re.compile(r"[{}]")


def closing(text, start):
    """Index of the brace that closes the group whose body begins at start."""
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace[0] == "{" else -1
        if depth == 0:
            return brace.start()
    raise CannotRun("a Liberty group is not closed")


def groups(text, kind):
    """(name, body) of every group 'kind (name) { ... }' at any depth of text."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*{{", text):
        found.append((match[1].strip(), text[match.end():closing(text, match.end())]))
    return found


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match[1].strip() if match else None


def read_cells(paths, wanted):
    """Pins, functions and storage of the wanted cells in the Liberty files."""
    cells = {}
    for path in paths:
        if set(wanted) <= set(cells):
            break
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*{", text):
            if match[1] not in wanted or match[1] in cells:
                continue
            body = text[match.end():closing(text, match.end())]
            cell = {"pins": {}, "storage": [], "gate": attribute(body, "clock_gating_integrated_cell")}
            for pin, pin_body in groups(body, "pin"):
                cell["pins"][pin] = {key: attribute(pin_body, key) for key in
                                     ("direction", "function", "clock_gate_enable_pin", "clock_gate_test_pin",
                                      "clock_gate_clock_pin", "clock_gate_out_pin")}
            for kind in ("ff", "latch"):
                for variables, storage_body in groups(body, kind):
                    item = {"kind": kind, "variables": [word.strip() for word in variables.split(",")]}
                    for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset", "clear_preset_var1"):
                        item[key] = attribute(storage_body, key)
                    cell["storage"].append(item)
            cells[match[1]] = cell
    return cells


def expression(text):
    """A Liberty function as a Verilog expression."""
    text = re.sub(r"([A-Za-z_]\w*)'", r"~\1", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def evaluate(text, values):
    return eval(re.sub(r"[A-Za-z_]\w*", lambda word: str(values[word[0]]), expression(text))) & 1


def ports(cell):
    return [(pin, item["direction"]) for pin, item in cell["pins"].items() if item["direction"] in ("input", "output")]


def model(name, cell):
    lines = [f"module {name} ({', '.join(pin for pin, _ in ports(cell))});"]
    lines += [f"  {direction} {pin};" for pin, direction in ports(cell)]
    if cell["gate"]:
        # Latch before the AND gate, open while the clock is low.
        pins = {key: next(pin for pin, item in cell["pins"].items() if item[key] == "true")
                for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin")}
        tests = [pin for pin, item in cell["pins"].items() if item["clock_gate_test_pin"] == "true"]
        enable = " | ".join([pins["clock_gate_enable_pin"]] + tests)
        lines += ["  reg open;", f"  always @* if (!{pins['clock_gate_clock_pin']}) open <= {enable};",
                  f"  assign {pins['clock_gate_out_pin']} = {pins['clock_gate_clock_pin']} & open;"]
    for item in cell["storage"]:
        state, complement = item["variables"]
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
        if item["kind"] == "latch":
            lines.append(f"  always @* if ({expression(item['enable'])}) {state} <= {expression(item['data_in'])};")
            continue
        events = [f"posedge ({expression(item['clocked_on'])})"]
        steps = []
        if item["clear"] and item["preset"]:
            both = "1'b1" if item["clear_preset_var1"] == "H" else "1'b0"
            steps.append(f"if (({expression(item['clear'])}) && ({expression(item['preset'])})) {state} <= {both};")
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if item[key]:
                events.append(f"posedge ({expression(item[key])})")
                steps.append(f"if ({expression(item[key])}) {state} <= {value};")
        steps.append(f"{state} <= {expression(item['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(steps))
    for pin, item in cell["pins"].items():
        if item["direction"] == "output" and item["function"] and not cell["gate"]:
            lines.append(f"  assign {pin} = {expression(item['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(path, masters, libraries):
    """Verilog models of the masters: functions and storage from Liberty, and
    empty modules for masters that only fill rows."""
    cells = read_cells(libraries, set(masters))
    text = ["// Written from the kit's Liberty by scripts/cell_models.py."]
    for name in sorted(masters):
        text.append(model(name, cells[name]) if name in cells else f"module {name} ();\nendmodule")
    Path(path).write_text("\n\n".join(text) + "\n")
    return cells
