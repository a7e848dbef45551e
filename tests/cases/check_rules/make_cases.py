#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Track patterns as the kit lays them (DEF units, 1000 a micron). Reserved
# tracks are every fifth from the origin: M6 at y = 16 + 320k, M7 at
# x = 16 + 320k.
TRACKS = """TRACKS X 16 DO 310 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 155 STEP 64 LAYER M7 ;
TRACKS X 60 DO 410 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 155 STEP 64 LAYER M6 ;
TRACKS X 12 DO 410 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 206 STEP 48 LAYER M5 ;
TRACKS X 45 DO 550 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 206 STEP 48 LAYER M4 ;"""


class Layout:
    def __init__(self, name):
        self.name = name
        self.components, self.pins, self.nets = [], [], []

    def place(self, name, master, x, y):
        self.components.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")

    def pin(self, name, layer, x, y):
        self.pins.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER {layer} ( -12 -42 ) ( 12 42 )\n        + FIXED ( {x} {y} ) N ;")

    def net(self, name, ends, wiring=None, use="SIGNAL"):
        text = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in ends) + f" + USE {use}"
        if wiring:
            text += "\n      + ROUTED " + "\n      NEW ".join(wiring)
        self.nets.append(text + " ;")

    def text(self):
        rows = [f"ROW ROW_{k} asap7sc7p5t 1080 {1080 + 270 * k} {'N' if k % 2 == 0 else 'FS'} DO 300 BY 1 STEP 54 0 ;"
                for k in range(8)]
        return "\n".join([
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 19800 9900 ) ;", *rows, TRACKS,
            f"COMPONENTS {len(self.components)} ;", *self.components, "END COMPONENTS",
            f"PINS {len(self.pins)} ;", *self.pins, "END PINS",
            f"NETS {len(self.nets)} ;", *self.nets, "END NETS", "END DESIGN", ""])


def clock(layout, port, row, trunk_wiring, routed=True):
    """A clock port, its root buffer and two scan flops behind it in one row."""
    y = 1080 + 270 * row
    layout.pin(port, "M5", 1080, 0)
    layout.place(f"root_{port}", "BUFx2_ASAP7_75t_R", 2160, y)
    layout.place(f"flop_{port}_0", "SDFHx1_ASAP7_75t_R", 3240, y)
    layout.place(f"flop_{port}_1", "SDFHx1_ASAP7_75t_R", 4860, y)
    layout.net(port, [("PIN", port), (f"root_{port}", "A")], trunk_wiring if routed else None, "CLOCK")
    leaf = [f"M2 ( 2300 {y + 135} ) ( 5000 * )"] if routed else None
    layout.net(f"{port}_leaf", [(f"root_{port}", "Y"), (f"flop_{port}_0", "CLK"), (f"flop_{port}_1", "CLK")], leaf, "CLOCK")


def slice_layout(trunk=None, routed=True, gap=540):
    layout = Layout("pds_slice")
    clock(layout, "clk_core", 0, trunk or [
        "M5 ( 1092 0 ) ( * 1200 )", "M4 ( 1092 1200 ) ( 2220 * )", "M4 ( 2220 1200 ) VIA34",
        "M3 ( 2220 1200 ) ( * 1206 )", "M2 ( 2220 1206 ) VIA12"], routed)
    layout.place("tap_0", "TAPCELL_ASAP7_75t_R", 1080, 1350)
    layout.place("logic_0", "BUFx2_ASAP7_75t_R", 3240, 1350)
    layout.place("logic_1", "SDFHx1_ASAP7_75t_R", 3240 + 270 + gap, 1350)
    layout.net("data", [("logic_0", "Y"), ("logic_1", "D")],
               ["M2 ( 3400 1485 ) ( 4100 * )"] if routed else None)
    return layout


def top_layout(signal_wiring):
    layout = Layout("pds")
    for row, port in enumerate(("clk_core", "clk_mac", "clk_reg")):
        x = 1104 + 64 * row
        clock(layout, port, 2 * row, [
            f"M7 ( {x} 0 ) ( * 1232 )", f"M6 ( {x} 1232 ) ( 2208 * )", "M6 ( 2208 1232 ) VIA56",
            "M5 ( 2208 1232 ) VIA45", "M4 ( 2208 1232 ) VIA34", "M3 ( 2208 1232 ) VIA23", "M2 ( 2208 1232 ) VIA12"])
    layout.place("logic_0", "BUFx2_ASAP7_75t_R", 8100, 1080)
    layout.place("logic_1", "BUFx2_ASAP7_75t_R", 15120, 1080)
    layout.net("data", [("logic_0", "Y"), ("logic_1", "A")], signal_wiring)
    return layout


def main():
    cases = {
        "good_slice.def": slice_layout(),
        "unrouted_slice.def": slice_layout(routed=False),
        "bad_padding.def": slice_layout(gap=0),
        "bad_trunk.def": slice_layout(trunk=[
            "M5 ( 1092 0 ) ( * 600 )", "M5 ( 1092 600 ) VIA45", "M4 ( 1092 600 ) VIA34",
            "M3 ( 1092 600 ) ( * 1206 )", "M2 ( 1092 1206 ) ( 2220 * )", "M2 ( 2220 1206 ) VIA12"]),
        # M6 track 1 (y = 80) and M7 track 2 (x = 144) are free, track 5 of
        # M6 (y = 336) and track 10 of M7 (x = 656) are reserved.
        "good_top.def": top_layout(["M6 ( 8200 80 ) ( 15200 * )", "M6 ( 15200 80 ) VIA67", "M7 ( 15200 80 ) ( * 900 )"]),
        "bad_reserved_wire.def": top_layout(["M6 ( 8200 336 ) ( 15200 * )"]),
        "bad_reserved_via.def": top_layout(["M6 ( 8200 80 ) ( 15200 * )", "M6 ( 656 80 ) VIA67"]),
    }
    for name, layout in cases.items():
        (HERE / name).write_text(layout.text())


if __name__ == "__main__":
    main()
