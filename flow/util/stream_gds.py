#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, taking each cell's layout from the given GDS files."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first; give once a file")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells; give once a file")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Paths are given in full: the technology's own LEF paths count from the
    # DEF's folder, and a missing LEF drops vias with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Every cell takes its layout from the cell GDS files, never its LEF.
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2

    design = db.Layout()
    design.read(args.def_file, options)
    top = design.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.def_file}")

    # Cells that came out empty must be the ones allowed to.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = design.cell(index)
        if cell.is_empty() and cell.child_instances() == 0:
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit(f"error: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

    for index in list(design.each_top_cell()):
        if index != top.cell_index():
            design.delete_cell_rec(index)
    # Without dates the stream repeats byte for byte, so a level's GDS that
    # was judged stays the one that the level above reads.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    design.write(args.out, save)
    print(f"wrote {args.out}: top {args.top}, {len(list(top.called_cells()))} cells below it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
