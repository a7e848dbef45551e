#!/usr/bin/env python3
import re
from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = 1000


def dbu(value):
    return int(round(value * UNITS))


class Layout:
    def __init__(self, name, width, height):
        self.name, self.width, self.height = name, width, height
        self.components, self.pins, self.nets, self.special = [], [], {}, []

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")

    def pin(self, name, direction, x, y, layer="M5"):
        self.pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER {layer} ( -12 -42 ) ( 12 42 )\n"
                         f"        + FIXED ( {dbu(x)} {dbu(y)} ) N ;")

    def connect(self, net, *ends, routed=None):
        self.nets.setdefault(net, {"ends": [], "routed": routed})["ends"] += ends

    def text(self):
        # The first and last rows give the core's extent, which is all that is read.
        rows = []
        count = int((self.height - 2) / 0.27)
        for index in (0, count - 1):
            rows.append(f"ROW ROW_{index} core {dbu(1)} {dbu(1 + 0.27 * index)} {'N' if index % 2 == 0 else 'FS'} "
                        f"DO {int((self.width - 2) / 0.054)} BY 1 STEP 54 0 ;")
        nets = []
        for name, net in self.nets.items():
            ends = " ".join(f"( {instance} {pin} )" for instance, pin in net["ends"])
            wiring = f"\n      + ROUTED {net['routed']} ( 2000 2000 ) ( 4000 * )" if net["routed"] else ""
            nets.append(f"    - {name} {ends}{wiring} + USE SIGNAL ;")
        special = [f"    - {net} ( * {net} ) + USE {use}\n      + ROUTED {layer} 120 + SHAPE STRIPE ( 3000 1000 ) ( 3000 {dbu(self.height - 1)} ) ;"
                   for net, use, layer in self.special]
        return "\n".join([
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(self.width)} {dbu(self.height)} ) ;",
            *rows,
            f"COMPONENTS {len(self.components)} ;", *self.components, "END COMPONENTS",
            f"PINS {len(self.pins)} ;", *self.pins, "END PINS",
            f"SPECIALNETS {len(special)} ;", *special, "END SPECIALNETS",
            f"NETS {len(nets)} ;", *nets, "END NETS",
            "END DESIGN", ""])


def chain(layout, net, flops, clocks, out_port):
    """Flops in the order given, from a net to a scan output, each on its clock net."""
    for flop, clock_net in zip(flops, clocks if isinstance(clocks, list) else [clocks] * len(flops)):
        layout.connect(net, (flop, "SI"))
        layout.connect(clock_net, (flop, "CLK"))
        layout.connect("scan_en", (flop, "SE"))
        net = f"{flop}_q"
        layout.connect(net, (flop, "QN"))
    layout.connect(net, ("PIN", out_port))


