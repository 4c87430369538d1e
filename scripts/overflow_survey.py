#!/usr/bin/env python3
# ============================================================================
# overflow_survey.py : the overflowing gcell edges of a global route and the
# nets that cross them
# ============================================================================
# Reads the router's congestion report (one entry for each gcell over its
# adjusted capacity, with the nets in it), takes the layer of each entry from
# the route guides of its nets, and lists, for every net, its driver and
# loads with their places and kinds: SRAM pins, registers, clock gates and
# other cells. The summary counts the nets by the kind of their driver and
# loads. An entry or line that it cannot read stops it.

import argparse
import collections
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import defread  # noqa: E402

ENTRY = re.compile(r"violation type: (\w+) congestion")
SRCS = re.compile(r"srcs:(.*)")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
BBOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def read_report(path):
    entries = []
    current = None
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        match = ENTRY.match(line)
        if match:
            current = {"direction": match.group(1)}
            entries.append(current)
            continue
        if current is None:
            raise SystemExit("overflow_survey: unread line in %s: %s" % (path, line))
        match = SRCS.match(line)
        if match:
            current["nets"] = [item.split(":", 1)[1] for item in match.group(1).split() if item.startswith("net:")]
            continue
        match = COMMENT.match(line)
        if match:
            current["capacity"], current["usage"], current["over"] = (int(v) for v in match.groups())
            continue
        match = BBOX.match(line)
        if match:
            current["bbox"] = [float(v) for v in match.groups()[:4]]
            current["layer_given"] = match.group(5)
            continue
        raise SystemExit("overflow_survey: unread line in %s: %s" % (path, line))
    for entry in entries:
        for key in ("nets", "capacity", "bbox"):
            if key not in entry:
                raise SystemExit("overflow_survey: an entry lacks %s" % key)
    return entries


def read_guides(path, wanted, dbu):
    guides = collections.defaultdict(list)
    net = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5 and net in wanted:
            guides[net].append(tuple(int(v) / dbu for v in fields[:4]) + (fields[4],))
    return guides


def kind_of(inst, pin, comps, registers):
    if inst == "PIN":
        return "port"
    master = comps[inst][0]
    if master.startswith("fakeram"):
        return "sram." + re.sub(r"\[?\d+\]?$", "", pin).rstrip("_")
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF of the global-route stage")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    entries = read_report(args.report)
    design = defread.read(args.def_path, with_routes=False)
    comps = design.components
    wanted = {n for e in entries for n in e["nets"]}
    guides = read_guides(args.guides, wanted, design.dbu)

    for entry in entries:
        x0, y0, x1, y1 = entry["bbox"]
        layers = collections.Counter()
        for net in entry["nets"]:
            for gx0, gy0, gx1, gy1, layer in guides.get(net, []):
                if gx0 <= (x0 + x1) / 2 <= gx1 and gy0 <= (y0 + y1) / 2 <= gy1:
                    layers[layer] += 1
        horizontal = {"M2", "M4", "M6"}
        fitting = [l for l in layers if (l in horizontal) == (entry["direction"] == "Horizontal")]
        # The layer is the one whose guides in the gcell match the usage.
        exact = [l for l in fitting if layers[l] == entry["usage"]]
        if exact:
            entry["layer"] = max(exact, key=lambda l: int(l[1:]))
        elif fitting:
            entry["layer"] = max(fitting, key=lambda l: layers[l])
        else:
            entry["layer"] = "unknown"

    nets = {}
    for name in sorted(wanted):
        net = design.nets.get(name)
        if net is None:
            raise SystemExit("overflow_survey: net %s is not in %s" % (name, args.def_path))
        ends = []
        for inst, pin in net["conns"]:
            if inst == "PIN":
                x, y = design.pins.get(pin, (None, None))
                ends.append({"inst": "PIN", "pin": pin, "kind": "port", "xy": [x, y]})
                continue
            master, x, y, _ = comps[inst]
            ends.append({"inst": inst, "pin": pin, "master": master, "kind": kind_of(inst, pin, comps, None),
                         "xy": [x, y]})
        nets[name] = ends

    # The driver is the end whose pin is an output: Y, QN, Q, GCLK or an SRAM's rd_out.
    def is_driver(end):
        return end["pin"] in ("Y", "QN", "Q", "GCLK", "CON", "SN") or end["pin"].startswith("rd_out") \
            or (end["kind"] == "port" and end["pin"] not in ("m_axis_tdata", "m_axis_tvalid"))

    summary = collections.Counter()
    by_gcell = []
    for entry in entries:
        by_gcell.append({"layer": entry["layer"], "direction": entry["direction"], "bbox": entry["bbox"],
                         "capacity": entry["capacity"], "usage": entry["usage"], "over": entry["over"],
                         "nets": entry["nets"]})
    net_rows = []
    for name, ends in nets.items():
        drivers = [e for e in ends if is_driver(e)]
        loads = [e for e in ends if not is_driver(e)]
        driver = drivers[0] if drivers else {"inst": "?", "pin": "?", "kind": "unknown", "xy": [None, None]}
        load_kinds = collections.Counter(e["kind"] for e in loads)
        key = "%s -> %s" % (driver["kind"], ",".join(sorted(load_kinds)))
        summary[key] += 1
        net_rows.append({"net": name, "driver": driver, "loads": loads, "class": key})

    with open(args.json, "w") as handle:
        json.dump({"gcells": by_gcell, "nets": net_rows, "classes": dict(summary)}, handle, indent=1)
    with open(args.text, "w") as out:
        out.write("Overflowing gcells at the end of global routing (router's congestion report)\n")
        out.write("%-6s %-24s %8s %6s %5s  %s\n" % ("layer", "gcell (um)", "capacity", "usage", "over", "nets"))
        for g in by_gcell:
            out.write("%-6s %-24s %8d %6d %5d  %s\n" % (g["layer"], "%.2f,%.2f-%.2f,%.2f" % tuple(g["bbox"]),
                                                       g["capacity"], g["usage"], g["over"], " ".join(g["nets"])))
        layer_total = collections.Counter()
        for g in by_gcell:
            layer_total[g["layer"]] += g["over"]
        out.write("\nover capacity by layer: %s\n" % ", ".join("%s %d" % kv for kv in sorted(layer_total.items())))
        out.write("\nNets in those gcells, by the kind of driver and loads (%d nets)\n" % len(net_rows))
        for key, count in summary.most_common():
            out.write("%5d  %s\n" % (count, key))
        out.write("\nNets, with driver and loads (x, y in um)\n")
        for row in net_rows:
            d = row["driver"]
            out.write("%s  driver %s/%s %s (%s)\n" % (row["net"], d["inst"], d["pin"], d.get("master", ""),
                                                     "%.1f, %.1f" % tuple(d["xy"]) if d["xy"][0] is not None else "-"))
            for e in row["loads"]:
                out.write("      load %s/%s %s (%s)\n" % (e["inst"], e["pin"], e.get("master", ""),
                                                          "%.1f, %.1f" % tuple(e["xy"]) if e["xy"][0] is not None else "-"))
    print(open(args.text).read().split("\nNets, with")[0])


if __name__ == "__main__":
    main()
