#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def read_def(def_file, tech_file, lef_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the technology file names its LEF relative to the flow's folder, so every LEF is given here
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that have no layout (black-box macros)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # cells drawn from their LEF abstracts are emptied and filled from the cell libraries; the
    # vias that the DEF reader builds stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds_file in args.gds:
        layout.read(gds_file)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"black box: {cell.name}")
            else:
                print(f"error: cell {cell.name} has no layout")
                faults += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed in {args.top}")
            faults += 1

    merged.write(args.out)
    print(f"wrote {args.out}: {merged.cells()} cells")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
