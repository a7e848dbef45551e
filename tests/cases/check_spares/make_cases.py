#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = 1000

# MASTERS
# Name, width (um), inputs, outputs and the LEF class
CELLS = [
    ("SDFHx1", 1.35, ["D", "SE", "SI"], ["QN"], "CORE"), ("NAND2x1", 0.324, ["A", "B"], ["Y"], "CORE"),
    ("NAND2xp5", 0.216, ["A", "B"], ["Y"], "CORE"), ("NOR2x1", 0.324, ["A", "B"], ["Y"], "CORE"),
    ("INVx2", 0.216, ["A"], ["Y"], "CORE"), ("AOI22x1", 0.54, ["A1", "A2", "B1", "B2"], ["Y"], "CORE"),
    ("OAI22x1", 0.54, ["A1", "A2", "B1", "B2"], ["Y"], "CORE"), ("XOR2x1", 0.648, ["A", "B"], ["Y"], "CORE"),
    ("BUFx4f", 0.432, ["A"], ["Y"], "CORE"), ("HB4xp67", 0.378, ["A"], ["Y"], "CORE"),
    ("HB2xp67", 0.27, ["A"], ["Y"], "CORE"), ("TIEHIx1", 0.162, [], ["H"], "CORE TIEHIGH"),
    ("TIELOx1", 0.162, [], ["L"], "CORE TIELOW"), ("BUFx2", 0.27, ["A"], ["Y"], "CORE"),
    ("ICGx1", 0.972, ["ENA", "SE"], ["GCLK"], "CORE"), ("LOGIC", 1.08, ["A", "B"], ["Y"], "CORE"),
    ("TAPCELL", 0.108, [], [], "CORE WELLTAP"), ("FILLERxp5", 0.054, [], [], "CORE SPACER"),
]
CLOCKED = {"SDFHx1", "ICGx1"}


def lef():
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "SITE core", "  CLASS CORE ;", "  SIZE 0.054 BY 0.27 ;", "END core", ""]
    for name, width, inputs, outputs, kind in CELLS:
        master = f"{name}_ASAP7_75t_R"
        lines += [f"MACRO {master}", f"  CLASS {kind} ;", f"  SIZE {width} BY 0.27 ;"]
        pins = [("CLK", "INPUT", "CLOCK")] if name in CLOCKED else []
        pins += [(pin, "INPUT", "SIGNAL") for pin in inputs] + [(pin, "OUTPUT", "SIGNAL") for pin in outputs]
        pins += [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]
        for pin, direction, use in pins:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", f"  END {pin}"]
        lines += [f"END {master}", ""]
    lines += ["MACRO pds_slice", "  CLASS BLOCK ;", "  SIZE 30 BY 12 ;", "END pds_slice", "", "END LIBRARY", ""]
    return "\n".join(lines)


# SPARE GROUP
# Two rows, as the flow places them
GROUP_ROWS = [
    ["tielo", "nand2", "sdfh", "nand2", "nand2", "aoi22", "xor2", "inv", "tiehi"],
    ["tielo", "nor2", "sdfh", "nor2", "nor2", "oai22", "buf", "hb4", "hb2", "inv", "tiehi"],
]
MASTERS = {"sdfh": "SDFHx1", "nand2": "NAND2x1", "nor2": "NOR2x1", "inv": "INVx2", "aoi22": "AOI22x1",
           "oai22": "OAI22x1", "xor2": "XOR2x1", "buf": "BUFx4f", "hb4": "HB4xp67", "hb2": "HB2xp67",
           "tiehi": "TIEHIx1", "tielo": "TIELOx1"}
PINS = {name: (inputs, outputs) for name, _, inputs, outputs, _ in CELLS}


def dbu(value):
    return int(round(value * UNITS))


