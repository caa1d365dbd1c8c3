#!/usr/bin/env python3
import argparse
import sys

import gen_cases
import ibc_model


# PLAIN CONTENT

def hash_plain(a):
    a &= 0xFFFFFFFF
    a ^= a >> 16
    a = (a * 0x7FEB352D) & 0xFFFFFFFF
    a ^= a >> 15
    a = (a * 0x846CA68B) & 0xFFFFFFFF
    a ^= a >> 16
    return a


class Plane:
    def __init__(self, seed, rules):
        self.seed = seed
        self.rules = rules
        self.memo = {}

    def __call__(self, x, y):
        value = self.memo.get((x, y))
        if value is None:
            value = hash_plain(x + 4096 * y + (self.seed << 24)) & 0xFF
            for rule in self.rules:
                if rule.x0 <= x < rule.x0 + rule.w and rule.y0 <= y < rule.y0 + rule.h:
                    value = hash_plain(rule.sx + x - rule.x0 + 4096 * (rule.sy + y - rule.y0) + (rule.seed << 24)) & 0xFF
            self.memo[(x, y)] = value
        return value


def planes(picture, index):
    def pick(plane):
        return [r for r in picture.rules if r.picture == index and r.plane == plane]
    return (Plane(picture.recon_seed, pick(0)), Plane(picture.dec_seed, pick(1)), Plane(picture.cur_seed, pick(2)))


# PLAIN RULES

def reachable(desc, width_ctus, ctu_rows, lag, rx, ry):
    lag = max(lag & 0x3F, 1)
    x, y = desc.ctu_x, desc.ctu_y
    if not (0 <= rx < width_ctus and 0 <= ry < ctu_rows):
        return False
    if not (desc.tile_x0 <= rx <= desc.tile_x1 and desc.tile_y0 <= ry <= desc.tile_y1):
        return False
    if (ry, rx) < (desc.slice_y, desc.slice_x):
        return False
    if not (ry < y or (ry == y and rx <= x - lag)):
        return False
    return rx - x <= y - ry


