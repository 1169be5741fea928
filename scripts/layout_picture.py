#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


METALS = [
    (19, 0xb0b0b0, 1),
    (20, 0x4a78c8, 2),
    (30, 0x3aa655, 2),
    (40, 0xe08a1e, 2),
    (50, 0xc83a3a, 2),
    (60, 0x8e44ad, 2),
    (70, 0x17a2b8, 2),
    (80, 0x555555, 3),
    (90, 0x222222, 3),
    (235, 0x000000, 1),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a small PNG of a level's GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800, help="pixels along the longer side")
    parser.add_argument("--cell-depth", type=int, default=2,
                        help="levels of cells drawn in full; below it cells are drawn as outlines")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if not os.path.isfile(arguments.gds):
        sys.exit(f"layout_picture: missing input {arguments.gds}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "true")
    view.set_config("min-inst-label-size", "100000")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(arguments.gds, False)

    # metal by the kit's GDS numbers, lower layers fainter
    view.clear_layers()
    for layer, colour, dither in METALS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    # Standard cells are drawn as outlines, so the macros, partitions and the upper metal stay readable.
    view.min_hier_levels = 0
    view.max_hier_levels = arguments.cell_depth
    view.zoom_fit()

    box = view.active_cellview().layout().top_cell().dbbox()
    if box.width() >= box.height():
        width = arguments.width
        height = max(1, round(arguments.width * box.height() / box.width()))
    else:
        height = arguments.width
        width = max(1, round(arguments.width * box.width() / box.height()))
    view.save_image(arguments.out, width, height)
    print(f"layout_picture: wrote {arguments.out} ({width} x {height} pixels)")


if __name__ == "__main__":
    main()
