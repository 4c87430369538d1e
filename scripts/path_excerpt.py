#!/usr/bin/env python3
# ============================================================================
# path_excerpt.py : short path table from timing reports
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
parser.add_argument("--stages", type=int, default=3)
parser.add_argument("--worst", type=int, default=5, help="worst paths kept in func mode; one in shift")
args = parser.parse_args()


def short(name, width=46):
    name = name.replace("\\", "")
    return name if len(name) <= width else "..." + name[-(width - 3):]


def paths_of(text):
    sections = re.split(r"^== (.*)$", text, flags=re.M)
    if len(sections) < 3:
        sys.exit("path_excerpt: no sections in the report")
    for title, body in zip(sections[1::2], sections[2::2]):
        found = body.split("Startpoint: ")[1:]
        if not found and "No paths found" not in body:
            sys.exit(f"path_excerpt: section '{title}' has no path and no 'No paths found'")
        if not found:
            yield title, None
        for chunk in found:
            yield title, chunk


def summary(title, chunk):
    start = chunk.split("\n")[0].split(" (")[0]
    end = re.search(r"Endpoint: (\S+)", chunk).group(1)
    clocks = re.findall(r"clocked by (\S+?)\)", chunk)
    slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", chunk)
    if not slack:
        sys.exit(f"path_excerpt: a path in '{title}' has no slack line")
    latency = re.findall(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", chunk, flags=re.M)
    stages = []
    data = chunk.split("data arrival time")[0]
    for line in data.splitlines():
        match = re.match(r"^\s+(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
        if match and match.group(4) not in ("in", "out"):
            stages.append((float(match.group(1)), match.group(3), match.group(4)))
    stages.sort(reverse=True)
    main = ", ".join(f"{cell} {delay:.1f}" for delay, pin, cell in stages[:args.stages])
    arrivals = f"clock {latency[0]} / {latency[1]} ps" if len(latency) == 2 else "ideal clock"
    text = (f"{short(start)} -> {short(end)} ({' to '.join(clocks) if clocks else 'unclocked'}), "
            f"{arrivals}; largest stages: {main or 'none'}")
    return float(slack.group(1)), text


for report in args.reports:
    text = open(report).read()
    header = text.splitlines()[0]
    keep = 1 if "mode shift" in header else args.worst
    print(f"{report.split('/')[-1]}: {header}")
    sections = {}
    for title, chunk in paths_of(text):
        sections.setdefault(title, [])
        if chunk is not None:
            sections[title].append(summary(title, chunk))
    for title, paths in sections.items():
        paths.sort()
        count = keep if title.startswith("worst") else 1
        if not paths:
            print(f"  {title}: no path")
        for slack, line in paths[:count]:
            print(f"  {title}: slack {slack:.1f} ps, {line}")
