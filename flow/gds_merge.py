#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout and merge the cells' layouts into it.

The DEF is read with the platform's technology file and layer map, and with every LEF
given here by its absolute path (a technology file's own LEF paths count from the DEF's
folder, so a DEF streamed from elsewhere would lose its vias). Every cell that the DEF
places keeps its name and stays an instance; its layout comes from the GDS files given.
A hardened block's GDS is read first, so that the block keeps the cell layouts it was
checked with, and the library GDS then fills every other cell. Cells with no layout fail
the run unless they match --allow-empty (the SRAM abstracts, which have none).
"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

# Reader warnings after which the stream would miss vias, cells or wires
FATAL_WARNINGS = ("Invalid via name", "Macro not found in LEF", "Cannot determine routing layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard-cell libraries")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks placed in the DEF")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = True
    # The option objects are copies: the changed configuration must be set back.
    options.lefdef_config = config

    # The reader prints its warnings on the process's output stream; they are caught there,
    # since a DEF whose vias or cells the LEFs don't define is streamed without them.
    layout = db.Layout()
    with tempfile.TemporaryFile(mode="w+") as caught:
        saved = [os.dup(1), os.dup(2)]
        sys.stdout.flush()
        sys.stderr.flush()
        os.dup2(caught.fileno(), 1)
        os.dup2(caught.fileno(), 2)
        try:
            layout.read(args.def_file, options)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for fd in saved:
                os.close(fd)
        caught.seek(0)
        warnings = caught.read().splitlines()
    fatal = [line for line in warnings if any(text in line for text in FATAL_WARNINGS)]
    kinds = sorted({re.sub(r" \(line=.*", "", line) for line in warnings})
    for kind in kinds:
        print(f"reader: {kind}")
    if fatal:
        sys.exit(f"error: {len(fatal)} reader warnings lose shapes, the first: {fatal[0]}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: the DEF has no cell {args.top}")

    # The DEF reader makes each placed cell from its LEF abstract. Those shapes are cleared,
    # so that only the GDS layout fills them; the vias that the DEF reader makes stay.
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            placed.add(cell.name)

    add = db.LoadLayoutOptions()
    add.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.blocks:
        layout.read(path, add)
    # A cell that a block already brought is overwritten by the library's identical one,
    # never drawn twice.
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.cells:
        layout.read(path, overwrite)

    # Only the top cell's tree is written; unused library cells are left out.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty_allowed = 0
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                empty_allowed += 1
            else:
                print(f"error: cell {cell.name} has no layout in the GDS files given")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed under {args.top}")
            errors += 1
    missing = sorted(name for name in placed if result.cell(name) is None and not name.startswith("VIA_"))
    for name in missing:
        print(f"error: cell {name} of the DEF is missing from the merged layout")
        errors += 1
    if errors:
        sys.exit(f"error: {errors} faults, no GDS written")

    result.write(args.out)
    instances = sum(1 for _ in result.cell(args.top).each_inst())
    print(f"wrote {args.out}: top {args.top}, {result.cells()} cells, {instances} instances in the top, "
          f"{empty_allowed} cells without layout allowed ({args.allow_empty})")


if __name__ == "__main__":
    main()
