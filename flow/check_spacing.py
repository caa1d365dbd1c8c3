#!/usr/bin/env python3
"""Metal spacing of a GDS, at every edge and by the kit's edge-length classes, over the whole layout.

Each metal is merged over the whole die, cell hierarchy included, and measured against
the spacing rules of the ASAP7 design rule manual (metal rules M1.S to M9.S):

- every metal: the least spacing (18 nm on M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and
  M7, 40 nm on M8 and M9) at every edge and corner, Euclidean;
- M1 to M3: 25 nm from an edge of at most 36 nm to a longer one (tip to side), 27 nm
  between two edges of 24 to 36 nm, 31 nm between two edges under 24 nm or between one
  under 24 nm and one of 24 to 36 nm (tip to tip), and 20 nm corner to corner;
- M4 to M7: 40 nm across the routing direction between any two edges, on one track or on
  neighbouring tracks (line end to line end);
- M8 and M9: 43 nm from an edge under 80 nm to a longer one and 46 nm between two edges
  under 80 nm.

The die is cut into square tiles, measured in parallel processes. Each tile takes every
shape that touches it grown by a halo, whole and unclipped, so the edges near the tile and
their lengths are the flat layer's up to the halo; a marker counts in the tile that holds
its centre.

Exit 0 when no gap on any measured layer breaks its rules, 1 when one does, 2 when the
layout can't be read, a measured layer is missing from it or a tile can't be measured.
"""

