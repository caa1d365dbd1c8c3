from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

PLANE_RECON = 0
PLANE_DEC = 1
PLANE_CUR = 2

COARSE_LIST = 16
CU_LIST = 4
COST_MAX = 65535


# PICTURE CONTENT

def hash32(a):
    a = np.asarray(a, dtype=np.uint64) & 0xFFFFFFFF
    a ^= a >> 16
    a = (a * 0x7FEB352D) & 0xFFFFFFFF
    a ^= a >> 15
    a = (a * 0x846CA68B) & 0xFFFFFFFF
    a ^= a >> 16
    return a


def pixel(x, y, seed):
    x = np.asarray(x, dtype=np.uint64)
    y = np.asarray(y, dtype=np.uint64)
    return (hash32(x + 4096 * y + ((seed & 0xFF) << 24)) & 0xFF).astype(np.uint8)


@dataclass
class Rule:
    picture: int
    plane: int
    seed: int
    x0: int
    y0: int
    w: int
    h: int
    sx: int
    sy: int

    def pack(self):
        return (self.picture << 124 | self.plane << 120 | self.seed << 112
                | self.x0 << 96 | self.y0 << 80 | self.w << 64 | self.h << 48
                | self.sx << 32 | self.sy << 16)


@dataclass
class Picture:
    recon_seed: int
    dec_seed: int
    cur_seed: int
    recon_base: int
    dec_base: int
    rules: list = field(default_factory=list)


@dataclass
class Config:
    width_ctus: int
    height_rows: int
    lag: int = 1

    @property
    def width(self):
        return 64 * self.width_ctus

    @property
    def ctu_rows(self):
        return (self.height_rows + 63) // 64

    @property
    def lag_eff(self):
        lag = self.lag & 0x3F
        return max(lag, 1)


def build_plane(columns, rows, seed, rules):
    ys, xs = np.mgrid[0:rows, 0:columns]
    plane = pixel(xs, ys, seed)
    for rule in rules:
        x1 = min(rule.x0 + rule.w, columns)
        y1 = min(rule.y0 + rule.h, rows)
        if x1 <= rule.x0 or y1 <= rule.y0:
            continue
        ry, rx = np.mgrid[rule.y0:y1, rule.x0:x1]
        plane[rule.y0:y1, rule.x0:x1] = pixel(rule.sx + rx - rule.x0, rule.sy + ry - rule.y0, rule.seed)
    return plane


