#!/usr/bin/env python3
import argparse
import os
import random
import sys
from dataclasses import dataclass, field

import numpy as np

import ibc_model as m

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

RECON_BASES = (0x0100_0000, 0x0300_0000)
DEC_BASES = (0x0200_0000, 0x0400_0000)
WRONG_BASE = 0xFFFFF000

KIND_NONE = 0
KIND_ACCEPTED = 1
KIND_RESULTS = 2

DRAIN = 1 << 31
CLOSED = 1 << 30
GATE_SHIFT = 16


@dataclass
class Case:
    name: str
    cfg: m.Config
    slots: int = 3
    addr_hi: int = 0
    axi_latency: int = 20
    axi_gap: int = 0
    pictures: list = field(default_factory=list)
    ctus: list = field(default_factory=list)  # (picture index, Descriptor)
    preload_delay: int = 0
    result_delay: int = 0
    preload_rows: int = 0
    wrong_bases: bool = False
    held_dones: dict = field(default_factory=dict)  # (x, y) of a preload: (trigger kind, trigger CTU, delay)
    closed: set = field(default_factory=set)  # CTU lines sent while no picture is open
    gated: set = field(default_factory=set)  # CTU lines offered once the done messages listed before them are in

    @property
    def rows(self):
        return self.cfg.ctu_rows

    def add_picture(self, seed):
        index = len(self.pictures)
        rng = random.Random(seed)
        seeds = rng.sample(range(256), 3)
        self.pictures.append(m.Picture(seeds[0], seeds[1], seeds[2], RECON_BASES[index], DEC_BASES[index]))
        return index

    def add_ctu(self, picture, x, y, lam=8, mvp=(0, 0), tile=None, slice_start=None, closed=False, gated=False):
        if tile is None:
            tile = (0, self.cfg.width_ctus - 1, 0, self.rows - 1)
        if slice_start is None:
            slice_start = (0, 0)
        first = not closed and not any(p == picture and n not in self.closed for n, (p, _) in enumerate(self.ctus))
        if closed:
            self.closed.add(len(self.ctus))
        if gated:
            self.gated.add(len(self.ctus))
        pic = self.pictures[picture]
        desc = m.Descriptor(x, y, int(first), tile[0], tile[1], tile[2], tile[3],
                            slice_start[0], slice_start[1], lam, mvp[0], mvp[1],
                            pic.recon_base, pic.dec_base)
        if self.wrong_bases and not first:
            desc.recon_base = WRONG_BASE
            desc.dec_base = WRONG_BASE
        self.ctus.append((picture, desc))
        return desc

    def rule(self, picture, plane, seed, x0, y0, w, h, sx, sy):
        assert 0 <= sx and sx + w <= 4096 and 0 <= sy and sy + h <= 4096
        assert 0 <= x0 < 4096 and 0 <= y0 < 4096 and w > 0 and h > 0
        self.pictures[picture].rules.append(m.Rule(picture, plane, seed, x0, y0, w, h, sx, sy))


# DIRECTED CONTENT