import argparse
import bisect
import multiprocessing
import os
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
LEAST = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
HORIZONTAL = {"M4", "M6"}
VERTICAL = {"M5", "M7"}
DRAWING = 0
TRACK_REACH = 48  # nm, how far across the routing direction a neighbouring track's line end counts
# A tile's halo, um. A rule reaches at most TRACK_REACH plus 46 nm, and an edge cut short by
# the halo is longer than the longest short-edge class (80 nm) wherever a rule sees it.
HALO = 1.0


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="layout to measure")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7,M8,M9",
                        help="comma-separated metals to measure (default: %(default)s)")
    parser.add_argument("--cell", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--markers", help="write every marker here, one a line, in um")
    parser.add_argument("--show", type=int, default=10, help="markers to print per rule")
    parser.add_argument("--jobs", type=int, default=1, help="processes (default: %(default)s)")
    parser.add_argument("--tile", type=float, default=50.0, help="tile side in um (default: %(default)s)")
    return parser.parse_args()


def fail(message):
    print(f"check_spacing: ERROR, {message}")
    sys.exit(2)


def places_of(pairs, dbu, areas=None):
    """Gap places: the merged areas of the pairs that touch, or of the given areas, each
    with its least gap."""
    if areas is None:
        areas = pairs.polygons(1)
    places = [polygon.bbox() for polygon in areas.merged().each()]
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
        return None
    return sorted((area.center().x * dbu, area.center().y * dbu, gap) for area, gap in zip(places, least))


def rules_of(name, region, dbu):
    """(rule, limit in nm, edge pairs) for each spacing rule of one metal."""
    def units(nm):
        return round(nm * 1e-3 / dbu)

    projection = db.Metrics.Projection
    least = LEAST[name]
    yield ("least spacing", least,
           region.space_check(units(least), False, db.Metrics.Euclidian))
    if name in ("M1", "M2", "M3"):
        edges = region.edges()
        tips = edges.with_length(0, units(36) + 1, False)
        sides = edges.with_length(units(36) + 1, None, False)
        short = edges.with_length(0, units(24), False)
        middle = edges.with_length(units(24), units(36) + 1, False)
        yield ("tip to side", 25, tips.separation_check(sides, units(25), False, projection))
        yield ("tip to tip, 24 to 36 nm", 27, middle.space_check(units(27), False, projection))
        under = short.space_check(units(31), False, projection)
        under += short.separation_check(middle, units(31), False, projection)
        yield ("tip to tip, under 24 nm", 31, under)
        yield ("corner to corner", 20,
               region.space_check(units(20), False, db.Metrics.Euclidian, None, None, 1))
    elif name in HORIZONTAL or name in VERTICAL:
        across = 90 if name in HORIZONTAL else 0
        reach = units(TRACK_REACH)
        grown = region.sized(0, reach, 2) if name in HORIZONTAL else region.sized(reach, 0, 2)
        ends = region.edges().with_angle(across, False)
        near = grown.edges().with_angle(across, False)
        same = ends.space_check(units(40), False, projection)
        yield ("line end to line end", 40, same)
        # Grown across the routing direction, the line ends of neighbouring tracks face
        # each other. A pair counts where the gap between them meets drawn metal along a
        # length, not only the growth, and where no line ends of one track break the rule.
        pairs = near.space_check(units(40), False, projection)
        gaps = pairs.polygons(0)
        gaps = gaps.sized(1, 0, 2) if name in HORIZONTAL else gaps.sized(0, 1, 2)
        areas = gaps.overlapping(region).not_interacting(same.polygons(1))
        yield ("line end to line end, neighbouring tracks", 40, pairs, areas)
    elif name in ("M8", "M9"):
        edges = region.edges()
        short = edges.with_length(0, units(80), False)
        long = edges.with_length(units(80), None, False)
        yield ("short edge to long edge", 43, short.separation_check(long, units(43), False, projection))
        yield ("short edge to short edge", 46, short.space_check(units(46), False, projection))


# Set before the processes fork, read by each of them.
LAYOUT = None
TOP = None


def measure(task):
    """Markers of one metal in one tile: (rule, limit, [(x, y, gap)]) for each rule, or an
    error message."""
    name, index, core, halo = task
    dbu = LAYOUT.dbu
    region = db.Region(TOP.begin_shapes_rec_touching(index, halo))
    found = []
    for rule, limit, pairs, *areas in rules_of(name, region, dbu):
        markers = places_of(pairs, dbu, *areas) if not region.is_empty() else []
        if markers is None:
            return f"{name} {rule}: a marker area holds no gap in the tile at ({core.left * dbu:.1f}, {core.bottom * dbu:.1f}) um"
        inside = [(x, y, gap) for x, y, gap in markers
                  if core.left <= round(x / dbu) < core.right and core.bottom <= round(y / dbu) < core.top]
        found.append((rule, limit, inside))
    return found


def tiles(area, side, halo):
    """(core, core grown by the halo) boxes over the area, the last row and column closed."""
    boxes = []
    for left in range(area.left, area.right + 1, side):
        for bottom in range(area.bottom, area.top + 1, side):
            core = db.Box(left, bottom, min(left + side, area.right + 1), min(bottom + side, area.top + 1))
            boxes.append((core, core.enlarged(halo, halo)))
    return boxes


def main():
    global LAYOUT, TOP
    args = parse_args()
    layers = [name.strip() for name in args.layers.split(",") if name.strip()]
    for name in layers:
        if name not in LAYERS:
            fail(f"no spacing rule for layer {name}")
    if args.jobs < 1 or args.tile <= 2 * HALO:
        fail("--jobs must be at least 1 and --tile more than twice the halo")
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
    side = round(args.tile / dbu)
    halo = round(HALO / dbu)
    tasks = []
    for name in layers:
        index = layout.find_layer(LAYERS[name], DRAWING)
        if index is None:
            fail(f"{args.gds} has no {name} drawing ({LAYERS[name]}/{DRAWING})")
        area = top.bbox_per_layer(index)
        if area.empty():
            fail(f"{args.gds} has no {name} shapes in {top.name}")
        tasks.extend((name, index, core, grown) for core, grown in tiles(area, side, halo))
    LAYOUT, TOP = layout, top
    # Flat in each tile: the checks between short and long edges run many times slower on
    # the hierarchy than on a flattened layer.
    if args.jobs == 1:
        results = [measure(task) for task in tasks]
    else:
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            results = pool.map(measure, tasks, chunksize=1)
    rules = {}
    for (name, *_), found in zip(tasks, results):
        if isinstance(found, str):
            fail(found)
        for rule, limit, markers in found:
            rules.setdefault((name, rule), (limit, []))[1].extend(markers)
    total = 0
    lines = []
    for (name, rule), (limit, markers) in rules.items():
        markers.sort()
        total += len(markers)
        worst = min((gap for _, _, gap in markers), default=None)
        verdict = "PASS" if not markers else "FAIL"
        tail = f", least gap {worst:.2f} nm" if worst is not None else ""
        count = f"{len(markers)} gap{'' if len(markers) == 1 else 's'}"
        print(f"{name} {rule}: {verdict}, {count} below {limit} nm{tail}")
        for x, y, gap in markers[:args.show]:
            print(f"  {name} {rule} gap {gap:.2f} nm at ({x:.3f}, {y:.3f}) um")
        label = rule.replace(" ", "_").replace(",", "")
        lines.extend(f"{name} {label} {x:.4f} {y:.4f} {gap:.2f}" for x, y, gap in markers)
    if args.markers:
        with open(args.markers, "w") as handle:
            handle.write("# layer rule x_um y_um gap_nm\n")
            handle.writelines(line + "\n" for line in lines)
    if total:
        print(f"check_spacing: FAIL, {total} gap{'' if total == 1 else 's'} below the metal spacing rules in {top.name}")
        return 1
    print(f"check_spacing: PASS, no gap below the metal spacing rules on {', '.join(layers)} in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
