#!/usr/bin/env python3
"""Stream the routed top to GDS, with the kit's cells and the hardened tile as instances."""

import argparse
import os
import sys
import tempfile

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, macro LEFs last")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("CELL", "GDS"),
                        help="a hardened block and its own streamed layout")
    args = parser.parse_args()

    # The technology file's LEF paths count from the DEF's folder, so they are replaced by full
    # paths, or the signal vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.design, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds.py: no cell {args.top} in {args.design}")

    # Abstracts from the LEFs are emptied, then filled from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
    kit_cells = {cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")}

    # Hardened blocks
    # A block's own GDS holds the kit's cells again and via cells whose names the top's DEF may
    # also use. Read as it is, the cells of the same name would take a second copy of their
    # shapes, so the kit's cells are emptied in the block's copy and every other cell under the
    # block is renamed with the block's name in front.
    for name, path in args.macro:
        block = db.Layout()
        block.read(path)
        if block.cell(name) is None:
            sys.exit(f"stream_gds.py: no cell {name} in {path}")
        for cell in list(block.each_cell()):
            if cell.name == name:
                continue
            if cell.name in kit_cells - {name}:
                cell.clear()
            else:
                block.rename_cell(cell.cell_index(), f"{name}_{cell.name}")
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, f"{name}.gds")
            block.write(copy)
            layout.cell(name).clear()
            layout.read(copy)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in streamed.each_cell():
        if cell.is_empty():
            print(f"stream_gds.py: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream_gds.py: cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(1)

    streamed.write(args.output)
    instances = sum(1 for _ in streamed.cell(args.top).each_inst())
    print(f"stream_gds.py: {args.output}, {streamed.cells()} cells, {instances} instances in {args.top}")


if __name__ == "__main__":
    main()
