#!/usr/bin/env python3
"""Replaces a hardened block's obstructions on the listed layers by the whole outline, and cuts pin windows.

The abstract writer obstructs only a bloated copy of the block's own shapes, which leaves
gaps near the outline and between its macros where the parent's router lays wires that
end too close to the block's metal. On each listed layer the obstruction becomes the
block's whole outline, less a window at each of the block's signal pins on that layer so
that the parent can reach it from outside, and less a margin inside the outline where the
block keeps its own wires out. On the layers given to --windows the writer's obstructions
stay, less the pin windows, which they would otherwise cover.
"""

import argparse
import re
import sys

import klayout.db as db

UNITS = 1000  # database units per um for the geometry below


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="abstract to rewrite in place")
    parser.add_argument("--layers", required=True, help="comma-separated layers to obstruct whole")
    parser.add_argument("--windows", default="", help="comma-separated layers whose obstructions only lose the pin windows")
    parser.add_argument("--side", type=float, required=True,
                        help="um kept clear beside a pin, across the edge it sits on")
    parser.add_argument("--depth", type=float, required=True,
                        help="um kept clear beyond a pin's inner end")
    parser.add_argument("--margin", default="",
                        help="comma-separated LAYER=SIDES/TOP/BOTTOM in um: a margin inside the outline "
                             "left open on LAYER, at the left and right edges, the top and the bottom")
    return parser.parse_args()


def fail(message):
    print(f"abstract_obs: ERROR, {message}")
    sys.exit(2)


def box(values):
    x0, y0, x1, y1 = (round(float(value) * UNITS) for value in values)
    return db.Box(x0, y0, x1, y1)


def main():
    args = parse_args()
    layers = [name.strip() for name in args.layers.split(",") if name.strip()]
    windowed = [name.strip() for name in args.windows.split(",") if name.strip()]
    if set(layers) & set(windowed):
        fail("a layer is both obstructed whole and windowed")
    margins = {}
    for item in filter(None, (text.strip() for text in args.margin.split(","))):
        name, _, value = item.partition("=")
        try:
            side, top, bottom = (round(float(text) * UNITS) for text in value.split("/"))
        except ValueError:
            fail(f"margin '{item}' is not LAYER=SIDES/TOP/BOTTOM")
        margins[name] = (side, top, bottom)
        if name not in layers:
            fail(f"margin on {name}, which is not among the obstructed layers")
    try:
        lines = open(args.lef).read().split("\n")
    except OSError as error:
        fail(str(error))
    size = None
    pins = {name: [] for name in layers + windowed}
    pin_use = None
    section = None
    layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin_use = "pin", None
        elif words[0] == "USE" and section == "pin":
            pin_use = words[1]
        elif words[0] == "OBS":
            section, obs_start = "obs", number
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "pin" and pin_use == "SIGNAL" and layer in pins:
            pins[layer].append(box(words[1:5]))
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            obs_end, section = number, None
        elif words[0] == "END" and section == "pin" and len(words) == 2:
            section = None
    if size is None:
        fail(f"{args.lef} has no SIZE")
    if obs_start is None or obs_end is None:
        fail(f"{args.lef} has no OBS section")
    width, height = round(size[0] * UNITS), round(size[1] * UNITS)
    outline = db.Box(0, 0, width, height)
    side = round(args.side * UNITS)
    depth = round(args.depth * UNITS)

    # OBSTRUCTIONS KEPT
    kept = []
    written = {name: db.Region() for name in windowed}
    layer = None
    for line in lines[obs_start + 1:obs_end]:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
        if layer in written:
            if words and words[0] == "RECT":
                written[layer].insert(box(words[1:5]))
            elif words and words[0] != "LAYER":
                fail(f"{layer}: an obstruction that isn't a rectangle: {line.strip()}")
        elif layer not in layers:
            kept.append(line)

    # WHOLE OUTLINE, OR THE WRITER'S OBSTRUCTIONS, LESS PIN WINDOWS
    added = []
    for name in layers + windowed:
        windows = db.Region()
        for pin in pins[name]:
            grown = db.Box(pin.left - side, pin.bottom - side, pin.right + side, pin.top + side)
            if pin.top >= height:
                grown = db.Box(pin.left - side, pin.bottom - depth, pin.right + side, height)
            elif pin.bottom <= 0:
                grown = db.Box(pin.left - side, 0, pin.right + side, pin.top + depth)
            elif pin.left <= 0:
                grown = db.Box(0, pin.bottom - side, pin.right + depth, pin.top + side)
            elif pin.right >= width:
                grown = db.Box(pin.left - depth, pin.bottom - side, width, pin.top + side)
            windows.insert(grown)
        inset, top_inset, bottom_inset = margins.get(name, (0, 0, 0))
        inner = db.Box(inset, bottom_inset, width - inset, height - top_inset)
        cover = (written[name] if name in written else db.Region(inner)) - windows
        added.append(f"    LAYER {name} ;")
        for polygon in cover.each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                area = piece.bbox()
                if piece.num_points() != 4 or db.Polygon(area).area() != piece.area():
                    fail(f"{name}: the cover has a shape that isn't a rectangle")
                added.append("      RECT  " + " ".join(
                    f"{value / UNITS:.3f}" for value in (area.left, area.bottom, area.right, area.top)) + " ;")
        kind = "the writer's obstructions" if name in written else "whole outline"
        print(f"abstract_obs: {name} {kind} less {len(pins[name])} pin windows"
              f" and a margin of {inset / UNITS:.3f}, {top_inset / UNITS:.3f} and {bottom_inset / UNITS:.3f} um"
              " at the sides, top and bottom")
    lines[obs_start + 1:obs_end] = added + kept
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
