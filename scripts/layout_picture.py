#!/usr/bin/env python3
"""Render a GDS to a PNG with the platform's layer colours."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--hide", default="", help="comma-separated layer numbers to hide, e.g. fill")
    args = parser.parse_args()

    if not os.path.exists(args.gds):
        print(f"CHECK FAIL layout_picture: no {args.gds}")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    if os.path.exists(args.layers):
        view.load_layer_props(args.layers)
    view.max_hier()

    hidden = {int(number) for number in args.hide.split(",") if number}
    for layer in view.each_layer():
        if layer.source_layer in hidden:
            layer.visible = False

    box = view.active_cellview().cell.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png} ({args.width} x {height}) from {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
