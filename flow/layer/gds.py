#!/usr/bin/env python3
"""Layer partition GDS merge"""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cells' and SRAMs' layouts
    libraries = []
    for path in args.gds:
        library = kdb.Layout()
        library.read(path)
        libraries.append(library)
        print(f"gds: read {path}, {library.cells()} cells")

    # Read the routed DEF and take each cell from its own layout
    # Pin shapes go to the pin datatype and port names to the text datatype, as
    # the kit's layer map gives them.
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.map_file = args.map
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Fail on a cell with no layout
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    # Write the merged layout
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
    layout.write(args.out)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds: wrote {args.out}, top {args.top}, {instances} instances, {layout.cells()} cells")


if __name__ == "__main__":
    main()
