#!/usr/bin/env python3
"""Counts the endpoints of endpoint_report.tcl by class of path.

Each argument is one report (stage, corner and mode in its first line).
A path's class comes from its startpoint and endpoint names, in the order of
CLASSES below: the first rule that matches wins. A row that does not parse
stops the script. --worst FILE writes the worst path of each class of each
report as Tcl list items (report, class, start, end) for endpoint_detail.tcl.
"""
import argparse
import re
import sys

MACRO = re.compile(r"\.u_macro/")


def cls(start, end, launch, capture):
    """Class of a path from its pin names and its launch and capture clocks."""
    if start.startswith(("rst_n", "axil_rst_n", "u_rst_core.", "u_rst_axil.")):
        return "resets"
    if launch != capture:
        return "crossings clk/axil_clk"
    if start.startswith(("coef_valid", "coef_data", "coef_side")) or end == "coef_ready" or end.startswith("u_input."):
        return "input link"
    if start.startswith("m_axis_tready") or end.startswith("m_axis_"):
        return "stream ports and m_axis_tready"
    if start.startswith(("u_regs.", "s_axil_")) or end.startswith(("u_regs.", "s_axil_", "irq")):
        return "register bank"
    if MACRO.search(start) or MACRO.search(end) or start.startswith("u_buffers.") or end.startswith("u_buffers."):
        return "SRAM read and write"
    if end.startswith("u_assembler.u_sign_fifo."):
        return "sign FIFO"
    if end.startswith(("u_count_packer.", "u_data_packer.", "u_sign_packer.", "u_sig_packer.")):
        return "packers and fill pointers"
    if end.startswith(("u_lane", "u_line_above.")):
        return "lanes"
    if end.startswith("u_assembler."):
        return "assembler"
    return "other"


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# stage "):
        sys.exit(f"endpoint_classes: {path} has no header line")
    if not lines[-1].startswith("# endpoints "):
        sys.exit(f"endpoint_classes: {path} has no closing count, so the run did not end")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        parts = line.split()
        if len(parts) != 5:
            sys.exit(f"endpoint_classes: {path}:{number} does not parse: {line}")
        rows.append((float(parts[0]), *parts[1:]))
    if len(rows) != int(lines[-1].split()[2]):
        sys.exit(f"endpoint_classes: {path} lists {len(rows)} rows, its count says {lines[-1].split()[2]}")
    return lines[0][2:], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--worst", help="Tcl list of each class's worst path")
    args = parser.parse_args()
    worst_items = []
    for path in args.reports:
        title, rows = read(path)
        classes = {}
        for slack, start, end, launch, capture in rows:
            entry = classes.setdefault(cls(start, end, launch, capture), [0, None])
            entry[0] += 1
            if entry[1] is None or slack < entry[1][0]:
                entry[1] = (slack, start, end)
        print(f"{title}: {len(rows)} endpoints")
        for name, (count, (slack, start, end)) in sorted(classes.items(), key=lambda item: item[1][1][0]):
            print(f"  {name:32s} {count:6d}  worst {slack:8.1f} ps  {start} -> {end}")
            worst_items.append(f"{{{path}}} {{{name}}} {{{start}}} {{{end}}}")
    if args.worst:
        with open(args.worst, "w") as handle:
            handle.write("\n".join(worst_items) + "\n")


if __name__ == "__main__":
    main()
