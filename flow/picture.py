#!/usr/bin/env python3
"""Draw a level's GDS, or a DEF that is not routed yet, as a PNG for runs/ and the README:
first metal (rails and cells), M6 (straps and partition wiring) and M7, each in one colour.
A DEF is read with the platform's technology file and every LEF by absolute path."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

# GDS layer, datatype, fill colour and dither pattern (0 solid, 1 hollow)
LAYERS = [
    ((19, 0), 0xd08030, 0, "M1"),
    ((60, 0), 0x30a0c0, 0, "M6"),
    ((70, 0), 0xc04060, 0, "M7"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", help="layout to draw")
    parser.add_argument("--def", dest="def_file", help="placed DEF to draw, when there is no GDS")
    parser.add_argument("--tech", help="KLayout technology file, with --def")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs, with --def")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=620)
    parser.add_argument("--layers", nargs="*", default=[name for _, _, _, name in LAYERS], help="layers to draw")
    args = parser.parse_args()

    view = lay.LayoutView()
    if args.def_file:
        tech = db.Technology()
        tech.load(args.tech)
        options = tech.load_layout_options
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(path) for path in args.lef]
        options.lefdef_config = config
        view.load_layout(args.def_file, options, True)
    else:
        view.load_layout(args.gds, True)
    view.clear_layers()
    for (layer, datatype), colour, dither, name in LAYERS:
        if name not in args.layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.transparent = False
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, args.width, args.height)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
