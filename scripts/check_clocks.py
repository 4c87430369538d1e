#!/usr/bin/env python3
# ============================================================================
# check_clocks.py : insertion delay and skew of the routed trees
# ============================================================================

import argparse
import re
import sys


def read_latencies(path):
    """Returns {clock: (earliest, latest, skew)} of the register and SRAM clock pins, in ps."""
    clocks = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "clock":
            continue
        if len(fields) != 6:
            sys.exit(f"check_clocks: {path}: unread line: {line.rstrip()}")
        clocks[fields[0]] = tuple(float(value) for value in fields[2:5])
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs="+", required=True, help="sink latency tables, one for each corner")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--max-latency", type=float, required=True, help="ps")
    parser.add_argument("--max-skew", type=float, required=True, help="ps")
    args = parser.parse_args()

    faults = []
    for path in args.report:
        try:
            clocks = read_latencies(path)
        except OSError as error:
            sys.exit(f"check_clocks: cannot read {path}: {error}")
        for name in args.clocks:
            if name not in clocks:
                faults.append(f"{path}: no latency of {name}")
                continue
            earliest, latest, skew = clocks[name]
            print(f"check_clocks: {path}: {name} latency {earliest:.1f} to {latest:.1f} ps, skew {skew:.1f} ps")
            if latest > args.max_latency:
                faults.append(f"{path}: {name} reaches a pin at {latest:.1f} ps, over {args.max_latency:.1f}")
            if skew > args.max_skew:
                faults.append(f"{path}: {name} has {skew:.1f} ps of skew, over {args.max_skew:.1f}")
    for fault in faults:
        print(f"check_clocks: {fault}")
    if faults:
        sys.exit(f"check_clocks: {len(faults)} faults")


if __name__ == "__main__":
    main()
