#!/usr/bin/env python3
"""Picture of a GDS, drawn with the kit's layer colours."""

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Draw every level of the hierarchy, whole die
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()

    # Keep the die's aspect ratio
    box = view.cellview(0).layout().top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