class Layout:
    def __init__(self, name, width, height):
        self.name, self.width, self.height = name, width, height
        self.components, self.pins, self.nets = {}, [], {}

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        master = master if master == "pds_slice" else f"{master}_ASAP7_75t_R"
        self.components[name] = f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;"

    def pin(self, name, direction, x, y):
        self.pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER M4 ( -12 -42 ) ( 12 42 )\n"
                         f"        + FIXED ( {dbu(x)} {dbu(y)} ) N ;")

    def connect(self, net, *ends):
        self.nets.setdefault(net, []).extend(ends)

    def text(self):
        components = list(self.components.values())
        nets = [f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in ends) + " + USE SIGNAL ;"
                for name, ends in self.nets.items()]
        return "\n".join([
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(self.width)} {dbu(self.height)} ) ;",
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            f"PINS {len(self.pins)} ;", *self.pins, "END PINS",
            f"NETS {len(nets)} ;", *nets, "END NETS",
            "END DESIGN", ""])


def group(layout, letter, name, x, y, clock_net, second_clock=None, skip=(), masters=None, unfixed=()):
    """One group from its lower left corner; every input on the tie, every output open."""
    tie = f"spare_{letter}_{name}_tie"
    counts = {}
    for row, cells in enumerate(GROUP_ROWS):
        offset = 0.0
        for cell in cells:
            counts[cell] = counts.get(cell, 0) + 1
            tag = f"{cell}_{counts[cell]}"
            instance = f"spare_{letter}_{name}_{tag}"
            master = (masters or {}).get(tag, MASTERS[cell])
            width = next(width for one, width, _, _, _ in CELLS if one == master)
            if tag not in skip:
                layout.place(instance, master, x + offset, y + 0.27 * row, "N" if row == 0 else "FS",
                             "PLACED" if tag in unfixed else "FIXED")
                inputs, _ = PINS[master]
                layout.connect(tie, *[(instance, pin) for pin in inputs])
                if cell == "sdfh":
                    layout.connect(second_clock if tag == "sdfh_2" and second_clock else clock_net, (instance, "CLK"))
                if tag == "tielo_1":
                    layout.connect(tie, (instance, "L"))
            offset += width + 0.054
    return tie


def logic(layout, columns, rows, x_step, y_step, x0, y0):
    for column in range(columns):
        for row in range(rows):
            name = f"u_logic_{column}_{row}"
            layout.place(name, "LOGIC", x0 + x_step * column, y0 + y_step * row)
            layout.connect("in_a", (name, "A"))
            layout.connect("in_b", (name, "B"))


