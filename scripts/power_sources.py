#!/usr/bin/env python3
# ============================================================================
# power_sources.py : bump feed points on the M9 straps
# ============================================================================

import argparse
import re
import sys

BEGIN = "# power sources begin"
END = "# power sources end"
NETS = ("VDD", "VSS")
PAD_ROWS = 4


def read_straps(path, layer):
    """Returns {net: [(x, y_low, y_high, width)]} of the vertical straps on layer, in um."""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        pattern = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            if x2 != "*" and x2 != x1:
                continue
            y2 = y1 if y2 == "*" else y2
            low, high = sorted((int(y1), int(y2)))
            straps[net].append((int(x1) / dbu, low / dbu, high / dbu, int(width) / dbu))
    return die, straps


def bump_points(die, straps, pitch, pad):
    """Each rail's bumps stand pitch apart, VSS offset by half a pitch in x and y.

    The sites of both rails form one array at half the pitch, centred on the
    die, so that each rail has bumps as near to every edge as the other.
    """
    llx, lly, urx, ury = die
    step = pitch / 2
    first_x = llx + ((urx - llx) - step * int((urx - llx) / step)) / 2
    first_y = lly + ((ury - lly) - step * int((ury - lly) / step)) / 2
    rows = [first_y + step * row for row in range(int((ury - first_y) / step) + 1)]
    columns = [first_x + step * column for column in range(int((urx - first_x) / step) + 1)]
    heights = [pad * ((index + 0.5) / PAD_ROWS - 0.5) for index in range(PAD_ROWS)]
    points = {net: [] for net in NETS}
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            if row % 2 != column % 2:
                continue
            net = NETS[row % 2]
            for strap_x, low, high, _ in straps[net]:
                if abs(strap_x - x) > pad / 2:
                    continue
                for height in heights:
                    if low <= y + height <= high:
                        points[net].append((round(strap_x, 3), round(y + height, 3)))
    return points


def format_block(points, layer, pitch, pad):
    lines = [BEGIN,
             f"# Flip-chip bumps of the gateway over the slice, each rail every {pitch:g} um with VSS offset by",
             f"# half a pitch in x and y, on {pad:g}-um pads, as the specification's power section gives them.",
             f"# The sites are centred on the die, so every point lies within {pitch / 2 ** 0.5:.0f} um of a bump of",
             f"# each rail. Each bump feeds the straps of its net across its pad, at {PAD_ROWS} heights, because",
             "# one point a bump on the thin M9 doubles the drop. Written by scripts/power_sources.py from",
             "# the routed DEF, and compared by make routed-checks.",
             "[power]"]
    for net in NETS:
        entries = ",\n    ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [\n    {entries},\n]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def read_block(config):
    text = open(config).read()
    if BEGIN not in text or END not in text:
        return text, None
    start = text.index(BEGIN)
    end = text.index(END) + len(END) + 1
    return text, (start, end)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--write", action="store_true", help="rewrite the block in the configuration")
    args = parser.parse_args()

    die, straps = read_straps(args.def_path, args.layer)
    for net in NETS:
        if not straps[net]:
            sys.exit(f"power_sources: no {args.layer} straps of {net} in {args.def_path}")
    points = bump_points(die, straps, args.pitch, args.pad)
    for net in NETS:
        if not points[net]:
            sys.exit(f"power_sources: no bump of {net} falls on a strap")
    block = format_block(points, args.layer, args.pitch, args.pad)
    text, span = read_block(args.config)

    if args.write:
        text = text[:span[0]] + block + text[span[1]:] if span else text.rstrip("\n") + "\n\n" + block
        open(args.config, "w").write(text)
        print(f"power_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points written to {args.config}")
        return
    if not span:
        sys.exit(f"power_sources: {args.config} has no power sources block")
    if text[span[0]:span[1]] != block:
        sys.exit(f"power_sources: the sources in {args.config} no longer match the straps of {args.def_path}; "
                 "rerun with --write")
    print(f"power_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points match the straps")


if __name__ == "__main__":
    main()
