#!/usr/bin/env python3
# ============================================================================
# route_overflow.py : the router's overflow at the end of global routing
# ============================================================================
# Reads the last "Final congestion report" table of a global route log, the
# router's own count of tracks over the adjusted capacity, and fails above
# the limit, unless the pending list names the miss under its own key. A log
# without that table fails too.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--max", type=int, required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--pending", help="open items, one KEY and its reason a line")
parser.add_argument("--key", default="grt_overflow")
args = parser.parse_args()

try:
    text = open(args.log).read()
except OSError as error:
    sys.exit(f"route_overflow: {error}")

tables = text.split("[INFO GRT-0096] Final congestion report:")
if len(tables) < 2:
    sys.exit(f"route_overflow: {args.log} has no final congestion report")

layers = {}
total = None
for line in tables[-1].splitlines()[1:]:
    if line.startswith(("-", "Layer ")) or not line.strip():
        continue
    match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
    if not match:
        if layers:
            break
        sys.exit(f"route_overflow: unparsed line in the congestion report: {line!r}")
    name, overflow = match.group(1), int(match.group(7))
    if name == "Total":
        total = overflow
        break
    layers[name] = (float(match.group(4)), overflow)
if total is None or not layers:
    sys.exit(f"route_overflow: the congestion report in {args.log} has no Total row")

edges = re.findall(r"GRT-9010\] (\d+) gcell edges exceed", tables[-1])
with open(args.report, "w") as report:
    report.write("router overflow at the end of global routing, tracks over the adjusted capacity\n")
    for name, (usage, overflow) in layers.items():
        report.write(f"{name:<6} {usage:6.2f} % used {overflow:6d}\n")
    report.write(f"total  {total} tracks" + (f" on {edges[-1]} gcell edges" if edges else "") + "\n")
print(f"route_overflow: {total} tracks over capacity (limit {args.max})")
if total > args.max:
    listed = []
    if args.pending:
        try:
            listed = [line for line in open(args.pending) if line.split()[:1] == [args.key]]
        except OSError as error:
            sys.exit(f"route_overflow: {error}")
    if not listed:
        sys.exit(1)
    print(f"route_overflow: over the limit, listed as open in {args.pending}: {listed[0].strip()}")
