#!/usr/bin/env python3
"""GDS merge of a routed layout."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with every macro as a placeholder for its layout
    # The LEF paths are given whole, because the technology file counts them from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    print(f"reading {args.def_file} with {len(args.lef)} LEF files")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Fill the placeholders from the cell and block layouts
    # A cell that an earlier file already gave is skipped, since a block's GDS carries its own
    # copies of the kit's cells.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        print(f"merging {path}")
        layout.read(path, merge)

    # Fail on a used cell that is still empty, unless the pattern allows it
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.fullmatch(cell.name):
                print(f"no layout for {cell.name}, allowed")
            else:
                missing.append(cell.name)
    if missing:
        print(f"FAIL: no layout for {len(missing)} cells, such as {' '.join(sorted(missing)[:8])}")
        return 1

    # Keep only the top cell and what it uses
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    # Write without the dates of writing, so that a rebuild gives the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: top cell {top.name}, {len(list(top.each_child_cell()))} child cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
