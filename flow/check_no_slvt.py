#!/usr/bin/env python3
"""Fails when a netlist, layout or library view holds an ASAP7 SLVT cell."""

import argparse
import gzip
import re
import sys
from pathlib import Path

SLVT = re.compile(r"\b\w+_ASAP7_75t_SL\b")
LEVELS = ("ibc_part", "ibc_top")
LAYOUT_SUFFIXES = (".gds", ".gds.gz")
NETLIST_SUFFIXES = (".v", ".v.gz", ".def", ".def.gz")
TEXT_SUFFIXES = (".v", ".v.gz", ".def", ".def.gz", ".lef", ".lib", ".lib.gz", ".sp", ".spice")


def read_bytes(path):
    data = path.read_bytes()
    return gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data


def gds_names(path):
    """Structure names and referenced structures of a GDSII stream."""
    data, at, names = read_bytes(path), 0, set()
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        kind = data[at + 2]
        if length < 4:
            break
        if kind in (0x06, 0x12):  # STRNAME, SNAME
            names.add(data[at + 4:at + length].rstrip(b"\0").decode("ascii", "replace"))
        at += length
    return names


def cells_in(path):
    name = path.name
    if name.endswith(LAYOUT_SUFFIXES):
        return sorted(cell for cell in gds_names(path) if SLVT.fullmatch(cell))
    text = read_bytes(path).decode("utf-8", "replace")
    return sorted(set(SLVT.findall(text)))


def level_files(build):
    found = []
    for level in LEVELS:
        folder = build / level
        if folder.is_dir():
            found += [path for path in sorted(folder.rglob("*")) if path.is_file() and path.name.endswith(NETLIST_SUFFIXES + LAYOUT_SUFFIXES)]
    return found


def platform_files(folder):
    return [path for path in sorted(folder.rglob("*")) if path.is_file() and path.name.endswith(TEXT_SUFFIXES + LAYOUT_SUFFIXES)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", type=Path, help="netlists or GDS files; default: every one under build/LEVEL")
    parser.add_argument("--build", type=Path, default=Path(__file__).resolve().parent.parent / "build")
    parser.add_argument("--platform", type=Path, help="check a platform copy instead")
    options = parser.parse_args()

    if options.platform:
        files = platform_files(options.platform)
    elif options.files:
        files = options.files
    else:
        files = level_files(options.build)
    if not files:
        print("check_no_slvt: FAIL, nothing to check")
        return 1

    failed = 0
    for path in files:
        if not path.is_file():
            print(f"check_no_slvt: FAIL, {path} does not exist")
            failed += 1
            continue
        cells = cells_in(path)
        if cells:
            failed += 1
            shown = ", ".join(cells[:5]) + (f" and {len(cells) - 5} more" if len(cells) > 5 else "")
            print(f"check_no_slvt: FAIL, {path} holds SLVT cells: {shown}")
    verdict = "FAIL" if failed else "PASS"
    print(f"check_no_slvt: {verdict}, {len(files)} files, {failed} with SLVT cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
