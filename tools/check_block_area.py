#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S.*?)\s*$")


def error(message):
    print(f"check_block_area: ERROR, {message}")
    sys.exit(2)


def fail(message):
    print(f"check_block_area: FAIL, {message}")
    sys.exit(1)


def cell_table(lines, top):
    """Rows of the top's cell statistics, by name: (count, area or None)."""
    header = f"=== {top} ==="
    starts = [index for index, line in enumerate(lines) if line.strip() == header]
    if not starts:
        return None
    rows = {}
    for line in lines[starts[-1] + 1:]:
        if line.startswith("===") or line.lstrip().startswith("Chip area"):
            break
        match = ROW.match(line)
        if not match:
            continue
        count, area, name = match.groups()
        if area == "-":
            rows[name] = (int(count), None)
            continue
        try:
            rows[name] = (int(count), float(area))
        except ValueError:
            error(f"unreadable area '{area}' in the row of {name}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Partition instances and their area in a synthesis log")
    parser.add_argument("log", type=Path)
    parser.add_argument("--top", required=True, help="module whose cell table is read")
    parser.add_argument("--block", required=True, help="cell of the partition")
    parser.add_argument("--count", type=int, required=True, help="instances the top must hold")
    options = parser.parse_args()

    if not options.log.is_file():
        error(f"{options.log} is missing")
    lines = options.log.read_text(errors="replace").splitlines()
    rows = cell_table(lines, options.top)
    if rows is None:
        error(f"{options.log} has no cell table for {options.top}")
    if "cells" not in rows or rows["cells"][1] is None:
        error(f"the cell table of {options.top} in {options.log} has no cell total")

    cells, total = rows["cells"]
    if options.block not in rows:
        fail(f"{options.log}: {options.top} has {cells} cells, area {total:.3f}, and no {options.block} in its cell table")
    count, area = rows[options.block]
    if count != options.count:
        fail(f"{options.log}: {count} {options.block} in the cell table, {options.count} expected")
    if area is None or area <= 0:
        shown = "none" if area is None else f"{area:.3f}"
        fail(f"{options.log}: {count} {options.block} with area {shown} ({cells} cells, area {total:.3f}), "
             f"so synthesis did not read the partition's timing view")
    print(f"check_block_area: pass, {count} {options.block} with area {area:.3f} "
          f"({cells} cells, area {total:.3f}) in {options.log}")


if __name__ == "__main__":
    main()
