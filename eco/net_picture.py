#!/usr/bin/env python3
"""Picture of a partition with the ECO's nets drawn over it"""

import argparse
import sys

import klayout.db as kdb
import klayout.lay as lay

from wires import net_statements, parse_routing

MARK_LAYER = (1000, 0)


def net_boxes(def_file, net, half_width):
    """Boxes along the net's wires and at its vias, in database units."""
    for statement in net_statements(def_file):
        tokens = statement.split()
        if tokens[1] != net or "ROUTED" not in tokens:
            continue
        start = tokens.index("ROUTED")
        end = start + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        boxes = []
        for path in parse_routing(net, tokens[start + 1:end]):
            last = None
            for item in path[1:]:
                if item[0] in ("p", "e"):
                    x, y = item[1], item[2]
                    if last is not None:
                        boxes.append(kdb.Box(min(x, last[0]) - half_width, min(y, last[1]) - half_width,
                                             max(x, last[0]) + half_width, max(y, last[1]) + half_width))
                    last = (x, y)
                elif item[0] == "v" and last is not None:
                    boxes.append(kdb.Box(last[0] - half_width, last[1] - half_width,
                                         last[0] + half_width, last[1] + half_width))
        return boxes
    sys.exit(f"picture: no routed net {net} in {def_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file of the nets to mark, one a line")
    parser.add_argument("--layers", required=True, help="layer properties (.lyp)")
    parser.add_argument("--mark-um", type=float, default=4.0, help="width of the net's mark")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Draw the partition in the kit's colours, darkened so that the mark stands out
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    nodes = view.begin_layers()
    while not nodes.at_end():
        node = nodes.current().dup()
        node.fill_brightness = -150
        node.frame_brightness = -150
        view.set_layer_properties(nodes, node)
        nodes.next()
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # Mark the net's wires on a layer of its own, last in the list, so drawn on top
    # The DEF's coordinates are in nanometres, so the GDS must be too.
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"picture: {args.gds} has a database unit of {layout.dbu} um, not 0.001")
    names = open(args.nets).read().split()
    if not names:
        sys.exit(f"picture: {args.nets} names no net")
    mark = layout.layer(*MARK_LAYER)
    boxes = []
    for name in names:
        boxes += net_boxes(args.def_file, name, round(args.mark_um * 500))
    for box in boxes:
        top.shapes(mark).insert(box)
    node = lay.LayerPropertiesNode()
    node.source = f"{MARK_LAYER[0]}/{MARK_LAYER[1]}"
    node.name = "ECO nets"
    node.fill_color = 0xFFFFFF
    node.frame_color = 0xFFFFFF
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    print(f"picture: {len(names)} nets marked with {len(boxes)} boxes of {args.mark_um} um")

    # Save the whole partition, keeping its aspect ratio
    view.zoom_fit()
    box = top.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