class PictureContent:
    # rows padded to whole CTUs
    def __init__(self, cfg, picture, index):
        rows = 64 * cfg.ctu_rows
        columns = cfg.width

        def rules_of(plane):
            return [r for r in picture.rules if r.picture == index and r.plane == plane]

        self.recon = build_plane(columns, rows, picture.recon_seed, rules_of(PLANE_RECON))
        self.dec = build_plane(columns // 8, rows // 8, picture.dec_seed, rules_of(PLANE_DEC))
        self.cur = build_plane(columns, rows, picture.cur_seed, rules_of(PLANE_CUR))


# CTU DESCRIPTOR

@dataclass
class Descriptor:
    ctu_x: int
    ctu_y: int
    pic_start: int = 0
    tile_x0: int = 0
    tile_x1: int = 0
    tile_y0: int = 0
    tile_y1: int = 0
    slice_x: int = 0
    slice_y: int = 0
    lam: int = 0
    mvp_x: int = 0
    mvp_y: int = 0
    recon_base: int = 0
    dec_base: int = 0

    def pack(self):
        word = self.ctu_x & 0x3F
        word |= (self.ctu_y & 0x3F) << 6
        word |= (self.pic_start & 1) << 12
        word |= (self.tile_x0 & 0x3F) << 13
        word |= (self.tile_x1 & 0x3F) << 19
        word |= (self.tile_y0 & 0x3F) << 25
        word |= (self.tile_y1 & 0x3F) << 31
        word |= (self.slice_x & 0x3F) << 37
        word |= (self.slice_y & 0x3F) << 43
        word |= (self.lam & 0xFF) << 49
        word |= (self.mvp_x & 0x1FFF) << 57
        word |= (self.mvp_y & 0x1FFF) << 70
        word |= ((self.recon_base >> 12) & 0xFFFFF) << 83
        word |= ((self.dec_base >> 12) & 0xFFFFF) << 103
        return word


# REACH

def reach_intervals(desc, cfg):
    """Reachable CTU columns [lo, hi] of every CTU row (hi < lo when empty)."""
    rows = cfg.ctu_rows
    lo = np.zeros(rows, dtype=np.int64)
    hi = np.full(rows, -1, dtype=np.int64)
    x = desc.ctu_x
    y = desc.ctu_y
    for ry in range(rows):
        if ry < desc.tile_y0 or ry > desc.tile_y1 or ry < desc.slice_y or ry > y:
            continue
        low = max(0, desc.tile_x0)
        if ry == desc.slice_y:
            low = max(low, desc.slice_x)
        high = min(cfg.width_ctus - 1, desc.tile_x1, x + y - ry)
        if ry == y:
            high = min(high, x - cfg.lag_eff)
        lo[ry] = low
        hi[ry] = high
    return lo, hi


def block_legal(lo, hi, cfg, c0, r0, c1, r1):
    c0 = np.asarray(c0)
    r0 = np.asarray(r0)
    c1 = np.asarray(c1)
    r1 = np.asarray(r1)
    inside = (c0 >= 0) & (r0 >= 0) & (c1 <= cfg.width - 1) & (r1 <= cfg.height_rows - 1)
    last = cfg.ctu_rows - 1
    top = np.clip(r0 >> 6, 0, last)
    bottom = np.clip(r1 >> 6, 0, last)
    left = c0 >> 6
    right = c1 >> 6
    legal = inside & (lo[top] <= left) & (right <= hi[top]) & (lo[bottom] <= left) & (right <= hi[bottom])
    return legal


# COARSE SEARCH

def decimated_rows(desc, cfg):
    return min(8, cfg.height_rows // 8 - 8 * desc.ctu_y)


def quadrant_rows(q, n):
    if q >> 1 == 0:
        return list(range(0, min(4, n)))
    return list(range(4, n))


def coarse_lists(desc, cfg, content, lo, hi):
    n = decimated_rows(desc, cfg)
    plane = content.dec.astype(np.int32)
    x = desc.ctu_x
    y = desc.ctu_y
    current = plane[8 * y:8 * y + 8, 8 * x:8 * x + 8]
    positions_x = cfg.width // 8 - 7
    positions_y = cfg.height_rows // 8 - n + 1
    py, px = np.mgrid[0:positions_y, 0:positions_x]
    lists = []
    for q in range(4):
        qx = q & 1
        qy = q >> 1
        rows = quadrant_rows(q, n)
        if not rows:
            lists.append([])
            continue

        sad = np.zeros((positions_y, positions_x), dtype=np.int32)
        for r in rows:
            for c in range(4 * qx, 4 * qx + 4):
                sad += np.abs(plane[r:r + positions_y, c:c + positions_x] - current[r, c])

        c0 = 8 * (px + 4 * qx)
        r0 = 8 * (py + 4 * qy)
        r1 = 8 * (py + rows[-1]) + 7
        legal = block_legal(lo, hi, cfg, c0, r0, c0 + 31, r1)

        keep_sad = sad[legal]
        keep_py = py[legal]
        keep_px = px[legal]
        order = np.lexsort((keep_px, keep_py, keep_sad))[:COARSE_LIST]
        lists.append([(int(keep_sad[i]), int(keep_py[i]), int(keep_px[i])) for i in order])
    return lists


# REFINEMENT

BITLEN = np.array([int(m).bit_length() for m in range(1 << 14)], dtype=np.int64)


def vector_bits(d):
    return 1 + 2 * BITLEN[np.abs(d)]


def cu_index(size, q, b=0, s=0):
    if size == 32:
        return q
    if size == 16:
        return 4 + 4 * q + b
    return 20 + 16 * q + 4 * b + s


def cu_order():
    """(index, size, column, row) of every CU in result order, relative to the CTU."""
    order = []
    for q in range(4):
        qx = 32 * (q & 1)
        qy = 32 * (q >> 1)
        for b in range(4):
            bx = qx + 16 * (b & 1)
            by = qy + 16 * (b >> 1)
            for s in range(4):
                order.append((cu_index(8, q, b, s), 8, bx + 8 * (s & 1), by + 8 * (s >> 1)))
            order.append((cu_index(16, q, b), 16, bx, by))
        order.append((cu_index(32, q), 32, qx, qy))
    return order


PAD = 64


def refine(desc, cfg, content, lists, lo, hi):
    """Offered (cost, vy, vx) of every inside CU, best CU_LIST kept, keyed by CU index."""
    x = desc.ctu_x
    y = desc.ctu_y
    recon = np.pad(content.recon.astype(np.int32), PAD)
    cur = content.cur.astype(np.int32)
    offsets = np.arange(-4, 4)
    best = {}
    for q in range(4):
        candidates = lists[q]
        if not candidates:
            continue
        qx = 32 * (q & 1)
        qy = 32 * (q >> 1)
        ox = 64 * x + qx
        oy = 64 * y + qy
        block = cur[oy:oy + 32, ox:ox + 32]

        vx_base = np.array([8 * px - 64 * x for _, _, px in candidates])
        vy_base = np.array([8 * py - 64 * y for _, py, _ in candidates])
        sad8 = np.empty((len(candidates), 8, 8, 4, 4), dtype=np.int64)
        for k in range(len(candidates)):
            wx = ox + vx_base[k] - 4 + PAD
            wy = oy + vy_base[k] - 4 + PAD
            window = recon[wy:wy + 39, wx:wx + 39]
            shifted = sliding_window_view(window, (32, 32))
            diff = np.abs(shifted - block)
            sad8[k] = diff.reshape(8, 8, 4, 8, 4, 8).sum(axis=(3, 5))

        vy = vy_base[:, None, None] + offsets[None, :, None]
        vx = vx_base[:, None, None] + offsets[None, None, :]
        vy = np.broadcast_to(vy, sad8.shape[:3])
        vx = np.broadcast_to(vx, sad8.shape[:3])
        rate = desc.lam * (vector_bits(vx - desc.mvp_x) + vector_bits(vy - desc.mvp_y))

        for index, size, cx, cy in cu_order():
            if not (qx <= cx < qx + 32 and qy <= cy < qy + 32):
                continue
            if 64 * y + cy + size - 1 >= cfg.height_rows:
                continue
            i0 = (cy - qy) // 8
            j0 = (cx - qx) // 8
            span = size // 8
            sad = sad8[:, :, :, i0:i0 + span, j0:j0 + span].sum(axis=(3, 4))
            c0 = 64 * x + cx + vx
            r0 = 64 * y + cy + vy
            legal = block_legal(lo, hi, cfg, c0, r0, c0 + size - 1, r0 + size - 1)
            cost = (sad + rate)[legal]
            keep_vy = vy[legal]
            keep_vx = vx[legal]
            order = np.lexsort((keep_vx, keep_vy, cost))[:CU_LIST]
            best[index] = [(int(cost[i]), int(keep_vy[i]), int(keep_vx[i])) for i in order]
    return best


# RESULTS

def result_word(desc, index, rank, entry):
    word = (desc.ctu_x & 0x3F) << 58 | (desc.ctu_y & 0x3F) << 52 | (index & 0x7F) << 45 | (rank & 3) << 43
    if entry is None:
        return word | COST_MAX
    cost, vy, vx = entry
    word |= 1 << 42
    word |= (vx & 0x1FFF) << 29
    word |= (vy & 0x1FFF) << 16
    word |= min(cost, COST_MAX)
    return word


def result_words(desc, cfg, best):
    words = []
    for index, size, cx, cy in cu_order():
        if 64 * desc.ctu_y + cy + size - 1 >= cfg.height_rows:
            continue
        ranked = best.get(index, [])
        for rank in range(CU_LIST):
            entry = ranked[rank] if rank < len(ranked) else None
            words.append(result_word(desc, index, rank, entry))
    return words


def search_ctu(desc, cfg, content, picture_open=True):
    lo, hi = reach_intervals(desc, cfg)

    # a CTU sent while no picture is open reaches nothing
    if not picture_open:
        hi[:] = -1
    lists = coarse_lists(desc, cfg, content, lo, hi)
    best = refine(desc, cfg, content, lists, lo, hi)
    return result_words(desc, cfg, best), lists, best