def slice_layout(logic_blocks=43, chain_zero=3, synchronizer=("u_sync.first_stage", "u_sync.data_out"),
                 pin_moves=None, swap=None, keep_out=False, signal_layer="M3", loose_flop=False, drop_chain_one=False,
                 spare_flops=0, width=113.0):
    layout = Layout("pds_slice", width, 52.0)
    layout.special = [("VDD", "POWER", "M5"), ("VSS", "GROUND", "M5")]

    # Register files along the north edge, in R0 and MY pairs
    names = ["u_hash_way0.u_macro", "u_hash_way1.u_macro", "u_state_low.u_macro", "u_state_high.u_macro",
             "u_bitmap_low.u_macro", "u_bitmap_high.u_macro"]
    places = [(16.0, "N"), (24.36, "FN"), (48.0, "N"), (56.36, "FN"), (80.0, "N"), (88.36, "FN")]
    for index, (name, (x, orient)) in enumerate(zip(names, places)):
        if swap and index in swap:
            orient = "FN" if orient == "N" else "N"
        layout.place(name, "fakeregfile_128x64", x, 17.4, orient, "FIXED")

    # Logic below the register files
    for index in range(logic_blocks):
        row, column = divmod(index, 10)
        layout.place(f"u_logic_{index}", "LOGIC_ASAP7_75t_R", 1.0 + 10.8 * column, 1.0 + 2.7 * row)
    if keep_out:
        layout.place("u_logic_halo", "LOGIC_ASAP7_75t_R", 30.0, 15.0)
    for index in range(8):
        layout.place(f"TAP_{index}", "TAPCELL_ASAP7_75t_R", 1.0 + 12 * index, 14.6, status="FIXED")

    # Pins on the south edge, clock at the middle
    pins = {"clk_core": ("INPUT", width / 2), "rst_core_n": ("INPUT", 20.0), "scan_en": ("INPUT", 22.0),
            "scan_in[0]": ("INPUT", 24.0), "scan_in[1]": ("INPUT", 26.0), "in_valid": ("INPUT", 30.0),
            "dec_valid": ("OUTPUT", 80.0), "scan_out[0]": ("OUTPUT", 90.0), "scan_out[1]": ("OUTPUT", 92.0)}
    for name, (direction, x) in pins.items():
        x, y = (pin_moves or {}).get(name, (x, 0.042))
        layout.pin(name, direction, x, y)

    # Clock gate, flops and chains
    layout.place("u_gate.u_cell", "ICGx1_ASAP7_75t_R", 60.0, 14.6)
    layout.connect("clk_core", ("PIN", "clk_core"), ("u_gate.u_cell", "CLK"))
    layout.connect("in_valid", ("PIN", "in_valid"), ("u_gate.u_cell", "ENA"))
    layout.connect("scan_en", ("PIN", "scan_en"), ("u_gate.u_cell", "SE"))
    layout.connect("gated_clock", ("u_gate.u_cell", "GCLK"), routed=signal_layer)
    first = [f"u_stage.data_reg_{index}" for index in range(chain_zero)]
    second = ["u_stage.valid_reg", *synchronizer]
    for flop in first + second:
        layout.place(flop, "SDFHx1_ASAP7_75t_R", 70.0, 14.6)
    layout.place("u_scan_in_buffer", "BUFx2_ASAP7_75t_R", 24.0, 14.6)
    layout.connect("scan_in[0]", ("u_scan_in_buffer", "A"))
    layout.connect("scan_in_buffered", ("u_scan_in_buffer", "Y"))
    chain(layout, "scan_in_buffered", first, "gated_clock", "scan_out[0]")
    layout.connect("scan_in[0]", ("PIN", "scan_in[0]"))
    layout.connect("dec_valid", ("u_stage.data_reg_0", "D"), ("PIN", "dec_valid"))
    if drop_chain_one:
        second = second[:1]
        layout.connect("scan_in[1]", ("PIN", "scan_in[1]"))
        layout.connect("scan_in[1]", (second[0], "D"))
    else:
        layout.connect("scan_in[1]", ("PIN", "scan_in[1]"))
        chain(layout, "scan_in[1]", second, "clk_core", "scan_out[1]")
    if loose_flop:
        layout.place("u_stage.loose_reg", "SDFHx1_ASAP7_75t_R", 72.0, 14.6)
        layout.connect("clk_core", ("u_stage.loose_reg", "CLK"))

    # Spare flops, tied and on no chain
    if spare_flops:
        layout.place("spare_s_r0c0_tielo_1", "TIELOx1_ASAP7_75t_R", 74.0, 14.6, status="FIXED")
        layout.connect("spare_s_r0c0_tie", ("spare_s_r0c0_tielo_1", "L"))
    for index in range(1, spare_flops + 1):
        name = f"spare_s_r0c0_sdfh_{index}"
        layout.place(name, "SDFHx1_ASAP7_75t_R", 74.0 + 1.62 * index, 14.6, status="FIXED")
        layout.connect("clk_core", (name, "CLK"))
        layout.connect("spare_s_r0c0_tie", (name, "D"), (name, "SE"), (name, "SI"))
    return layout


