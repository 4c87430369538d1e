#!/usr/bin/env python3
# ============================================================================
# routed_figures.py : utilization and flavour mix of a routed DEF
# ============================================================================

import argparse
import collections
import json
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            match = re.match(r"^\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


def flavour(master):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-utilization", type=float, required=True, help="percent of the core")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent of the logic cells")
    parser.add_argument("--max-hold-buffers", type=int, required=True, help="cells that hold repair added")
    parser.add_argument("--hold-prefix", default="hold")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit(f"routed_figures: no rows in {args.def_path}")
    xs = [int(x) for x, *_ in rows] + [int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows]
    ys = [int(y) for _, y, *_ in rows]
    row_height = 0.27 * dbu
    core_area = (max(xs) - min(xs)) * (max(ys) + row_height - min(ys)) / dbu ** 2

    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    instances = re.findall(r"^\s*- (\S+) (\S+)", section, re.M)
    masters = collections.Counter(master for _, master in instances)
    hold = collections.Counter(master for name, master in instances if name.startswith(args.hold_prefix))
    unknown = sorted(master for master in masters if master not in sizes)
    if unknown:
        sys.exit(f"routed_figures: no LEF size for {' '.join(unknown[:10])}")
    macros = {master: count for master, count in masters.items() if master.startswith("fakeram")}
    logic = {master: count for master, count in masters.items()
             if master not in macros and not PHYSICAL.match(master)}
    taps = {master: count for master, count in masters.items() if master.startswith("TAPCELL")}
    if not logic:
        sys.exit(f"routed_figures: no logic cells in {args.def_path}")

    def area(group):
        return sum(sizes[master] * count for master, count in group.items())

    cells = sum(logic.values())
    flavours = collections.Counter()
    for master, count in logic.items():
        flavours[flavour(master)] += count
    figures = {
        "core_area_um2": round(core_area, 3),
        "cells": cells,
        "cell_area_um2": round(area(logic), 3),
        "tap_area_um2": round(area(taps), 3),
        "macro_area_um2": round(area(macros), 3),
        "utilization_pct": round(100 * (area(logic) + area(taps) + area(macros)) / core_area, 2),
        "flavour_pct": {name: round(100.0 * count / cells, 2) for name, count in sorted(flavours.items())},
        "hold_buffers": sum(hold.values()),
        "hold_buffer_area_um2": round(area(hold), 3),
    }
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2)
    slvt = figures["flavour_pct"].get("SLVT", 0.0)
    print(f"routed_figures: {cells} cells, {figures['cell_area_um2']} um2 of cells, utilization "
          f"{figures['utilization_pct']}% of {figures['core_area_um2']} um2, SLVT {slvt}%, "
          f"{figures['hold_buffers']} hold buffers ({figures['hold_buffer_area_um2']} um2)")
    faults = []
    if figures["utilization_pct"] > args.max_utilization:
        faults.append(f"utilization {figures['utilization_pct']}% is over {args.max_utilization}%")
    if slvt > args.max_slvt:
        faults.append(f"SLVT share {slvt}% is over {args.max_slvt}%")
    if figures["hold_buffers"] > args.max_hold_buffers:
        faults.append(f"{figures['hold_buffers']} hold buffers are over {args.max_hold_buffers}")
    if faults:
        sys.exit("routed_figures: " + "; ".join(faults))


if __name__ == "__main__":
    main()
