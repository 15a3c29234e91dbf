#!/usr/bin/env python3
"""Renders a GDS to a PNG with the platform's layer colours, for the run records.

Usage: layout_render.py --gds FILE --lyp FILE --out PNG [--width PIXELS] [--layers met1,met2,...]
Only the named routing layers are drawn (met2 to met4 by default: met1 carries the rails of every
row and would cover the picture), so it shows where the wiring runs.
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# sky130 drawing layers (GDS layer, datatype)
LAYERS = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20), "met5": (72, 20)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--layers", default="met2,met3,met4")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.max_hier()
    view.load_layer_props(args.lyp)
    wanted = {LAYERS[name] for name in args.layers.split(",")}
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        key = (node.source_layer, node.source_datatype)
        node.visible = key in wanted
        shown += node.visible
        iterator.next()
    if not shown:
        sys.exit("none of the requested layers is in the layer properties")
    layout = view.cellview(index).layout()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {args.width} x {height} pixels, {shown} layers")


if __name__ == "__main__":
    main()
