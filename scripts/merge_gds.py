#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths count from the DEF's folder, and a DEF whose LEF is not found
    # loses its vias with only a warning: the paths go in absolute.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_pins = True
    pin_datatype = config.pins_datatype
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_path}")

    # Cells from LEF are emptied and filled from the cell layouts below;
    # vias stay as the LEF drew them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    merged_top = merged.cell(args.top)

    faults = []
    allowed = re.compile(args.empty) if args.empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            faults.append(f"cell {cell.name} has no layout")
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is placed nowhere")

    # Pin shapes come out on the pin datatype only; the deck and the trace
    # read metal on datatype 0, so the pins are copied there.
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != pin_datatype:
            continue
        target = merged.layer(info.layer, 0)
        shapes = merged_top.shapes(index)
        merged_top.shapes(target).insert(shapes)
        copied += shapes.size()
    if not copied:
        faults.append("no pin shapes found to copy")

    for fault in faults[:20]:
        print(f"merge_gds: {fault}")
    if faults:
        sys.exit(f"merge_gds: {len(faults)} faults, nothing written")
    # No time of writing, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge_gds: {args.out} written, {merged.cells()} cells, {copied} pin shapes copied to datatype 0")


if __name__ == "__main__":
    main()