def coarse_target(desc, q, vx, vy):
    """Coarse position of quadrant q whose refinement offsets cover (vx, vy)."""
    base_x = 8 * ((vx + 4) // 8)
    base_y = 8 * ((vy + 4) // 8)
    return (64 * desc.ctu_x + base_x) // 8, (64 * desc.ctu_y + base_y) // 8


def guide_coarse(case, picture, desc, q, vx, vy):
    px, py = coarse_target(desc, q, vx, vy)
    dec_seed = case.pictures[picture].dec_seed
    case.rule(picture, m.PLANE_DEC, dec_seed, px + 4 * (q & 1), py + 4 * (q >> 1), 4, 4,
              8 * desc.ctu_x + 4 * (q & 1), 8 * desc.ctu_y + 4 * (q >> 1))


def plant_quadrant(case, picture, desc, q, ref_x, ref_y):
    cur_seed = case.pictures[picture].cur_seed
    source_x = 64 * desc.ctu_x + 32 * (q & 1)
    source_y = 64 * desc.ctu_y + 32 * (q >> 1)
    case.rule(picture, m.PLANE_RECON, cur_seed, ref_x, ref_y, 32, 32, source_x, source_y)
    guide_coarse(case, picture, desc, q, ref_x - source_x, ref_y - source_y)


def plant_glyph(case, picture, desc, cu_x, cu_y, refs, glyph_seed, glyph_x, glyph_y, guide=True):
    case.rule(picture, m.PLANE_CUR, glyph_seed, cu_x, cu_y, 8, 8, glyph_x, glyph_y)
    q = 2 * ((cu_y - 64 * desc.ctu_y) // 32) + (cu_x - 64 * desc.ctu_x) // 32
    for ref_x, ref_y in refs:
        case.rule(picture, m.PLANE_RECON, glyph_seed, ref_x, ref_y, 8, 8, glyph_x, glyph_y)
        if guide:
            guide_coarse(case, picture, desc, q, ref_x - cu_x, ref_y - cu_y)


# CASES

def key(cfg, x, y):
    stride = max(cfg.width_ctus, 16)
    return stride * (y // 8) + x + 2 * (y % 8)


def case_workload():
    case = Case("workload", m.Config(60, 2160, 1), slots=3, axi_latency=40, preload_rows=26)
    picture = case.add_picture(101)
    rng = random.Random(7)
    for k in range(8):
        x = 30 - 2 * k
        y = 26 + k
        case.add_ctu(picture, x, y, lam=rng.randrange(4, 40), mvp=(rng.randrange(-256, 64), rng.randrange(-256, 1)))
    return case


def case_first_ctu():
    case = Case("first_ctu", m.Config(4, 128, 2))
    picture = case.add_picture(202)
    for x, y in ((0, 0), (1, 0), (2, 0), (0, 1), (1, 1)):
        case.add_ctu(picture, x, y, lam=6, mvp=(-64, 0))
    first = case.ctus[2][1]
    plant_quadrant(case, picture, first, 0, 8, 16)
    return case


def case_tile_slice():
    case = Case("tile_slice", m.Config(6, 256, 1), slots=1)
    picture = case.add_picture(303)
    upper_right = (3, 5, 0, 1)
    lower_left = (0, 2, 2, 3)
    lower_right = (3, 5, 2, 3)
    a = case.add_ctu(picture, 3, 1, lam=4, tile=upper_right, slice_start=(3, 0))
    case.add_ctu(picture, 4, 1, lam=12, mvp=(-32, -32), tile=upper_right, slice_start=(3, 0))
    b = case.add_ctu(picture, 1, 3, lam=3, tile=lower_left, slice_start=(2, 2))
    case.add_ctu(picture, 2, 3, lam=3, tile=lower_left, slice_start=(2, 2))
    case.add_ctu(picture, 4, 2, lam=9, tile=lower_right, slice_start=(3, 2))
    c = case.add_ctu(picture, 5, 3, lam=9, mvp=(0, -64), tile=lower_right, slice_start=(3, 2))

    # strong matches across tile and slice edges, never to be reported
    plant_quadrant(case, picture, a, 0, 64 * 1, 64 * 1)
    plant_quadrant(case, picture, b, 1, 64 * 0 + 8, 64 * 2 + 8)
    plant_quadrant(case, picture, c, 3, 64 * 5 + 16, 64 * 1 + 24)

    # legal matches next to them
    plant_quadrant(case, picture, a, 1, 64 * 4 + 3, 64 * 0 + 5)
    plant_quadrant(case, picture, b, 2, 64 * 2 + 24, 64 * 2 + 17)
    plant_quadrant(case, picture, c, 2, 64 * 3 + 1, 64 * 2 + 30)
    return case


def case_pic_edge():
    case = Case("pic_edge", m.Config(5, 192, 1), wrong_bases=True)
    picture = case.add_picture(404)
    ctus = {}
    for x, y in ((2, 0), (0, 1), (4, 0), (0, 2), (4, 1), (4, 2)):
        ctus[(x, y)] = case.add_ctu(picture, x, y, lam=5, mvp=(0, 0))
    plant_quadrant(case, picture, ctus[(0, 1)], 0, 0, 0)
    plant_quadrant(case, picture, ctus[(4, 1)], 1, 64 * 5 - 32, 0)
    plant_quadrant(case, picture, ctus[(4, 2)], 3, 64 * 5 - 32, 64 * 2 - 32)
    plant_quadrant(case, picture, ctus[(0, 2)], 2, 0, 64 * 2 - 32)
    plant_quadrant(case, picture, ctus[(4, 0)], 0, 64 * 2 + 29, 3)
    return case


def case_last_row():
    case = Case("last_row", m.Config(4, 176, 1))
    picture = case.add_picture(505)
    ctus = {}
    for x, y in ((2, 1), (0, 2), (1, 2), (3, 2)):
        ctus[(x, y)] = case.add_ctu(picture, x, y, lam=7, mvp=(-64, -64))
    plant_quadrant(case, picture, ctus[(1, 2)], 2, 64 * 0 + 5, 64 * 1 + 40)
    plant_quadrant(case, picture, ctus[(3, 2)], 3, 64 * 1 + 32, 64 * 2 + 4)
    return case


def case_short_row():
    case = Case("short_row", m.Config(3, 144, 1))
    picture = case.add_picture(606)
    ctus = {}
    for x, y in ((2, 1), (0, 2), (1, 2), (2, 2)):
        ctus[(x, y)] = case.add_ctu(picture, x, y, lam=7, mvp=(0, -64))
    plant_quadrant(case, picture, ctus[(1, 2)], 1, 64 * 0 + 32, 64 * 1 + 8)
    return case


GLYPH_SEED = 0xA7


def glyph_content(case):
    picture = case.add_picture(707)
    desc = case.add_ctu(picture, 2, 1, lam=1, mvp=(0, 0))
    second = case.add_ctu(picture, 3, 1, lam=2, mvp=(-40, -16))

    # aligned pair with equal cost, then unaligned and unreachable copies
    cu_x = 64 * 2 + 8
    cu_y = 64 * 1 + 16
    plant_glyph(case, picture, desc, cu_x, cu_y,
                [(cu_x - 24, cu_y - 40), (cu_x + 24, cu_y - 40)], GLYPH_SEED, 0, 0)
    plant_glyph(case, picture, desc, cu_x, cu_y, [(77, 27), (24, 40)], GLYPH_SEED, 0, 0)
    plant_glyph(case, picture, desc, cu_x, cu_y, [(64 * 4 + 8, 64 + 16), (64 * 4 + 4, 20)], GLYPH_SEED, 0, 0)

    # same glyph in the lower right quadrant and in the next CTU
    cu_x = 64 * 2 + 56
    cu_y = 64 * 1 + 40
    plant_glyph(case, picture, desc, cu_x, cu_y, [(87, 59)], GLYPH_SEED, 0, 0)
    plant_glyph(case, picture, second, 64 * 3 + 16, 64 * 1 + 8, [(cu_x - 1, cu_y + 2), (133, 10)],
                GLYPH_SEED, 0, 0, guide=False)
    guide_coarse(case, picture, second, 0, 133 - (64 * 3 + 16), 10 - (64 + 8))
    return case


def case_glyph():
    return glyph_content(Case("glyph", m.Config(5, 128, 1)))


def case_late_done():
    return glyph_content(Case("late_done", m.Config(5, 128, 1), preload_delay=300, result_delay=2000))


def case_self_pattern():
    case = Case("self_pattern", m.Config(4, 128, 1))
    picture = case.add_picture(808)
    desc = case.add_ctu(picture, 2, 1, lam=2, mvp=(0, 0))
    pattern_seed = 0x5C
    dec_pattern_seed = 0x3D
    ox = 64 * 2
    oy = 64
    for q in range(4):
        qx = ox + 32 * (q & 1)
        qy = oy + 32 * (q >> 1)
        case.rule(picture, m.PLANE_CUR, pattern_seed, qx, qy, 32, 32, 0, 0)
        case.rule(picture, m.PLANE_RECON, pattern_seed, qx, qy, 32, 32, 0, 0)
        case.rule(picture, m.PLANE_DEC, dec_pattern_seed, qx // 8, qy // 8, 4, 4, 0, 0)

    # one legal copy three columns into the left neighbour
    case.rule(picture, m.PLANE_RECON, pattern_seed, 64 + 3, 64, 32, 32, 0, 0)
    px, py = coarse_target(desc, 0, 64 + 3 - ox, 0)
    case.rule(picture, m.PLANE_DEC, dec_pattern_seed, px, py, 4, 4, 0, 0)
    return case


def full_picture(name, latency, gap):
    case = Case(name, m.Config(3, 128, 1), slots=2, addr_hi=0x5A, axi_latency=latency, axi_gap=gap)
    picture = case.add_picture(909)
    rng = random.Random(11)
    cells = [(x, y) for y in range(2) for x in range(3)]
    cells.sort(key=lambda c: (key(case.cfg, *c), c[1]))
    ctus = {}
    for x, y in cells:
        ctus[(x, y)] = case.add_ctu(picture, x, y, lam=rng.randrange(0, 256), mvp=(rng.randrange(-128, 128), rng.randrange(-128, 128)))
    plant_quadrant(case, picture, ctus[(2, 1)], 0, 64 + 4, 0 + 60)
    plant_quadrant(case, picture, ctus[(1, 1)], 3, 96, 32)
    return case


def case_axi_fast():
    return full_picture("axi_fast", 2, 0)


def case_axi_slow():
    return full_picture("axi_slow", 300, 1)


def case_window_current():
    case = Case("window_current", m.Config(4, 128, 1))
    picture = case.add_picture(1010)
    desc = case.add_ctu(picture, 2, 1, lam=1, mvp=(0, 0))
    plant_quadrant(case, picture, desc, 0, 64 * 2 - 29, 64)
    return case


def case_pic_change():
    case = Case("pic_change", m.Config(4, 128, 1))
    for index, seed in enumerate((1111, 1212)):
        picture = case.add_picture(seed)
        first = case.add_ctu(picture, 1, 1, lam=3, mvp=(0, 0))
        second = case.add_ctu(picture, 2, 1, lam=3, mvp=(0, 0))
        if index == 0:
            plant_quadrant(case, picture, first, 0, 0, 0)
            plant_quadrant(case, picture, second, 1, 64 + 32, 8)
        else:
            plant_quadrant(case, picture, first, 0, 16, 24)
            plant_quadrant(case, picture, second, 1, 64 * 2 + 40, 0)
    return case


def case_tile_rows():
    case = Case("tile_rows", m.Config(6, 336, 1), slots=1)
    picture = case.add_picture(1313)
    desc = case.add_ctu(picture, 2, 5, lam=4, tile=(0, 5, 1, 5), slice_start=(0, 1))

    # exact copy at an odd coarse column in CTU row 4
    plant_quadrant(case, picture, desc, 0, 72, 256)
    return case


def case_coarse_rank():
    case = Case("coarse_rank", m.Config(4, 192, 1))
    picture = case.add_picture(1414)
    desc = case.add_ctu(picture, 2, 2, lam=2, mvp=(0, 0))

    # upper-right current quadrant and decimated row 12 from one column
    pattern_seed = 0x27
    for column in range(20, 24):
        case.rule(picture, m.PLANE_DEC, pattern_seed, column, 16, 1, 4, 38, 0)
    for column in range(8, 28):
        case.rule(picture, m.PLANE_DEC, pattern_seed, column, 12, 1, 4, 38, 0)

    # The column (9, 253, 137, 73) is repeated, so the quadrant has 17 exact coarse positions
    # (py 12, px 4 to 20) and its list keeps the first 16. Px 10 is inserted as the seventh entry
    # in the same cycle as px 9 and holds the only recon copy, so a wrong stored key for it loses
    # the copy.
    case.rule(picture, m.PLANE_RECON, case.pictures[picture].cur_seed, 112, 96, 32, 32,
              64 * desc.ctu_x + 32, 64 * desc.ctu_y)
    return case


def case_coarse_tie():
    case = Case("coarse_tie", m.Config(4, 384, 1))
    picture = case.add_picture(1515)
    desc = case.add_ctu(picture, 2, 5, lam=2, mvp=(0, 0))

    # upper-right current quadrant and decimated row 36 from one column
    pattern_seed = 0x27
    for column in range(20, 24):
        case.rule(picture, m.PLANE_DEC, pattern_seed, column, 40, 1, 4, 38, 0)
    for column in range(9, 29):
        case.rule(picture, m.PLANE_DEC, pattern_seed, column, 36, 1, 4, 38, 0)

    # Seventeen exact coarse positions (py 36, px 5 to 21) for a list of 16. Px 8 comes second
    # in the cycle after px 5 and 6, so it lands in the fourth entry, and it holds the only recon
    # copy. A later position of equal sad that overtook it would push it out of the list.
    case.rule(picture, m.PLANE_RECON, case.pictures[picture].cur_seed, 96, 288, 32, 32,
              64 * desc.ctu_x + 32, 64 * desc.ctu_y)
    return case


def case_pic_hold():
    case = Case("pic_hold", m.Config(2, 704, 1), result_delay=400)

    # Each CTU is alone in its tile and slice, so neither has a reference and both finish at
    # once. The last done message of the first picture then comes long after the partitions
    # are free, and only the tracker holds the next pic_start.
    for seed in (1616, 1717):
        picture = case.add_picture(seed)
        case.add_ctu(picture, 0, 9, lam=3, tile=(0, 0, 9, 9), slice_start=(0, 9))
        case.add_ctu(picture, 1, 10, lam=3, tile=(1, 1, 10, 10), slice_start=(1, 10))
    return case


def case_slot_hold():
    case = Case("slot_hold", m.Config(4, 512, 1), slots=1)
    picture = case.add_picture(1818)
    case.add_ctu(picture, 0, 7, lam=5, mvp=(-64, -64))
    case.add_ctu(picture, 3, 6, lam=5, mvp=(-64, -64))

    # Both CTUs finish their coarse search long before (1, 6) is done. Its message lets
    # (0, 7) on partition 7 take the only slot, and the message of (2, 6) follows soon
    # enough that (3, 6) asks for the slot during the first refills of (0, 7).
    case.held_dones[(1, 6)] = (KIND_ACCEPTED, 1, 6000)
    case.held_dones[(2, 6)] = (KIND_NONE, 0, 60)
    return case


def case_no_picture():
    case = Case("no_picture", m.Config(2, 64, 1), preload_rows=1)
    picture = case.add_picture(1919)

    # Its tile is the whole picture, so (0, 0) would be reachable in an open picture.
    case.add_ctu(picture, 1, 0, lam=4, closed=True)
    case.add_ctu(picture, 0, 0, lam=4)
    return case


def case_lone_tile():
    case = Case("lone_tile", m.Config(2, 64, 1), preload_rows=1)
    picture = case.add_picture(2020)
    case.add_ctu(picture, 1, 0, lam=4, tile=(1, 1, 0, 0), slice_start=(1, 0), closed=True)
    case.add_ctu(picture, 0, 0, lam=4)
    return case


def case_pic_close():
    case = Case("pic_close", m.Config(2, 128, 1), preload_rows=2)
    picture = case.add_picture(2121)
    case.add_ctu(picture, 0, 0, lam=4)

    # offered once the message that closes the picture is in, and taken three cycles later
    case.add_ctu(picture, 1, 1, lam=4, closed=True, gated=True)
    return case


def case_sweep_stop():
    case = Case("sweep_stop", m.Config(2, 512, 1), preload_rows=8)
    picture = case.add_picture(2222)
    case.add_ctu(picture, 0, 0, lam=4)
    return case


def case_sweep_restart():
    case = Case("sweep_restart", m.Config(1, 64, 1), preload_rows=1)
    picture = case.add_picture(2323)
    case.add_ctu(picture, 0, 0, lam=4)
    return case


def case_slot_turns():
    case = Case("slot_turns", m.Config(1, 896, 1), slots=1, preload_rows=14)
    picture = case.add_picture(2424)

    # Partitions 1, 3, 5 and 1 again, each CTU in a tile of two rows that reaches only the CTU above it
    for y in (1, 3, 5, 9):
        case.add_ctu(picture, 0, y, lam=6, tile=(0, 0, y - 1, y), slice_start=(0, y - 1))

    # The first three CTUs have finished their coarse search before row 0 is done, and rows 2
    # and 4 follow 40 cycles later, so partitions 3 and 5 wait side by side through each grant.
    # A check that hands the slot to whichever ready partition it has reached, not to the next
    # one after the last grant, gives another order only in some phases of its scan. With these
    # sizes and the default latency of 20 it does so at the third grant.
    case.held_dones[(0, 0)] = (KIND_NONE, 0, 3000)
    case.held_dones[(0, 2)] = (KIND_NONE, 0, 40)
    return case


CASES = [case_workload, case_first_ctu, case_tile_slice, case_pic_edge, case_last_row, case_short_row,
         case_glyph, case_self_pattern, case_late_done, case_axi_fast, case_axi_slow,
         case_window_current, case_pic_change, case_tile_rows, case_coarse_rank, case_coarse_tie,
         case_pic_hold, case_slot_hold, case_no_picture, case_lone_tile, case_pic_close,
         case_sweep_stop, case_sweep_restart, case_slot_turns]


# CTU-DONE MESSAGES

def slot_needs(cfg, desc):
    """Done prefix of every CTU row that the slot grant waits for."""
    needs = {}
    x = desc.ctu_x
    y = desc.ctu_y
    for ry in range(max(desc.tile_y0, desc.slice_y), y):
        needs[ry] = min(x + y - ry, desc.tile_x1, cfg.width_ctus - 1) + 1
    if x - cfg.lag_eff >= 0:
        needs[y] = x - cfg.lag_eff + 1
    return needs


def segments(case):
    """Runs of CTU lines of one picture, or of lines sent while no picture is open."""
    runs = []
    for n, (picture, desc) in enumerate(case.ctus):
        closed = n in case.closed
        if desc.pic_start or not runs or runs[-1][0] != closed:
            runs.append((closed, []))
        runs[-1][1].append(n)
    return runs


def picture_group(case, members, first):
    need = [case.cfg.width_ctus if row < case.preload_rows else 0 for row in range(case.rows)]
    dispatched = {}
    for n, desc in members:
        for ry, count in slot_needs(case.cfg, desc).items():
            need[ry] = max(need[ry], count)
        dispatched[(desc.ctu_x, desc.ctu_y)] = n
        need[desc.ctu_y] = max(need[desc.ctu_y], desc.ctu_x + 1)

    def fillers(row, start):
        column = start
        while column < need[row] and (column, row) not in dispatched:
            yield column
            column += 1

    group = []
    for row in range(case.rows):
        for column in fillers(row, 0):
            group.append([KIND_NONE, 0, case.preload_delay, column, row])
    for n, desc in members:
        group.append([KIND_RESULTS, n, case.result_delay, desc.ctu_x, desc.ctu_y])
        for column in fillers(desc.ctu_y, desc.ctu_x + 1):
            group.append([KIND_NONE, 0, case.preload_delay, column, desc.ctu_y])
    if not first and group[0][0] == KIND_NONE:
        group[0][0] = KIND_ACCEPTED
        group[0][1] = members[0][0]
    for entry in group:
        if entry[0] == KIND_NONE and (entry[3], entry[4]) in case.held_dones:
            entry[0:3] = case.held_dones[(entry[3], entry[4])]
    return group


# Lines sent with no picture open get the leading columns of their rows once their results are
# in, so that the next pic_start descriptor can be taken. The case before must have closed its
# picture, which leaves the tracker empty.
def closed_group(case, members):
    done = [0] * case.rows
    group = []
    for n, desc in members:
        for column in range(done[desc.ctu_y], desc.ctu_x + 1):
            kind = KIND_RESULTS if column == done[desc.ctu_y] else KIND_NONE
            group.append([kind, n if kind == KIND_RESULTS else 0, case.result_delay, column, desc.ctu_y])
        done[desc.ctu_y] = max(done[desc.ctu_y], desc.ctu_x + 1)
    return group


def build_done(case):
    entries = []
    gates = {}
    for index, (closed, lines) in enumerate(segments(case)):
        members = [(n, case.ctus[n][1]) for n in lines]
        for n in lines:
            if n in case.gated:
                gates[n] = len(entries)
        entries.extend(closed_group(case, members) if closed else picture_group(case, members, index == 0))
    return entries, gates


def counts_words(case, words_per_ctu, gates):
    counts = []
    for n, (picture, desc) in enumerate(case.ctus):
        word = words_per_ctu[n]
        if desc.pic_start and picture > 0:
            word |= DRAIN
        if n in case.closed:
            word |= CLOSED
        word |= gates.get(n, 0) << GATE_SHIFT
        counts.append(word)
    return counts


def check_schedule(case, entries, counts):
    """Play the port, partitions, tracker and done list at event level and fail on a deadlock or an order error."""
    accepted = set()
    complete = set()
    done_cols = [0] * case.rows
    sent = []  # descriptors accepted since the tracker was last cleared
    picture_open = False
    next_ctu = 0
    next_done = 0
    progress = True
    while progress:
        progress = False
        if next_ctu < len(case.ctus):
            picture, desc = case.ctus[next_ctu]
            busy = any(case.ctus[n][1].ctu_y % 8 == desc.ctu_y % 8 for n in accepted - complete)
            drained = not (counts[next_ctu] & DRAIN) or all(n in complete for n in range(next_ctu))
            gated = next_done < (counts[next_ctu] >> GATE_SHIFT) & 0xFFF
            held = desc.pic_start and any(done_cols[d.ctu_y] <= d.ctu_x for d in sent)
            if not busy and drained and not gated and not held:
                if desc.pic_start:
                    done_cols = [0] * case.rows
                    sent = []
                    picture_open = True
                if (next_ctu in case.closed) == picture_open:
                    raise RuntimeError(f"{case.name}: CTU line {next_ctu} is sent with the picture "
                                       f"{'open' if picture_open else 'closed'}")
                sent.append(desc)
                accepted.add(next_ctu)
                next_ctu += 1
                progress = True
        for n in sorted(accepted - complete):
            needs = {} if n in case.closed else slot_needs(case.cfg, case.ctus[n][1])
            if all(done_cols[row] >= count for row, count in needs.items()):
                complete.add(n)
                progress = True
        if next_done < len(entries):
            kind, ref, _, x, y = entries[next_done]
            ready = kind == KIND_NONE or (kind == KIND_ACCEPTED and ref in accepted) or (kind == KIND_RESULTS and ref in complete)
            if ready:
                if done_cols[y] != x:
                    raise RuntimeError(f"{case.name}: done ({x},{y}) out of order")
                done_cols[y] += 1
                next_done += 1
                progress = True
                if picture_open and sum(done_cols) == case.cfg.width_ctus * case.rows:
                    done_cols = [0] * case.rows
                    sent = []
                    picture_open = False
    if len(complete) != len(case.ctus) or next_done != len(entries):
        raise RuntimeError(f"{case.name}: schedule stalls at ctu {next_ctu}, done entry {next_done}")


# FILES

def write_hex(path, words, digits):
    with open(path, "w") as out:
        for word in words or [0]:
            out.write(f"{word:0{digits}x}\n")


def params_words(case, entries, words, rule_count):
    values = [case.cfg.width_ctus, case.cfg.height_rows, case.cfg.lag, case.slots, case.addr_hi,
              case.axi_latency, case.axi_gap, len(case.pictures), len(case.ctus), len(entries),
              len(words), rule_count]
    for index in range(2):
        if index < len(case.pictures):
            pic = case.pictures[index]
            values += [pic.recon_seed, pic.dec_seed, pic.cur_seed, pic.recon_base, pic.dec_base]
        else:
            values += [0] * 5
    return values


def model_case(case):
    contents = [m.PictureContent(case.cfg, pic, index) for index, pic in enumerate(case.pictures)]
    results = []
    for n, (picture, desc) in enumerate(case.ctus):
        results.append(m.search_ctu(desc, case.cfg, contents[picture], picture_open=n not in case.closed))
    return results


def figures(case, results):
    ctus = len(results)
    words = sum(len(r[0]) for r in results)
    valid = 0
    listed = 0
    zero_sad = 0
    quadrants = 0
    for (words_ctu, lists, best), (_, desc) in zip(results, case.ctus):
        quadrants += sum(1 for lst in lists if lst)
        for ranked in best.values():
            if ranked:
                listed += 1
                cost, vy, vx = ranked[0]
                rate = desc.lam * int(m.vector_bits(vx - desc.mvp_x) + m.vector_bits(vy - desc.mvp_y))
                if cost == rate:
                    zero_sad += 1
        valid += sum(1 for w in words_ctu if (w >> 42) & 1)
    return dict(ctus=ctus, words=words, valid_words=valid, listed_cus=listed, zero_sad_cus=zero_sad,
                coarse_lists=quadrants)


def check_order(case):
    for picture in range(len(case.pictures)):
        keys = [key(case.cfg, d.ctu_x, d.ctu_y) for n, (p, d) in enumerate(case.ctus)
                if p == picture and n not in case.closed]
        if keys != sorted(keys):
            raise RuntimeError(f"{case.name}: CTUs of picture {picture} not in key order")


def ranked_vectors(results, n, index):
    return [(vx, vy) for _, vy, vx in results[n][2].get(index, [])]


def reported_vectors(results, n):
    return {(vx, vy) for ranked in results[n][2].values() for _, vy, vx in ranked}


def directed_checks(case, results):
    """Outcomes that the directed cases were built for."""
    failures = []
    if case.name in ("glyph", "late_done"):
        if ranked_vectors(results, 0, 29)[:2] != [(-24, -40), (24, -40)]:
            failures.append("equal-cost glyph pair not ranked by vx")
        if ranked_vectors(results, 0, 75)[:1] != [(-97, -45)]:
            failures.append("glyph of the lower right quadrant not found")
        if ranked_vectors(results, 1, 26)[:2] != [(-75, -62), (-131, -45)]:
            failures.append("glyph of the second CTU not found")
        if {(64 * 4 + 8 - 136, 0), (64 * 4 + 4 - 136, 20 - 80)} & reported_vectors(results, 0):
            failures.append("unreachable glyph reported")
    if case.name == "window_current":
        hits = [index for index, ranked in results[0][2].items() if ranked and ranked[0][1:] == (0, -29)]
        if sorted(hits) != [4, 6, 20, 21, 22, 23, 24, 26, 28, 29, 30, 31, 32, 34]:
            failures.append(f"window hits {sorted(hits)}")
        if (-29, 0) in ranked_vectors(results, 0, 0):
            failures.append("32x32 CU reaches into the current CTU")
    if case.name == "self_pattern":
        desc = case.ctus[0][1]
        for index, size, cx, cy in m.cu_order():
            for vx, vy in ranked_vectors(results, 0, index):
                c0 = 64 * desc.ctu_x + cx + vx
                r0 = 64 * desc.ctu_y + cy + vy
                if c0 + size > 64 * desc.ctu_x and c0 < 64 * desc.ctu_x + 64 and r0 + size > 64 * desc.ctu_y:
                    failures.append(f"CU {index} points into the current CTU")
    if case.name == "tile_rows":
        hits = [index for index, ranked in results[0][2].items() if ranked and ranked[0][1:] == (-64, -56)]
        if sorted(hits) != [4, 5] + list(range(20, 28)):
            failures.append(f"tile row copy hits {sorted(hits)}")
    if case.name == "coarse_tie":
        upper_right = results[0][1][1]
        if [(py, px) for _, py, px in upper_right] != [(36, px) for px in range(5, 21)]:
            failures.append(f"upper-right list {upper_right}")
        hits = [index for index, ranked in results[0][2].items() if ranked and ranked[0][1:] == (-32, -64)]
        if sorted(hits) != [1] + list(range(8, 12)) + list(range(36, 52)):
            failures.append(f"copy hits {sorted(hits)}")
    if case.name == "pic_hold":
        entries, _ = build_done(case)
        opening = next(n for n, entry in enumerate(entries) if entry[0] == KIND_ACCEPTED)
        kind, ref, delay, x, y = entries[opening - 1]
        if (kind, ref, x, y) != (KIND_RESULTS, 1, 1, 10) or delay == 0:
            failures.append(f"first picture ends on done entry {entries[opening - 1]}")
    if failures:
        raise RuntimeError(f"{case.name}: " + ", ".join(failures))


def generate(case, root):
    check_order(case)
    results = model_case(case)
    directed_checks(case, results)
    entries, gates = build_done(case)
    words = [w for r in results for w in r[0]]
    counts = counts_words(case, [len(r[0]) for r in results], gates)
    check_schedule(case, entries, counts)
    rules = [r for pic in case.pictures for r in pic.rules]

    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "params.hex"), params_words(case, entries, words, len(rules)), 8)
    write_hex(os.path.join(folder, "rules.hex"), [r.pack() for r in rules], 32)
    write_hex(os.path.join(folder, "ctu.hex"), [d.pack() for _, d in case.ctus], 32)
    write_hex(os.path.join(folder, "done.hex"),
              [k << 60 | ref << 48 | delay << 16 | y << 8 | x for k, ref, delay, x, y in entries], 16)
    write_hex(os.path.join(folder, "counts.hex"), counts, 8)
    write_hex(os.path.join(folder, "expect.hex"), words, 16)
    return results, entries, words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASE_ROOT)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    builders = [b for b in CASES if not args.cases or b.__name__[5:] in args.cases]
    outcome = {}
    for builder in builders:
        case = builder()
        results, entries, words = generate(case, args.out)
        outcome[case.name] = (case, results, words)
        numbers = figures(case, results)
        numbers["dones"] = len(entries)
        numbers["rules"] = sum(len(p.rules) for p in case.pictures)
        print(case.name, " ".join(f"{k}={v}" for k, v in numbers.items()), flush=True)

    if not args.cases:
        with open(os.path.join(args.out, "list.txt"), "w") as out:
            for builder in CASES:
                out.write(builder.__name__[5:] + "\n")
    return outcome


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
