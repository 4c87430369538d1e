#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : route guide usage per gcell, as a picture
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy as np

SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


def read_pitches(lef):
    pitches, directions, layer = {}, {}, None
    for line in open(lef):
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^\s*DIRECTION\s+(\w+)", line)
        if match and layer:
            directions[layer] = match.group(1)
        match = re.match(r"^\s*PITCH\s+([\d.]+)", line)
        if match and layer and layer not in pitches:
            pitches[layer] = float(match.group(1))
    return pitches, directions


def read_guides(path):
    boxes = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[4] in SIGNAL_LAYERS:
            boxes.setdefault(fields[4], []).append(tuple(int(value) for value in fields[:4]))
    return boxes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    """Blue under half, through green and yellow, red at and over 100%."""
    stops = np.array([0.0, 0.5, 0.75, 0.9, 1.0])
    colours = np.array([[20, 20, 60], [30, 90, 200], [40, 180, 60], [240, 220, 30], [230, 30, 30]], float)
    ratio = np.clip(ratio, 0.0, 1.0)
    out = np.empty(ratio.shape + (3,))
    for channel in range(3):
        out[..., channel] = np.interp(ratio, stops, colours[:, channel])
    return out.astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--adjustment", type=float, required=True, help="share kept back on M2 and M3")
    parser.add_argument("--adjustment-upper", type=float, required=True, help="share kept back on M4 and above")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--max-overfull", type=float, required=True,
                        help="percent of gcells over capacity on their fullest layer that stops the flow")
    args = parser.parse_args()

    text = open(args.def_path).read(200000)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pitches, directions = read_pitches(args.lef)
    boxes = read_guides(args.guides)
    if not boxes:
        sys.exit(f"congestion_map: no guides on {' '.join(SIGNAL_LAYERS)} in {args.guides}")

    # The gcell is the smallest guide edge.
    gcell = min(min(box[2] - box[0], box[3] - box[1]) for layer in boxes.values() for box in layer[:1000])
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    # A guide that runs along its layer's direction takes one track in each
    # gcell it crosses; a guide of one gcell is pin access and is left out.
    ratios = {}
    for layer in SIGNAL_LAYERS:
        usage = np.zeros((rows, columns))
        for x1, y1, x2, y2 in boxes.get(layer, []):
            column_low, column_high = (x1 - die[0]) // gcell, (x2 - die[0] - 1) // gcell
            row_low, row_high = (y1 - die[1]) // gcell, (y2 - die[1] - 1) // gcell
            along = column_high > column_low if directions[layer] == "HORIZONTAL" else row_high > row_low
            if along:
                usage[row_low:row_high + 1, column_low:column_high + 1] += 1
        adjustment = args.adjustment if layer in ("M2", "M3") else args.adjustment_upper
        capacity = gcell / dbu / pitches[layer] * (1 - adjustment)
        ratios[layer] = usage / capacity

    worst = np.max(np.stack([ratios[layer] for layer in SIGNAL_LAYERS]), axis=0)
    lines = [f"gcell {gcell / dbu:.3f} um, {columns} x {rows}, capacity after adjustments of "
             f"{args.adjustment:.0%} on M2 and M3 and {args.adjustment_upper:.0%} above",
             f"{'layer':<6} {'mean %':>8} {'over 90 %':>10} {'over 100 %':>11}"]
    for layer in SIGNAL_LAYERS:
        ratio = ratios[layer]
        lines.append(f"{layer:<6} {100 * ratio.mean():8.1f} {100 * (ratio > 0.9).mean():9.2f}% {100 * (ratio > 1.0).mean():10.2f}%")
    lines.append(f"{'worst':<6} {100 * worst.mean():8.1f} {100 * (worst > 0.9).mean():9.2f}% {100 * (worst > 1.0).mean():10.2f}%")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    pixels = colour(worst[::-1])
    pixels = np.repeat(np.repeat(pixels, args.scale, axis=0), args.scale, axis=1)
    write_png(args.out, np.ascontiguousarray(pixels))
    print(f"congestion_map: {args.out} written")
    overfull = 100 * (worst > 1.0).mean()
    if overfull > args.max_overfull:
        sys.exit(f"congestion_map: {overfull:.2f}% of gcells are over capacity, more than {args.max_overfull}%")


if __name__ == "__main__":
    main()
