#!/usr/bin/env python3
# ============================================================================
# power_groups.py : the sign-off power of each instance, summed by group
# ============================================================================
# Reads the sign-off power check's per-instance table (instances.tsv: internal,
# switching, leakage and total power in watts) and the routed DEF, and sums
# the instances into groups: SRAM macros (their Liberty part, with the fixed
# power that the limits give each macro apart), the clock buffers of the
# trees (buffers that drive a clock net), clock gates, flip-flops, hold
# buffers, spare cells, and the rest. A row that it cannot read, or an
# instance that is missing from the DEF, stops it.

import argparse
import collections
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import defread  # noqa: E402

GROUPS = ("sram_liberty", "sram_fixed", "clock_buffers", "clock_gates", "flip_flops", "hold_buffers",
          "spare_cells", "rest")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-mw", type=float, required=True, help="fixed power of each macro, in mW")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--label", default="")
    parser.add_argument("--activity", help="activity.tcl of the sign-off power check, for the gated share")
    parser.add_argument("--json")
    args = parser.parse_args()

    design = defread.read(args.def_path, with_routes=False)
    # The DEF escapes brackets in names; the table does not.
    placed = {name.replace("\\", "") for name in design.components}
    clock_drivers = set()
    for net in design.nets.values():
        if net["use"] != "CLOCK":
            continue
        for inst, pin in net["conns"]:
            if pin == "Y" and inst in design.components:
                clock_drivers.add(inst.replace("\\", ""))

    sums = {g: collections.Counter() for g in GROUPS}
    flops = []
    counts = collections.Counter()
    macros = 0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power_groups: unexpected header in %s: %s" % (args.instances, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("power_groups: unread line %d of %s" % (number, args.instances))
            inst, cell = fields[0], fields[1]
            values = [float(v) * 1e3 for v in fields[2:]]
            if inst not in placed:
                sys.exit("power_groups: %s is not in %s" % (inst, args.def_path))
            if cell.startswith("fakeram"):
                group = "sram_liberty"
                macros += 1
            elif inst.startswith(args.spare_prefix):
                group = "spare_cells"
            elif cell.startswith("ICG"):
                group = "clock_gates"
            elif inst in clock_drivers:
                group = "clock_buffers"
            elif cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
                group = "flip_flops"
                flops.append((inst, cell))
            elif inst.startswith("hold"):
                group = "hold_buffers"
            else:
                group = "rest"
            for key, value in zip(("internal", "switching", "leakage", "total"), values):
                sums[group][key] += value
            counts[group] += 1
    sums["sram_fixed"]["total"] = macros * args.macro_mw
    counts["sram_fixed"] = macros
    total = sum(s["total"] for s in sums.values())
    print("%-16s %8s %10s %10s %10s %10s" % ("group " + args.label, "cells", "internal", "switching", "leakage",
                                             "total mW"))
    for group in GROUPS:
        s = sums[group]
        print("%-16s %8d %10.3f %10.3f %10.3f %10.3f" % (group, counts[group], s["internal"], s["switching"],
                                                         s["leakage"], s["total"]))
    print("%-16s %8d %10s %10s %10s %10.3f" % ("sum", sum(counts.values()) - counts["sram_fixed"], "", "", "",
                                               total))
    if args.activity:
        # Share of the flip-flops' clock edges that the gates hold back, against
        # the edges of their clock at its full rate.
        rates = {}
        pattern = re.compile(r'^set "::so::activity\((.+)\.(CLK)\)" \{(\S+) (\S+)\}$')
        for line in open(args.activity):
            match = pattern.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(3))
        full = {"clk": max(rates.values())}
        seen = edges = 0.0
        count = 0
        for inst, cell in flops:
            rate = rates.get(inst.replace("\\", ""))
            if rate is None:
                sys.exit("power_groups: no clock activity for %s" % inst)
            top = full["clk"] if not inst.startswith(("u_regs.", "u_rst_axil.")) else full["clk"] / 2
            seen += rate
            edges += top
            count += 1
        print("flip-flop clock edges gated off: %.1f%% over %d flip-flops" % (100 * (1 - seen / edges), count))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"groups": {g: dict(sums[g]) for g in GROUPS}, "counts": dict(counts), "total_mw": total},
                      handle, indent=1)


if __name__ == "__main__":
    main()
