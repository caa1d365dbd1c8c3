#!/usr/bin/env python3
"""Minimum metal spacing of a GDS, at every edge, over the whole layout.

The kit's spacing rules (ASAP7 design rule manual, metal rules M1.S to M9.S) give each
metal a least gap between two shapes: 18 nm on M1 to M3, 24 nm on M4 and M5, 32 nm on M6
and M7 and 40 nm on M8 and M9. The longer gaps that the manual asks at short edges are
not measured here; this check holds every gap, at long and short edges and at corners,
to the least of them. It measures the merged drawing of each metal over the whole die,
cell hierarchy included, with the Euclidean metric, so that the gap between two line
ends, a line end and a side, or two corners counts as well as that between two long
sides.

Exit 0 when no gap on any measured layer is below its least spacing, 1 when one is, 2
when the layout can't be read or a measured layer is missing from it.
"""

import argparse
import bisect
import os
import sys

import klayout.db as db

# layer: (GDS layer, least spacing in nm)
SPACING = {
    "M1": (19, 18),
    "M2": (20, 18),
    "M3": (30, 18),
    "M4": (40, 24),
    "M5": (50, 24),
    "M6": (60, 32),
    "M7": (70, 32),
    "M8": (80, 40),
    "M9": (90, 40),
}
DRAWING = 0


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="layout to measure")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7,M8,M9",
                        help="comma-separated metals to measure (default: %(default)s)")
    parser.add_argument("--cell", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--markers", help="write every marker here, one a line, in um")
    parser.add_argument("--show", type=int, default=10, help="markers to print per layer")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    return parser.parse_args()


def fail(message):
    print(f"check_spacing: ERROR, {message}")
    sys.exit(2)


def main():
    args = parse_args()
    layers = [name.strip() for name in args.layers.split(",") if name.strip()]
    for name in layers:
        if name not in SPACING:
            fail(f"no spacing rule for layer {name}")
    if not os.path.isfile(args.gds):
        fail(f"{args.gds} is missing")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} can't be read: {error}")
    if args.cell:
        top = layout.cell(args.cell)
        if top is None:
            fail(f"{args.gds} has no cell {args.cell}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --cell")
        top = tops[0]
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = args.threads
    total = 0
    lines = []
    for name in layers:
        gds_layer, spacing_nm = SPACING[name]
        index = layout.find_layer(gds_layer, DRAWING)
        if index is None:
            fail(f"{args.gds} has no {name} drawing ({gds_layer}/{DRAWING})")
        region = db.Region(top.begin_shapes_rec(index), store)
        if region.is_empty():
            fail(f"{args.gds} has no {name} shapes in {top.name}")
        distance = round(spacing_nm * 1e-3 / dbu)
        pairs = region.space_check(distance, False, db.Metrics.Euclidian)
        # Each corner or edge of a gap can give a pair of its own: a place is the merged
        # area of the pairs that touch, and its gap the least of theirs.
        pairs.flatten()
        places = [polygon.bbox() for polygon in pairs.polygons(1).merged().each()]
        places.sort(key=lambda area: area.left)
        lefts = [area.left for area in places]
        least = [None] * len(places)
        for pair in pairs.each():
            centre = pair.bbox().center()
            for position in range(bisect.bisect_right(lefts, centre.x) - 1, -1, -1):
                if places[position].contains(centre):
                    gap = pair.distance() * dbu * 1e3
                    if least[position] is None or gap < least[position]:
                        least[position] = gap
                    break
        if any(gap is None for gap in least):
            fail(f"{name}: a marker area holds no gap")
        markers = sorted(
            (area.center().x * dbu, area.center().y * dbu, gap) for area, gap in zip(places, least))
        total += len(markers)
        worst = min((gap for _, _, gap in markers), default=None)
        verdict = "PASS" if not markers else "FAIL"
        tail = f", least gap {worst:.2f} nm" if worst is not None else ""
        print(f"{name}: {verdict}, {len(markers)} gap{'' if len(markers) == 1 else 's'} below {spacing_nm} nm{tail}")
        for x, y, gap in markers[:args.show]:
            print(f"  {name} gap {gap:.2f} nm at ({x:.3f}, {y:.3f}) um")
        lines.extend(f"{name} {x:.4f} {y:.4f} {gap:.2f}" for x, y, gap in markers)
    if args.markers:
        with open(args.markers, "w") as handle:
            handle.write("# layer x_um y_um gap_nm\n")
            handle.writelines(line + "\n" for line in lines)
    if total:
        print(f"check_spacing: FAIL, {total} gap{'' if total == 1 else 's'} below the least metal spacing in {top.name}")
        return 1
    print(f"check_spacing: PASS, no gap below the least metal spacing on {', '.join(layers)} in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
