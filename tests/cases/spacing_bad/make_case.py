#!/usr/bin/env python3
"""Writes the bad input of the metal spacing check (flow/check_spacing.py).

The layout has one shape on every metal, far apart, and on M2 and M3 these pairs:
- M2, two wires on one track whose line ends are 16 nm apart: a gap at two short edges;
- M2, two wires on neighbouring tracks 18 nm apart: the least spacing, not a fault;
- M3, a line end 17 nm from the side of another wire: a gap at one short edge;
- M3, two line ends whose corners are 12 nm apart in x and in y (17.0 nm): a corner gap;
- M2, in a cell placed twice, two wires 10 nm apart side by side: a gap at each placement.
The check must report five gaps, three on M2 and two on M3.
"""

import sys

import klayout.db as db

NM = 4  # database units per nm at the kit's 0.25 nm grid
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.Box(x0 * NM, y0 * NM, x1 * NM, y1 * NM))


def main(path):
    layout = db.Layout()
    layout.dbu = 0.25e-3
    top = layout.create_cell("spacing_bad")
    index = {name: layout.layer(number, 0) for name, number in LAYERS.items()}
    # one shape on every metal, 2 um apart, 80 nm wide
    for position, name in enumerate(LAYERS):
        box(top, index[name], 5000 + position * 2000, 5000, 5000 + position * 2000 + 80, 6000)
    m2, m3 = index["M2"], index["M3"]
    # M2: line ends 16 nm apart on one track
    box(top, m2, 0, 0, 200, 18)
    box(top, m2, 216, 0, 400, 18)
    # M2: neighbouring tracks at the 36 nm pitch, 18 nm apart
    box(top, m2, 0, 1000, 400, 1018)
    box(top, m2, 0, 1036, 400, 1054)
    # M3: a vertical line end 17 nm below the side of a horizontal wire
    box(top, m3, 0, 2000, 400, 2018)
    box(top, m3, 100, 1800, 118, 1983)
    # M3: corner to corner, 12 nm apart in x and y
    box(top, m3, 1000, 2000, 1018, 2200)
    box(top, m3, 1030, 2212, 1048, 2400)
    # M2 in a cell placed twice
    child = layout.create_cell("spacing_bad_child")
    box(child, m2, 0, 0, 300, 18)
    box(child, m2, 0, 28, 300, 46)
    for origin in (3000, 3600):
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(origin * NM, 3000 * NM)))
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
