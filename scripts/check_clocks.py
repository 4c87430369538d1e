#!/usr/bin/env python3
# ============================================================================
# check_clocks.py : routed clock trees against the clock plan
# ============================================================================

import argparse
import math
import sys


def read_sinks(path):
    """Returns the sink rows of one corner: pin, clock, kind, leaf, x, y, arrival."""
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0] == "pin":
                continue
            if len(fields) != 7 or fields[2] not in ("reg", "sram"):
                sys.exit(f"check_clocks: {path}:{number}: unread line: {line.rstrip()}")
            try:
                x, y, arrival = (float(value) for value in fields[4:7])
            except ValueError:
                sys.exit(f"check_clocks: {path}:{number}: unread number: {line.rstrip()}")
            rows.append({"pin": fields[0], "clock": fields[1], "kind": fields[2], "leaf": fields[3],
                         "x": x, "y": y, "arrival": arrival})
    if not rows:
        sys.exit(f"check_clocks: {path} holds no sinks")
    return rows


def mean(values):
    return sum(values) / len(values)


def leaf_skew(rows, distance):
    """Largest difference of mean register arrival between leaves whose drivers lie within distance."""
    leaves = {}
    for row in rows:
        if row["kind"] != "reg":
            continue
        leaf = leaves.setdefault(row["leaf"], {"x": row["x"], "y": row["y"], "arrivals": []})
        leaf["arrivals"].append(row["arrival"])
    names = sorted(leaves)
    means = {name: mean(leaves[name]["arrivals"]) for name in names}

    # Bins of one distance square
    bins = {}
    for name in names:
        key = (math.floor(leaves[name]["x"] / distance), math.floor(leaves[name]["y"] / distance))
        bins.setdefault(key, []).append(name)
    worst = (0.0, None, None)
    pairs = 0
    for name in names:
        x, y = leaves[name]["x"], leaves[name]["y"]
        bx, by = math.floor(x / distance), math.floor(y / distance)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in bins.get((bx + dx, by + dy), []):
                    if other <= name:
                        continue
                    if abs(leaves[other]["x"] - x) + abs(leaves[other]["y"] - y) > distance:
                        continue
                    pairs += 1
                    skew = abs(means[name] - means[other])
                    if skew > worst[0]:
                        worst = (skew, name, other)
    return len(leaves), pairs, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", nargs="+", required=True, help="CORNER=TABLE of final_timing's sink tables")
    parser.add_argument("--bar-corner", default="SS")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps, clk")
    parser.add_argument("--max-spread", type=float, required=True, help="ps, every clk sink")
    parser.add_argument("--max-leaf-skew", type=float, required=True, help="ps, neighbouring leaves of clk")
    parser.add_argument("--leaf-distance", type=float, required=True, help="um between neighbouring leaf drivers")
    parser.add_argument("--sram-lead-max", type=float, required=True, help="ps at the bar corner")
    parser.add_argument("--sram-lead-min", type=float, required=True, help="ps at the hold corner")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--max-axil-offset", type=float, required=True, help="ps, axil_clk mean against clk mean")
    args = parser.parse_args()

    tables = {}
    for item in args.sinks:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"check_clocks: --sinks wants CORNER=TABLE, not '{item}'")
        try:
            tables[corner] = read_sinks(path)
        except OSError as error:
            sys.exit(f"check_clocks: cannot read {path}: {error}")
    for corner in (args.bar_corner, args.hold_corner):
        if corner not in tables:
            sys.exit(f"check_clocks: no table for the corner {corner}")

    faults = []
    for corner, rows in tables.items():
        core = [row for row in rows if row["clock"] == "clk"]
        registers = [row["arrival"] for row in core if row["kind"] == "reg"]
        srams = [row for row in core if row["kind"] == "sram"]
        axil = [row["arrival"] for row in rows if row["clock"] == "axil_clk" and row["kind"] == "reg"]
        if not registers or not srams or not axil:
            faults.append(f"{corner}: registers, SRAMs or axil_clk registers missing from the table")
            continue
        arrivals = [row["arrival"] for row in core]
        insertion = max(arrivals)
        spread = insertion - min(arrivals)
        register_mean = mean(registers)
        leads = [register_mean - row["arrival"] for row in srams]
        axil_offset = mean(axil) - register_mean
        leaves, pairs, (skew, first, second) = leaf_skew(core, args.leaf_distance)
        print(f"check_clocks: {corner}: clk insertion {insertion:.1f} ps, spread {spread:.1f} ps over {len(core)} sinks, "
              f"register mean {register_mean:.1f} ps")
        print(f"check_clocks: {corner}: {leaves} leaves, {pairs} neighbouring pairs, largest skew {skew:.1f} ps "
              f"({first} against {second})")
        print(f"check_clocks: {corner}: SRAM lead {min(leads):.1f} to {max(leads):.1f} ps, "
              f"axil_clk mean {axil_offset:+.1f} ps against clk")
        if corner == args.hold_corner:
            for row, lead in zip(srams, leads):
                if lead < args.sram_lead_min:
                    faults.append(f"{corner}: {row['pin']} leads the registers by {lead:.1f} ps, under {args.sram_lead_min:.0f}")
        if corner != args.bar_corner:
            continue
        if insertion > args.max_insertion:
            faults.append(f"{corner}: clk insertion {insertion:.1f} ps over {args.max_insertion:.1f}")
        if spread > args.max_spread:
            faults.append(f"{corner}: clk spread {spread:.1f} ps over {args.max_spread:.1f}")
        if pairs == 0:
            faults.append(f"{corner}: no neighbouring leaves within {args.leaf_distance:.1f} um")
        if skew > args.max_leaf_skew:
            faults.append(f"{corner}: leaves {first} and {second} lie {skew:.1f} ps apart, over {args.max_leaf_skew:.1f}")
        for row, lead in zip(srams, leads):
            if lead > args.sram_lead_max:
                faults.append(f"{corner}: {row['pin']} leads the registers by {lead:.1f} ps, over {args.sram_lead_max:.0f}")
        if abs(axil_offset) > args.max_axil_offset:
            faults.append(f"{corner}: axil_clk mean {axil_offset:+.1f} ps from clk, over {args.max_axil_offset:.1f}")

    for fault in faults:
        print(f"check_clocks: {fault}")
    if faults:
        sys.exit(f"check_clocks: {len(faults)} faults")
    print(f"check_clocks: the trees meet the clock plan's bars at {args.bar_corner} and {args.hold_corner}")


if __name__ == "__main__":
    main()