def top_layout(orients=("FS", "FS", "N", "N"), east_x=91.5, pin_moves=None, mixed_clocks=False):
    layout = Layout("pds", 171.0, 107.0)
    layout.special = [("VDD", "POWER", "M9"), ("VSS", "GROUND", "M9")]

    # Slices at the corners and register files in the spine
    for index, ((x, y), orient) in enumerate(zip([(6.0, 6.0), (east_x, 6.0), (6.0, 76.0), (east_x, 76.0)], orients)):
        layout.place(f"u_slice{index}", "pds_slice", x, y, orient, "FIXED")
    for name, x, orient in (("u_ack_low.u_macro", 60.0, "N"), ("u_ack_high.u_macro", 68.36, "FN"), ("u_close.u_macro", 100.0, "N")):
        layout.place(name, "fakeregfile_128x64", x, 40.4, orient, "FIXED")

    pins = {"hdr_valid": ("INPUT", 0.042, 50.0), "pld_in[0]": ("INPUT", 0.042, 52.0), "clk_mac": ("INPUT", 0.042, 54.0),
            "dec_valid": ("OUTPUT", 170.958, 50.0), "pld_out[0]": ("OUTPUT", 170.958, 52.0),
            "evt_valid": ("INPUT", 80.0, 106.958), "ack_ready": ("INPUT", 82.0, 106.958), "cls_valid": ("OUTPUT", 84.0, 106.958),
            "clk_core": ("INPUT", 85.5, 0.042), "clk_reg": ("INPUT", 88.0, 0.042), "reg_req": ("INPUT", 90.0, 0.042),
            "rst_core_n": ("INPUT", 92.0, 0.042), "scan_en": ("INPUT", 94.0, 0.042)}
    for index in range(11):
        pins[f"scan_in[{index}]"] = ("INPUT", 20.0 + index, 0.042)
        pins[f"scan_out[{index}]"] = ("OUTPUT", 140.0 + index, 0.042)
    for name, (direction, x, y) in pins.items():
        x, y = (pin_moves or {}).get(name, (x, y))
        layout.pin(name, direction, x, y, "M5" if y < 1 or y > 106 else "M4")

    # Chains through the slices
    for index in range(8):
        block, port = f"u_slice{index // 2}", index % 2
        layout.connect(f"scan_in[{index}]", ("PIN", f"scan_in[{index}]"), (block, f"scan_in[{port}]"))
        layout.connect(f"scan_out[{index}]", (block, f"scan_out[{port}]"), ("PIN", f"scan_out[{index}]"))
    layout.connect("clk_core", ("PIN", "clk_core"), *[(f"u_slice{index}", "clk_core") for index in range(4)])

    # The top's own chains, one a clock
    core = ["u_regs.count_reg_0", "u_reg_port.u_request_sync.first_stage", "u_reg_port.u_request_sync.data_out"]
    mac = ["u_payload.stage_one_reg_0"]
    register = ["u_reg_port.request_reg"]
    for flop in core + mac + register:
        layout.place(flop, "SDFHx1_ASAP7_75t_R", 40.0, 35.0)
    layout.connect("clk_mac", ("PIN", "clk_mac"))
    layout.connect("clk_reg", ("PIN", "clk_reg"))
    layout.connect("scan_en", ("PIN", "scan_en"))
    for index in (8, 9, 10):
        layout.connect(f"scan_in[{index}]", ("PIN", f"scan_in[{index}]"))
    chain(layout, "scan_in[8]", core, ["clk_core", "clk_mac" if mixed_clocks else "clk_core", "clk_core"], "scan_out[8]")
    chain(layout, "scan_in[9]", mac, "clk_mac", "scan_out[9]")
    chain(layout, "scan_in[10]", register, "clk_reg", "scan_out[10]")
    return layout


def long_chain():
    layout = slice_layout(chain_zero=401, logic_blocks=39)
    return layout


CASES = {
    "good_slice.def": slice_layout(),
    "bad_utilization.def": slice_layout(width=140.0),
    # about one point under the target: within two points, not within half a point
    "near_utilization.def": slice_layout(width=116.0),
    "bad_keep_out.def": slice_layout(keep_out=True),
    "bad_pin_side.def": slice_layout(pin_moves={"in_valid": (30.0, 51.958)}),
    "bad_clock_pin.def": slice_layout(pin_moves={"clk_core": (12.0, 0.042)}),
    "bad_orientation.def": slice_layout(swap=(2, 3)),
    "bad_layers.def": slice_layout(signal_layer="M6"),
    "bad_chain_long.def": long_chain(),
    "bad_chain_count.def": slice_layout(drop_chain_one=True),
    "bad_chain_end.def": slice_layout(synchronizer=("u_sync.data_out", "u_sync.first_stage")),
    "bad_unstitched.def": slice_layout(loose_flop=True),
    "good_spares.def": slice_layout(spare_flops=2),
    "bad_unstitched_spares.def": slice_layout(spare_flops=2, loose_flop=True),
    "good_top.def": top_layout(),
    "bad_top_orientation.def": top_layout(orients=("N", "FS", "N", "N")),
    "bad_top_channel.def": top_layout(east_x=100.0),
    "bad_top_pins.def": top_layout(pin_moves={"hdr_valid": (170.958, 40.0)}),
    "bad_top_chain_clock.def": top_layout(mixed_clocks=True),
}


def netlist(logic_blocks):
    cells = [f"  LOGIC_ASAP7_75t_R u_logic_{index} ( .A(a), .B(b), .Y(y) );" for index in range(logic_blocks)]
    cells += [f"  SDFHx1_ASAP7_75t_R u_flop_{index} ( .CLK(clk_core), .D(a), .SE(scan_en), .SI(b), .QN(y) );" for index in range(6)]
    return "\n".join(["module pds_slice (clk_core, scan_en);", "  input clk_core;", "  input scan_en;",
                      "  wire a, b, y;", *cells, "endmodule", ""])


if __name__ == "__main__":
    for name, layout in CASES.items():
        (HERE / name).write_text(layout.text())
    (HERE / "synth_slice.v").write_text(netlist(38))
