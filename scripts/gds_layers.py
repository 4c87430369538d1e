#!/usr/bin/env python3
# ============================================================================
# gds_layers.py : GDS layers that differ between two releases
# ============================================================================

import argparse
import sys

import klayout.db as db

# ASAP7 metal and via layers, from the kit's stream map. Every other layer,
# V0 and the cells' own layers among them, lies below the first metal or
# outside the routing, and must not change in a metal-only change.
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
NAMED = {**METALS, **VIAS, 18: "V0", 7: "GATE", 100: "BOUNDARY", 235: "DIEAREA"}


def layer_name(layer, datatype):
    name = NAMED.get(layer, f"layer {layer}")
    return f"{name} ({layer}/{datatype})"


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds_layers: cannot read {path}: {error}")
    return layout


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def instances(cell, layout):
    placed = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        placed.append((layout.cell(instance.cell_index).name, str(array.trans if not array.is_complex()
                       else array.cplx_trans), array.na, array.nb, str(array.a), str(array.b)))
    return sorted(placed)


# Layers drawn in a cell or anywhere below it
def layers_below(layout, cell, keys, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = {key for key, index in keys.items() if not cell.shapes(index).is_empty()}
    for child in cell.each_child_cell():
        found |= layers_below(layout, layout.cell(child), keys, memo)
    memo[cell.cell_index()] = found
    return found


def same_shapes(first, second):
    if first.is_empty() and second.is_empty():
        return True
    if first.size() != second.size():
        return False
    if not (db.Region(first) ^ db.Region(second)).is_empty():
        return False
    texts_first = sorted(str(shape.text) for shape in first.each() if shape.is_text())
    texts_second = sorted(str(shape.text) for shape in second.each() if shape.is_text())
    return texts_first == texts_second


def compare(old_path, new_path):
    old = read(old_path)
    new = read(new_path)
    if old.dbu != new.dbu:
        sys.exit(f"gds_layers: database units differ ({old.dbu} and {new.dbu})")
    old_keys = layers_of(old)
    new_keys = layers_of(new)
    differing = {}
    old_memo = {}
    new_memo = {}

    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    for name in sorted(set(old_cells) ^ set(new_cells)):
        layout, cell, keys, memo = ((old, old_cells[name], old_keys, old_memo) if name in old_cells
                                    else (new, new_cells[name], new_keys, new_memo))
        for key in layers_below(layout, cell, keys, memo):
            differing.setdefault(key, set()).add(f"cell {name} in one file only")

    for name in sorted(set(old_cells) & set(new_cells)):
        old_cell = old_cells[name]
        new_cell = new_cells[name]
        for key in sorted(set(old_keys) | set(new_keys)):
            old_shapes = old_cell.shapes(old_keys[key]) if key in old_keys else db.Shapes()
            new_shapes = new_cell.shapes(new_keys[key]) if key in new_keys else db.Shapes()
            if not same_shapes(old_shapes, new_shapes):
                differing.setdefault(key, set()).add(f"shapes of {name}")
        old_placed = instances(old_cell, old)
        new_placed = instances(new_cell, new)
        if old_placed != new_placed:
            moved = set(old_placed) ^ set(new_placed)
            for child in sorted({entry[0] for entry in moved}):
                for layout, cells, keys, memo in ((old, old_cells, old_keys, old_memo), (new, new_cells, new_keys, new_memo)):
                    if child in cells:
                        for key in layers_below(layout, cells[child], keys, memo):
                            differing.setdefault(key, set()).add(f"placements of {child} in {name}")
    return differing


# A copy with one cell placement moved by one database unit
def plant_moved_cell(source, target, top):
    layout = read(source)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"gds_layers: no top cell {top} in {source}")
    for instance in cell.each_inst():
        if "_ASAP7_" not in layout.cell(instance.cell_index).name:
            continue
        instance.transform(db.Trans(1, 0))
        name = layout.cell(instance.cell_index).name
        break
    layout.write(target)
    print(f"gds_layers: wrote {target} with one {name} moved by one database unit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the change")
    parser.add_argument("--plant-moved-cell", metavar="OUT",
                        help="write a copy of NEW with one cell moved, and compare nothing")
    parser.add_argument("--top", default="sourwood_xse")
    args = parser.parse_args()

    if args.plant_moved_cell:
        plant_moved_cell(args.new, args.plant_moved_cell, args.top)
        return 0

    differing = compare(args.old, args.new)
    base = []
    for key in sorted(differing):
        kind = "metal" if key[0] in METALS else "via" if key[0] in VIAS else "base"
        reasons = sorted(differing[key])
        print(f"gds_layers: {kind:<5} {layer_name(*key):<22} differs: {', '.join(reasons[:3])}"
              f"{' and more' if len(reasons) > 3 else ''}")
        if kind == "base":
            base.append(layer_name(*key))
    if not differing:
        print("gds_layers: no layer differs")
    if base:
        print(f"gds_layers: FAIL, {len(base)} layers below the first metal or outside the routing differ: "
              f"{', '.join(base)}")
        return 1
    print(f"gds_layers: pass, {len(differing)} metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
