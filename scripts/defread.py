#!/usr/bin/env python3
# ============================================================================
# defread.py : components, pins and nets of a DEF, with routed wire length
# ============================================================================
# A small reader for the survey scripts. It takes the DEF as the router
# writes it: one statement a line in COMPONENTS and PINS, and nets whose
# connections and routing may run over several lines. A statement that it
# cannot read stops it.

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.components = {}   # name -> (master, x_um, y_um, orient)
        self.pins = {}         # name -> (x_um, y_um)
        self.nets = {}         # name -> dict(conns, length, layers, use)


def _statements(lines):
    """Joins the lines of a section into statements that end with ';'."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer and " ".join(buffer).strip():
        raise ValueError("defread: unterminated statement: " + " ".join(buffer)[:120])


def _route_length(text, dbu):
    """Sums the segment lengths of ROUTED / NEW wires, by layer, in um."""
    layers = {}
    text = re.sub(r"\bRECT\s*\([^)]*\)", " ", text)
    text = re.sub(r"\bVIRTUAL\s*\([^)]*\)", " ", text)
    for part in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        total = 0.0
        for match in POINT.finditer(part):
            x, y = match.group(1), match.group(2)
            if last is None:
                last = (float(x), float(y))
                continue
            nx = last[0] if x == "*" else float(x)
            ny = last[1] if y == "*" else float(y)
            total += abs(nx - last[0]) + abs(ny - last[1])
            last = (nx, ny)
        layers[layer] = layers.get(layer, 0.0) + total / dbu
    return layers


def read(path, with_routes=True):
    design = Design()
    section = None
    lines = []
    with open(path, errors="replace") as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if section is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    design.dbu = float(match.group(1))
                match = re.match(r"^DIEAREA\s+(.*);", line)
                if match:
                    points = [(float(a), float(b)) for a, b, _ in POINT.findall(match.group(1))]
                    xs = [p[0] / design.dbu for p in points]
                    ys = [p[1] / design.dbu for p in points]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                match = re.match(r"^(COMPONENTS|PINS|NETS)\s", line)
                if match:
                    section = match.group(1)
                    lines = []
                continue
            if line.startswith("END " + section):
                _take(design, section, lines, with_routes)
                section = None
                continue
            lines.append(line)
    if section is not None:
        raise ValueError("defread: section %s not ended in %s" % (section, path))
    return design


def _take(design, section, lines, with_routes):
    dbu = design.dbu
    for statement in _statements(lines):
        if not statement.startswith("-"):
            raise ValueError("defread: unread statement in %s: %s" % (section, statement[:120]))
        tokens = statement.split()
        name = tokens[1]
        if section == "COMPONENTS":
            master = tokens[2]
            match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            if match:
                design.components[name] = (master, int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4))
            else:
                design.components[name] = (master, None, None, None)
        elif section == "PINS":
            match = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if match:
                design.pins[name] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
        else:
            head = re.split(r"\+", statement, maxsplit=1)
            conns = [(a, b) for a, b, _ in POINT.findall(head[0][len("- " + name):])]
            use = re.search(r"\+\s*USE\s+(\S+)", statement)
            net = {"conns": conns, "use": use.group(1) if use else "SIGNAL"}
            if with_routes:
                net["layers"] = _route_length(statement, dbu)
                net["length"] = sum(net["layers"].values())
            design.nets[name] = net


if __name__ == "__main__":
    d = read(sys.argv[1])
    print(len(d.components), len(d.pins), len(d.nets))
