#!/usr/bin/env python3
"""Writes the bad input of the metal spacing check (flow/check_spacing.py).

The layout has one shape on every metal, far apart, and on M2 and M3 these pairs:
- M2, two wires on one track whose line ends are 16 nm apart: a gap at two short edges;
- M2, two wires on neighbouring tracks 18 nm apart: the least spacing, not a fault;
- M3, a line end 17 nm from the side of another wire: a gap at one short edge;
- M3, two line ends whose corners are 12 nm apart in x and in y (17.0 nm): a corner gap;
- M2, in a cell placed twice, two wires 10 nm apart side by side: a gap at each placement;
- M2, the 18 nm end of a wire 22 nm from the side of another: tip to side;
- M2, two 30 nm ends on one track 26 nm apart: tip to tip at 24 to 36 nm;
- M3, two 18 nm ends on one track 29 nm apart: tip to tip under 24 nm;
- M3, an 18 nm end 30 nm from a 30 nm end: tip to tip under 24 nm;
- M2, corners 13.5 nm apart in x and in y (19.1 nm): corner to corner;
- M3, an 18 nm end 25 nm from the side of another wire: the rule itself, not a fault;
- M4, two line ends on one track 36 nm apart: line end to line end;
- M4, two line ends on one track 40 nm apart: the rule itself, not a fault;
- M5, two line ends on neighbouring tracks 30 nm apart: line end to line end;
- M8, the 40 nm end of a wire 42 nm from the side of a wide one: short edge to long edge;
- M9, two 40 nm ends on one track 45 nm apart: short edge to short edge.
The first five pairs break the least spacing and the rule of their edges as well, so the
check must report 17 gaps: 7 on M2, 6 on M3, and one on each of M4, M5, M8 and M9.
"""

import sys

import klayout.db as db

NM = 4  # database units per nm at the kit's 0.25 nm grid
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.Box(round(x0 * NM), round(y0 * NM), round(x1 * NM), round(y1 * NM)))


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
    m4, m5, m8, m9 = index["M4"], index["M5"], index["M8"], index["M9"]
    # M2: tip to side, 22 nm
    box(top, m2, 0, 4000, 400, 4018)
    box(top, m2, 100, 4040, 118, 4300)
    # M2: 30 nm ends 26 nm apart
    box(top, m2, 1000, 4000, 1200, 4030)
    box(top, m2, 1226, 4000, 1400, 4030)
    # M3: 18 nm ends 29 nm apart
    box(top, m3, 2000, 4000, 2018, 4200)
    box(top, m3, 2000, 4229, 2018, 4400)
    # M3: an 18 nm end 30 nm from a 30 nm end
    box(top, m3, 3000, 4000, 3018, 4200)
    box(top, m3, 2994, 4230, 3024, 4400)
    # M2: corners 13.5 nm apart in x and y
    box(top, m2, 2000, 5000, 2018, 5200)
    box(top, m2, 2031.5, 5213.5, 2049.5, 5400)
    # M3: tip to side at 25 nm, not a fault
    box(top, m3, 4000, 6000, 4400, 6018)
    box(top, m3, 4100, 6043, 4118, 6300)
    # M4: line ends 36 nm apart, and 40 nm apart (not a fault)
    box(top, m4, 0, 8000, 300, 8024)
    box(top, m4, 336, 8000, 600, 8024)
    box(top, m4, 1000, 8000, 1300, 8024)
    box(top, m4, 1340, 8000, 1600, 8024)
    # M5: line ends on neighbouring tracks, 30 nm apart
    box(top, m5, 0, 9000, 24, 9300)
    box(top, m5, 48, 9330, 72, 9600)
    # M8: a 40 nm end 42 nm from the side of a wide wire
    box(top, m8, 0, 10000, 1000, 10100)
    box(top, m8, 500, 10142, 540, 10500)
    # M9: 40 nm ends 45 nm apart
    box(top, m9, 0, 11000, 40, 11300)
    box(top, m9, 0, 11345, 40, 11600)
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
