#!/usr/bin/env python3
# ============================================================================
# rename_cells.py : renames instances of a flat netlist in place
# ============================================================================

import pathlib
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rename_cells.py TABLE NETLIST")
    table = pathlib.Path(sys.argv[1])
    netlist = pathlib.Path(sys.argv[2])
    pairs = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"rename_cells: {table}:{number}: expected OLD NEW")
        pairs.append((words[0], words[1].replace("\\", "")))
    if not pairs:
        sys.exit(f"rename_cells: {table} lists no instance")

    text = netlist.read_text()
    for old, new in pairs:
        pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{new} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"rename_cells: {old} found {count} times in {netlist}")
    netlist.write_text(text)
    print(f"rename_cells: {len(pairs)} instances renamed in {netlist}")


if __name__ == "__main__":
    main()
