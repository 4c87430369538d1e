#!/usr/bin/env python3
# ============================================================================
# cell_figures.py : cell count, area and flavour mix of a netlist
# ============================================================================

import argparse
import collections
import json
import re
import sys

CELL_PATTERN = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
AREA_PATTERN = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
INSTANCE_PATTERN = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_areas(libs):
    areas = {}
    macros = set()
    for lib in libs:
        is_macro = "fakeram" in lib.rsplit("/", 1)[-1]
        cell = None
        with open(lib, errors="replace") as handle:
            for line in handle:
                match = CELL_PATTERN.match(line)
                if match:
                    cell = match.group(1)
                    if is_macro:
                        macros.add(cell)
                    continue
                match = AREA_PATTERN.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas, macros


def flavour(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    areas, macros = read_areas(args.libs)
    counts = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE_PATTERN.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    unknown = sorted(cell for cell in counts if cell not in areas)
    if unknown:
        sys.exit(f"cell_figures: cells without Liberty area: {' '.join(unknown[:10])}")
    if not counts:
        sys.exit(f"cell_figures: no cells found in {args.netlist}")

    cells = {cell: count for cell, count in counts.items() if cell not in macros}
    flavours = collections.Counter()
    for cell, count in cells.items():
        flavours[flavour(cell)] += count
    total = sum(cells.values())
    figures = {
        "cells": total,
        "registers": sum(count for cell, count in cells.items() if re.match(r"(DFF|SDF|ASYNC_DFF)", cell)),
        "cell_area_um2": round(sum(areas[cell] * count for cell, count in cells.items()), 3),
        "macros": sum(count for cell, count in counts.items() if cell in macros),
        "macro_area_um2": round(sum(areas[cell] * count for cell, count in counts.items() if cell in macros), 3),
        "flavour_pct": {name: round(100.0 * count / total, 2) for name, count in sorted(flavours.items())},
    }
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2)
    slvt = figures["flavour_pct"].get("SLVT", 0.0)
    print(f"cell_figures: {total} cells, {figures['registers']} registers, {figures['cell_area_um2']} um2 of cells, "
          f"{figures['macros']} macros ({figures['macro_area_um2']} um2), SLVT {slvt}%")
    if slvt > args.max_slvt:
        sys.exit(f"cell_figures: SLVT share {slvt}% is over {args.max_slvt}%")


if __name__ == "__main__":
    main()
