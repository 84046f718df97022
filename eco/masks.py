#!/usr/bin/env python3
"""GDS layers that an ECO changes"""

import argparse
import re
import sys
import time

import klayout.db as kdb


def layer_names(path):
    """GDS layer and datatype to the kit's layer name."""
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        names.setdefault(source, name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start GDS")
    parser.add_argument("--eco", required=True, help="ECO GDS")
    parser.add_argument("--layers", required=True, help="layer properties (.lyp) for the names")
    parser.add_argument("--changeable", required=True, help="layers that may change, by name before the dot")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    names = layer_names(args.layers)
    changeable = set(args.changeable.split())
    started = time.time()

    # Read both layouts and list every layer either of them uses
    layouts = []
    for path in (args.start, args.eco):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        sys.exit(f"masks: {args.start} and {args.eco} differ in database unit")
    numbers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

    # XOR each layer through the hierarchy, where the unchanged cells cancel
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    rows = []
    failures = []
    for number, datatype in numbers:
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * layouts[0].dbu ** 2
        name = names.get(f"{number}/{datatype}", "")
        rows.append((f"{number}/{datatype}", name, count, area))
        if count and name.split(".")[0] not in changeable:
            failures.append(f"{number}/{datatype} {name} differs in {count} polygons")
        print(f"masks: {number}/{datatype} {name}: {count} polygons differ", flush=True)

    # Write the layers that differ, and fail on one that must not
    with open(args.out, "w") as out:
        for source, name, count, area in rows:
            out.write(f"{source} {name or '-'} {count} {area:.3f}\n")
    changed = [f"{name or source}" for source, name, count, _ in rows if count]
    print(f"masks: {len(rows)} layers compared in {time.time() - started:.0f} s, "
          f"{len(changed)} differ: {' '.join(changed) or 'none'}")
    if failures:
        sys.exit("masks: " + "; ".join(failures))


if __name__ == "__main__":
    main()