def legal(desc, cfg, c0, r0, w, h, picture_open):
    if not picture_open:
        return False
    width = 64 * cfg.width_ctus
    if c0 < 0 or r0 < 0 or c0 + w > width or r0 + h > cfg.height_rows:
        return False
    rows = (cfg.height_rows + 63) // 64
    for ty in range(r0 // 64, (r0 + h - 1) // 64 + 1):
        for tx in range(c0 // 64, (c0 + w - 1) // 64 + 1):
            if not reachable(desc, cfg.width_ctus, rows, cfg.lag, tx, ty):
                return False
    return True


def bits(d):
    return 1 + 2 * abs(d).bit_length()


# PLAIN SEARCH

def search_plain(desc, cfg, recon, dec, cur, picture_open=True):
    x, y = desc.ctu_x, desc.ctu_y
    width8 = 8 * cfg.width_ctus
    height8 = cfg.height_rows // 8
    n = min(8, height8 - 8 * y)

    lists = []
    for q in range(4):
        qx, qy = q % 2, q // 2
        rows = [r for r in range(4 * qy, 4 * qy + 4) if r < n]
        found = []
        if rows:
            for py in range(0, height8 - n + 1):
                for px in range(0, width8 - 7):
                    top = 8 * (py + 4 * qy)
                    bottom = 8 * (py + rows[-1]) + 7
                    if not legal(desc, cfg, 8 * (px + 4 * qx), top, 32, bottom - top + 1, picture_open):
                        continue
                    sad = 0
                    for r in rows:
                        for c in range(4 * qx, 4 * qx + 4):
                            sad += abs(dec(8 * x + c, 8 * y + r) - dec(px + c, py + r))
                    found.append((sad, py, px))
        found.sort()
        lists.append(found[:16])

    offered = {}
    for q in range(4):
        qx, qy = 32 * (q % 2), 32 * (q // 2)
        for _, py, px in lists[q]:
            base_x = 8 * px - 64 * x
            base_y = 8 * py - 64 * y
            quad = {}
            for b in range(4):
                bx, by = qx + 16 * (b % 2), qy + 16 * (b // 2)
                if 64 * y + by + 15 >= cfg.height_rows:
                    continue
                for dy in range(-4, 4):
                    for dx in range(-4, 4):
                        vx, vy = base_x + dx, base_y + dy
                        block = 0
                        for s in range(4):
                            sx, sy = bx + 8 * (s % 2), by + 8 * (s // 2)
                            sad = 0
                            for i in range(8):
                                for j in range(8):
                                    cx, cy = 64 * x + sx + j, 64 * y + sy + i
                                    sad += abs(cur(cx, cy) - recon(cx + vx, cy + vy))
                            block += sad
                            offer(offered, desc, cfg, 20 + 16 * q + 4 * b + s, 8, sx, sy, vx, vy, sad, picture_open)
                        offer(offered, desc, cfg, 4 + 4 * q + b, 16, bx, by, vx, vy, block, picture_open)
                        quad[(vx, vy)] = quad.get((vx, vy), 0) + block
            if 64 * y + qy + 31 < cfg.height_rows:
                for (vx, vy), sad in quad.items():
                    offer(offered, desc, cfg, q, 32, qx, qy, vx, vy, sad, picture_open)

    words = []
    for q in range(4):
        qx, qy = 32 * (q % 2), 32 * (q // 2)
        cus = []
        for b in range(4):
            bx, by = qx + 16 * (b % 2), qy + 16 * (b // 2)
            for s in range(4):
                cus.append((20 + 16 * q + 4 * b + s, by + 8 * (s // 2) + 8))
            cus.append((4 + 4 * q + b, by + 16))
        cus.append((q, qy + 32))
        for index, bottom in cus:
            if 64 * y + bottom > cfg.height_rows:
                continue
            ranked = sorted(offered.get(index, []))[:4]
            for rank in range(4):
                word = x << 58 | y << 52 | index << 45 | rank << 43
                if rank < len(ranked):
                    cost, vy, vx = ranked[rank]
                    word |= 1 << 42 | (vx & 0x1FFF) << 29 | (vy & 0x1FFF) << 16 | min(cost, 65535)
                else:
                    word |= 65535
                words.append(word)
    return words


def offer(offered, desc, cfg, index, size, cx, cy, vx, vy, sad, picture_open):
    if 64 * desc.ctu_y + cy + size > cfg.height_rows:
        return
    if not legal(desc, cfg, 64 * desc.ctu_x + cx + vx, 64 * desc.ctu_y + cy + vy, size, size, picture_open):
        return
    cost = sad + desc.lam * (bits(vx - desc.mvp_x) + bits(vy - desc.mvp_y))
    offered.setdefault(index, []).append((cost, vy, vx))


# CASE FILES

def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip()]


def signed13(value):
    return value - (1 << 13) if value & (1 << 12) else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def load_case(folder):
    params = read_hex(f"{folder}/params.hex")
    cfg = ibc_model.Config(params[0], params[1], params[2])
    pictures = []
    for index in range(params[7]):
        seeds = params[12 + 5 * index:15 + 5 * index]
        pictures.append(ibc_model.Picture(seeds[0], seeds[1], seeds[2], 0, 0))
    if params[11]:
        for word in read_hex(f"{folder}/rules.hex"):
            rule = ibc_model.Rule(field(word, 124, 4), field(word, 120, 4), field(word, 112, 8),
                                  field(word, 96, 16), field(word, 80, 16), field(word, 64, 16),
                                  field(word, 48, 16), field(word, 32, 16), field(word, 16, 16))
            pictures[rule.picture].rules.append(rule)

    ctus = []
    picture = -1
    for word in read_hex(f"{folder}/ctu.hex"):
        desc = ibc_model.Descriptor(field(word, 0, 6), field(word, 6, 6), field(word, 12, 1),
                                    field(word, 13, 6), field(word, 19, 6), field(word, 25, 6),
                                    field(word, 31, 6), field(word, 37, 6), field(word, 43, 6),
                                    field(word, 49, 8), signed13(field(word, 57, 13)),
                                    signed13(field(word, 70, 13)))
        picture += desc.pic_start
        ctus.append((max(picture, 0), desc))

    # bit 30 marks a CTU sent while no picture is open
    marks = read_hex(f"{folder}/counts.hex")
    counts = [c & 0xFFFF for c in marks]
    closed = [bool(c >> 30 & 1) for c in marks]
    words = read_hex(f"{folder}/expect.hex")
    expected = []
    for count in counts:
        expected.append(words[:count])
        words = words[count:]
    assert len(ctus) == params[8] and sum(counts) == params[10]
    return cfg, pictures, ctus, expected, closed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=gen_cases.CASE_ROOT)
    parser.add_argument("--only", type=int, nargs="*", help="line numbers of ctu.hex to check")
    parser.add_argument("cases", nargs="*", default=["first_ctu", "glyph", "window_current", "last_row"])
    args = parser.parse_args()

    failures = 0
    for name in args.cases:
        cfg, pictures, ctus, expected, closed = load_case(f"{args.root}/{name}")
        content_planes = [planes(p, i) for i, p in enumerate(pictures)]
        chosen = args.only if args.only else range(len(ctus))
        for picture, desc, words, shut in [(*ctus[n], expected[n], closed[n]) for n in chosen]:
            recon, dec, cur = content_planes[picture]
            plain = search_plain(desc, cfg, recon, dec, cur, picture_open=not shut)
            same = plain == words
            failures += not same
            valid = sum(1 for w in plain if (w >> 42) & 1)
            print(f"{name} ctu ({desc.ctu_x},{desc.ctu_y}) picture {picture}: words {len(plain)} valid {valid} "
                  f"{'match' if same else 'MISMATCH'}", flush=True)
    print("FAIL" if failures else "PASS", failures)
    return failures


if __name__ == "__main__":
    sys.exit(1 if main() else 0)
