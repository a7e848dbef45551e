#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOP = "SDFHx1_ASAP7_75t_R"


def layout(name, die, rows, components):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {name} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    lines += [f"ROW ROW_{k} asap7sc7p5t 1080 {1080 + 270 * k} N DO 300 BY 1 STEP 54 0 ;" for k in range(rows)]
    lines += [f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {instance} {master} + PLACED ( {x} {y} ) {orient} ;" for instance, master, x, y, orient in components]
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", "NETS 0 ;", "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def slice_layout(flops, spares=()):
    # The core is 300 sites by 8 rows, 34.99 um2, and a flop takes 0.3645 um2.
    cells = [(f"flop_{k}", FLOP, 1080 + 1350 * (k % 12), 1080 + 270 * (k // 12), "N") for k in range(flops)]
    cells.append(("tap_0", "TAPCELL_ASAP7_75t_R", 17172, 1080, "N"))
    cells += [(name, master, 17442 + 1350 * k, 1080, "N") for k, (name, master) in enumerate(spares)]
    return layout("pds_slice", (19800, 4320), 8, cells)


def top_layout(channel):
    slices = [("u_slice0", 6000, 124000, "N"), ("u_slice1", 106000 + channel, 124000, "N"),
              ("u_slice2", 6000, 6000, "FS"), ("u_slice3", 106000 + channel, 6000, "FS")]
    return layout("pds", (230000, 180000), 1, [(name, "pds_slice", x, y, orient) for name, x, y, orient in slices])


def main():
    (HERE / "slice.lef").write_text("VERSION 5.8 ;\nMACRO pds_slice\n  CLASS BLOCK ;\n  SIZE 100 BY 50 ;\nEND pds_slice\nEND LIBRARY\n")
    (HERE / "good_slice.def").write_text(slice_layout(51))
    (HERE / "bad_slice.def").write_text(slice_layout(40))
    # 52.2%: within two points of the target, but not within half a point
    (HERE / "near_slice.def").write_text(slice_layout(50))
    # 53.2% with a spare flop, but 52.2% without it
    (HERE / "bad_spares_slice.def").write_text(slice_layout(50, [("spare_s_r0c0_sdfh_1", FLOP)]))
    (HERE / "good_spares_slice.def").write_text(slice_layout(51, [("spare_s_r0c0_tielo_1", "TIELOx1_ASAP7_75t_R")]))
    (HERE / "good_top.def").write_text(top_layout(12000))
    (HERE / "bad_top.def").write_text(top_layout(15000))


if __name__ == "__main__":
    main()
