#!/usr/bin/env python3
# ============================================================================
# lib_interfaces.py : interface timing of the block's Liberty views
# ============================================================================
# Reads each corner's timing view and gives, for each interface, the largest
# setup and hold requirement at its inputs and the range of clock-to-output
# delay at its outputs, at a 20 ps clock and data slew and a 5 fF load.
import argparse
import re
import sys

INTERFACES = [
    ("link inputs", r"coef_(valid|data|side)$"),
    ("coef_ready", r"coef_ready$"),
    ("stream outputs", r"m_axis_t(valid|data|keep|last|dest)$"),
    ("m_axis_tready", r"m_axis_tready$"),
    ("register inputs", r"s_axil_(awvalid|awaddr|wvalid|wdata|wstrb|bready|arvalid|araddr|rready)$"),
    ("register outputs", r"s_axil_(awready|wready|bvalid|bresp|arready|rvalid|rdata|rresp)$"),
    ("irq", r"irq$"),
]
SLEW, LOAD = 20.0, 5.0

parser = argparse.ArgumentParser()
parser.add_argument("--lib", nargs="+", required=True, help="CORNER=FILE")
args = parser.parse_args()


def floats(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def nearest(values, target):
    return min(range(len(values)), key=lambda index: abs(values[index] - target))


def blocks(text, keyword):
    # yields (argument, body) of each 'keyword(arg) { ... }' at any depth
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                sys.exit("lib_interfaces: unbalanced braces")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def value_at(body, kind, templates, first, second):
    found = []
    for name, table in blocks(body, kind):
        if name not in templates:
            sys.exit(f"lib_interfaces: no template {name}")
        index_1, index_2 = templates[name]
        rows = [floats(row) for row in re.findall(r'"([^"]*)"', table.split("values", 1)[1])]
        found.append(rows[nearest(index_1, first)][nearest(index_2, second)] if index_2 else rows[0][nearest(index_1, first)])
    return found


results = {}
for item in args.lib:
    corner, path = item.split("=", 1)
    text = open(path).read()
    templates = {}
    for name, body in blocks(text, "lu_table_template"):
        index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
        templates[name] = (floats(index_1.group(1)) if index_1 else [], floats(index_2.group(1)) if index_2 else [])
    pins = list(blocks(text, "pin"))
    if not pins:
        sys.exit(f"lib_interfaces: no pins in {path}")
    for title, pattern in INTERFACES:
        setup, hold, late, early = [], [], [], []
        for name, body in pins:
            base = re.sub(r"\[\d+\]$", "", name)
            if not re.match(pattern, base):
                continue
            for _, arc in blocks(body, "timing"):
                kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
                kind = kind.group(1) if kind else "combinational"
                if kind == "setup_rising":
                    setup += value_at(arc, "rise_constraint", templates, SLEW, SLEW) + value_at(arc, "fall_constraint", templates, SLEW, SLEW)
                elif kind == "hold_rising":
                    hold += value_at(arc, "rise_constraint", templates, SLEW, SLEW) + value_at(arc, "fall_constraint", templates, SLEW, SLEW)
                elif kind == "rising_edge":
                    delays = value_at(arc, "cell_rise", templates, SLEW, LOAD) + value_at(arc, "cell_fall", templates, SLEW, LOAD)
                    late += delays
                    early += delays
        if not (setup or hold or late):
            sys.exit(f"lib_interfaces: no timing arc for {title} in {path}")
        results.setdefault(title, {})[corner] = (max(setup) if setup else None, max(hold) if hold else None,
                                                 min(early) if early else None, max(late) if late else None)

corners = [item.split("=", 1)[0] for item in args.lib]
print(f"{'interface':18} {'corner':6} {'setup':>8} {'hold':>8} {'out min':>8} {'out max':>8}   (ps, {SLEW:.0f} ps slews, {LOAD:.0f} fF)")
for title, _ in INTERFACES:
    for corner in corners:
        values = results[title][corner]
        print(f"{title:18} {corner:6} " + " ".join(f"{value:8.1f}" if value is not None else f"{'-':>8}" for value in values))
