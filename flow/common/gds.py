#!/usr/bin/env python3
"""GDS merge"""

import argparse
import sys

import klayout.db as kdb


def read_layout(path):
    layout = kdb.Layout()
    layout.read(path)
    print(f"gds: read {path}, {layout.cells()} cells")
    return layout


def merge_partition(layout, path, name):
    """Copy a partition's cell tree into the layout, sharing the kit's cells."""
    part = read_layout(path)
    source = part.cell(name)
    if source is None:
        sys.exit(f"gds: no cell {name} in {path}")
    if abs(part.dbu - layout.dbu) > 1e-9:
        sys.exit(f"gds: {path} has a database unit of {part.dbu}, the top {layout.dbu}")
    target = layout.cell(name)
    if target is None:
        sys.exit(f"gds: the top places no {name}")
    target.clear()

    # Map each cell below the partition: a kit cell that the top already holds is
    # shared, every other cell is made anew, and renamed if its name is taken.
    layers = kdb.LayerMapping()
    layers.create_full(layout, part)
    mapping = {source.cell_index(): target.cell_index()}
    copied = [source.cell_index()]
    shared = 0
    for index in source.called_cells():
        cell = part.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and cell.name.startswith("sg13g2_") and not existing.bbox().empty():
            mapping[index] = existing.cell_index()
            shared += 1
            continue
        new_name = cell.name if existing is None else f"{name}_{cell.name}"
        mapping[index] = layout.create_cell(new_name).cell_index()
        copied.append(index)

    # Copy the shapes and instances of the cells made anew
    for index in copied:
        cell = part.cell(index)
        new_cell = layout.cell(mapping[index])
        new_cell.copy_shapes(cell, layers)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            new_cell.insert(array)
    print(f"gds: {name} from {path}, {len(copied)} cells copied, {shared} kit cells shared")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=GDS")
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed DEF and take each standard cell from the kit's layout
    # Pin shapes go to the pin datatype and port names to the text datatype, as
    # the kit's layer map gives them. The partitions stay empty until merged.
    libraries = [read_layout(path) for path in args.gds]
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

    # Merge each partition's own GDS
    for item in args.partition:
        name, _, path = item.partition("=")
        merge_partition(layout, path, name)

    # Fail on a cell with no layout
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    # Drop the cells that nothing places and write the merged layout
    layout.cleanup([top.cell_index()])
    layout.write(args.out)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds: wrote {args.out}, top {args.top}, {instances} instances, {layout.cells()} cells")


if __name__ == "__main__":
    main()
