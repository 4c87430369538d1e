#!/usr/bin/env python3
# ============================================================================
# clock_survey.py : the clock buffers of a routed DEF, tree by tree
# ============================================================================
# Splits the clock buffers by the tree that they belong to: the clk and
# axil_clk trees from their ports, and each gated tree below a clock gate.
# Gives for each kind of tree, and for the gated trees of each module, the
# buffers by master, the clock wire and the sinks, and lists the gated trees
# with buffers inside a box. The figures are read from the DEF alone.

import argparse
import collections
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import defread  # noqa: E402

SINK_PINS = {"CLK", "clk"}


def module_of(name, depth):
    if name.startswith("clockgate$"):
        return "(gates from synthesis)"
    parts = name.replace("\\", "").split(".")
    return ".".join(re.sub(r"\[\d+\]", "", p) for p in parts[:depth])


def is_buffer(master):
    return master.startswith("BUF") or master.startswith("INV")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--power", help="instances.tsv of a sign-off power run, for the buffers' power")
    parser.add_argument("--json")
    args = parser.parse_args()

    power = {}
    if args.power:
        with open(args.power) as handle:
            if not handle.readline().startswith("instance\tcell\tinternal_w"):
                sys.exit("clock_survey: unexpected header in %s" % args.power)
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    sys.exit("clock_survey: unread line in %s" % args.power)
                power[fields[0]] = float(fields[5]) * 1e3

    def members_mw(members):
        if not args.power:
            return 0.0
        missing = [m for m in members if m.replace("\\", "") not in power]
        if missing:
            sys.exit("clock_survey: no power for %s" % missing[0])
        return sum(power[m.replace("\\", "")] for m in members)

    design = defread.read(args.def_path)
    comps = design.components
    outputs = collections.defaultdict(list)
    for name, net in design.nets.items():
        for inst, pin in net["conns"]:
            if inst in comps and pin in ("Y", "GCLK"):
                outputs[inst].append(name)

    def walk(root_net):
        buffers, wire, sinks, gates = collections.Counter(), 0.0, [], []
        stack, seen = [root_net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            net = design.nets[current]
            wire += net.get("length", 0.0)
            for inst, pin in net["conns"]:
                if inst not in comps:
                    continue
                master = comps[inst][0]
                if pin == "A" and is_buffer(master) and net["use"] == "CLOCK":
                    buffers[master] += 1
                    walk.members.append(inst)
                    stack.extend(outputs.get(inst, []))
                elif pin in SINK_PINS and master.startswith("ICG"):
                    gates.append(inst)
                elif pin in SINK_PINS:
                    sinks.append(inst)
        return buffers, wire, sinks, gates

    report = {"trees": {}, "gated_by_module": {}, "box": []}
    # Port trees stop at the clock gates; each gate starts a tree of its own.
    gate_list = []
    for port in ("clk", "axil_clk"):
        walk.members = []
        buffers, wire, sinks, gates = walk(port)
        report["trees"][port] = {"buffers": sum(buffers.values()), "masters": dict(buffers),
                                 "buffer_mw": round(members_mw(walk.members), 4),
                                 "wire_um": round(wire, 1), "sinks": len(sinks), "gates": len(gates)}
        gate_list += gates
    by_module = collections.defaultdict(lambda: {"trees": 0, "buffers": 0, "buffer_mw": 0.0,
                                                 "masters": collections.Counter(),
                                                 "wire_um": 0.0, "sinks": 0, "unbuffered": 0})
    box_rows = []
    for gate in gate_list:
        nets = outputs.get(gate, [])
        if not nets:
            continue
        walk.members = []
        buffers, wire, sinks, _ = walk(nets[0])
        entry = by_module[module_of(gate, args.depth)]
        entry["trees"] += 1
        entry["buffers"] += sum(buffers.values())
        entry["buffer_mw"] += members_mw(walk.members)
        entry["masters"].update(buffers)
        entry["wire_um"] += wire
        entry["sinks"] += len(sinks)
        entry["unbuffered"] += 0 if buffers else 1
        if args.box:
            x0, y0, x1, y1 = args.box
            inside = [m for m in walk.members if x0 <= comps[m][1] <= x1 and y0 <= comps[m][2] <= y1]
            if inside:
                xs = [comps[s][1] for s in sinks]
                ys = [comps[s][2] for s in sinks]
                box_rows.append({"gate": gate, "gate_xy": comps[gate][1:3], "buffers": sum(buffers.values()),
                                 "inside": len(inside), "sinks": len(sinks), "wire_um": round(wire, 1),
                                 "sink_box": [min(xs), min(ys), max(xs), max(ys)] if xs else None})
    for name, entry in sorted(by_module.items()):
        entry["masters"] = dict(entry["masters"])
        entry["wire_um"] = round(entry["wire_um"], 1)
        entry["buffer_mw"] = round(entry["buffer_mw"], 4)
        report["gated_by_module"][name] = entry
    report["box"] = box_rows

    print("%-40s %6s %8s %8s %10s %7s %s" % ("tree", "trees", "buffers", "mW", "wire um", "sinks", "masters"))
    for name, entry in report["trees"].items():
        print("%-40s %6d %8d %8.3f %10.0f %7d %s" % (name, 1, entry["buffers"], entry["buffer_mw"], entry["wire_um"],
                                               entry["sinks"],
                                               " ".join("%s:%d" % kv for kv in sorted(entry["masters"].items()))))
    for name, entry in report["gated_by_module"].items():
        print("%-40s %6d %8d %8.3f %10.0f %7d %s" % ("gated " + name, entry["trees"], entry["buffers"],
                                               entry["buffer_mw"], entry["wire_um"],
                                               entry["sinks"], " ".join("%s:%d" % kv for kv in sorted(entry["masters"].items()))))
    if args.box:
        print("gated trees with buffers inside the box: %d, buffers inside %d" %
              (len(box_rows), sum(r["inside"] for r in box_rows)))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1)


if __name__ == "__main__":
    main()