def slice_layout(skip_group=False, skip=(), masters=None, unfixed=(), far_cell=False, output_used=False,
                 input_off_tie=False, tie_load=False, on_chain=False, gated=False, stray_name=False):
    """Two groups, r0c0 and r0c1, with logic within 30 um of their centres."""
    layout = Layout("pds_slice", 90.0, 20.0)
    for name, direction, x in (("clk_core", "INPUT", 45.0), ("in_a", "INPUT", 10.0), ("in_b", "INPUT", 12.0),
                               ("scan_in[0]", "INPUT", 14.0), ("scan_out[0]", "OUTPUT", 80.0)):
        layout.pin(name, direction, x, 0.042)
    layout.connect("in_a", ("PIN", "in_a"))
    layout.connect("in_b", ("PIN", "in_b"))

    # Clock tree and function
    layout.place("clkbuf_0", "BUFx2", 45.0, 5.0)
    layout.connect("clk_core", ("PIN", "clk_core"), ("clkbuf_0", "A"))
    layout.connect("clknet_0", ("clkbuf_0", "Y"))
    logic(layout, 9, 3, 10.0, 6.0, 4.0, 4.0)
    layout.place("TAP_0", "TAPCELL", 2.0, 2.0, status="FIXED")
    layout.place("FILLER_0", "FILLERxp5", 89.0, 19.5)
    if far_cell:
        layout.place("u_far", "LOGIC", 44.5, 19.5)
    if gated:
        layout.place("u_gate", "ICGx1", 40.0, 9.0)
        layout.connect("clknet_0", ("u_gate", "CLK"))
        layout.connect("in_a", ("u_gate", "ENA"))
        layout.connect("in_b", ("u_gate", "SE"))
        layout.connect("gated_clock", ("u_gate", "GCLK"))

    # Spare groups
    clock = "gated_clock" if gated else "clknet_0"
    group(layout, "s", "r0c0", 19.0, 9.73, clock, skip=skip, masters=masters, unfixed=unfixed)
    if not skip_group:
        group(layout, "s", "r0c1", 64.0, 9.73, clock)

    # Faults
    if output_used:
        layout.connect("spare_use", ("spare_s_r0c0_nand2_1", "Y"), ("u_logic_0_0", "B"))
        layout.nets["in_b"].remove(("u_logic_0_0", "B"))
    if input_off_tie:
        layout.nets["spare_s_r0c1_tie"].remove(("spare_s_r0c1_nor2_1", "B"))
        layout.connect("in_a", ("spare_s_r0c1_nor2_1", "B"))
    if tie_load:
        layout.nets["in_a"].remove(("u_logic_1_0", "A"))
        layout.connect("spare_s_r0c0_tie", ("u_logic_1_0", "A"))
    if on_chain:
        layout.nets["spare_s_r0c0_tie"].remove(("spare_s_r0c0_sdfh_1", "SI"))
        layout.connect("scan_in[0]", ("PIN", "scan_in[0]"), ("spare_s_r0c0_sdfh_1", "SI"))
        layout.connect("scan_out[0]", ("spare_s_r0c0_sdfh_1", "QN"), ("PIN", "scan_out[0]"))
    if stray_name:
        layout.place("spare_s_r0c0_nand3_1", "NAND2x1", 30.0, 9.73, status="FIXED")
    return layout


def top_layout():
    """Two top groups beside a slice, the second flop of r0c1 on clk_reg."""
    layout = Layout("pds", 120.0, 40.0)
    for name, x in (("clk_core", 50.0), ("clk_reg", 60.0), ("in_a", 10.0), ("in_b", 12.0)):
        layout.pin(name, "INPUT", x, 0.042)
    layout.connect("clk_core", ("PIN", "clk_core"), ("u_slice0", "clk_core"))
    layout.connect("clk_reg", ("PIN", "clk_reg"))
    layout.connect("in_a", ("PIN", "in_a"))
    layout.connect("in_b", ("PIN", "in_b"))
    layout.place("u_slice0", "pds_slice", 80.0, 25.0, status="FIXED")
    logic(layout, 7, 4, 10.0, 8.0, 4.0, 4.0)
    group(layout, "t", "r0c0", 14.0, 15.73, "clk_core")
    group(layout, "t", "r0c1", 54.0, 15.73, "clk_core", second_clock="clk_reg")
    return layout


CASES = {
    "good_slice.def": slice_layout(),
    "good_top.def": top_layout(),
    "bad_output.def": slice_layout(output_used=True),
    "bad_missing_group.def": slice_layout(skip_group=True),
    "bad_missing_cell.def": slice_layout(skip=("inv_2",)),
    "bad_master.def": slice_layout(masters={"nand2_2": "NAND2xp5"}),
    "bad_reach.def": slice_layout(far_cell=True),
    "bad_unfixed.def": slice_layout(unfixed=("xor2_1",)),
    "bad_tie.def": slice_layout(input_off_tie=True),
    "bad_tie_load.def": slice_layout(tie_load=True),
    "bad_chain.def": slice_layout(on_chain=True),
    "bad_clock.def": slice_layout(gated=True),
    "bad_name.def": slice_layout(stray_name=True),
}


if __name__ == "__main__":
    (HERE / "cells.lef").write_text(lef())
    for name, layout in CASES.items():
        (HERE / name).write_text(layout.text())
