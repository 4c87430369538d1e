#!/usr/bin/env python3
# ============================================================================
# read_path_map.py : how the read data of the data pairs reaches the logic
# band, drawn over the congestion map
# ============================================================================
# The background is the route guides' usage per gcell (congestion_map.py), in
# grey. Over it, the guides of the read-data nets of each data pair (SRAM
# read port to capture register, and capture register to read select) are
# drawn in the pair's colour, the capture registers as dots, and the
# overflowing gcells of the router's congestion report in white.

import argparse
import re
import sys

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import congestion_map  # noqa: E402
import defread  # noqa: E402

PAIR_COLOURS = {(0, 0): (230, 60, 60), (0, 1): (60, 200, 60), (1, 0): (60, 140, 255), (1, 1): (240, 200, 40)}
PAIR = re.compile(r"u_(?:buffers\.)?(?:u_data_h(\d)_b(\d)_w\d\.u_macro|g_half\[(\d)\]\.g_bank\[(\d)\]\.data_q)")


def pair_of(inst):
    match = PAIR.search(inst.replace("\\", ""))
    if not match:
        return None
    groups = [g for g in match.groups() if g is not None]
    return int(groups[0]), int(groups[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--adjustment", type=float, required=True)
    parser.add_argument("--congestion", help="the router's congestion report, for the overflowing gcells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    design = defread.read(args.def_path, with_routes=False)
    dbu = design.dbu
    pitches, directions = congestion_map.read_pitches(args.lef)
    boxes = congestion_map.read_guides(args.guides)
    die = [int(v * dbu) for v in design.die]
    gcell = min(min(b[2] - b[0], b[3] - b[1]) for layer in boxes.values() for b in layer[:1000])
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    worst = np.zeros((rows, columns))
    for layer in congestion_map.SIGNAL_LAYERS:
        usage = np.zeros((rows, columns))
        for x1, y1, x2, y2 in boxes.get(layer, []):
            c0, c1 = (x1 - die[0]) // gcell, (x2 - die[0] - 1) // gcell
            r0, r1 = (y1 - die[1]) // gcell, (y2 - die[1] - 1) // gcell
            if (c1 > c0) if directions[layer] == "HORIZONTAL" else (r1 > r0):
                usage[r0:r1 + 1, c0:c1 + 1] += 1
        capacity = gcell / dbu / pitches[layer] * (1 - args.adjustment)
        worst = np.maximum(worst, usage / capacity)
    grey = (40 + 120 * np.clip(worst, 0, 1)).astype(np.uint8)
    pixels = np.stack([grey, grey, grey], axis=-1)

    # Read-data nets of each pair: driven by a read port or a capture register.
    net_pair = {}
    registers = []
    for name, net in design.nets.items():
        for inst, pin in net["conns"]:
            if pin.startswith("rd_out") or (pin == "QN" and "data_q" in inst):
                pair = pair_of(inst)
                if pair:
                    net_pair[name] = pair
    for inst, (master, x, y, _) in design.components.items():
        pair = pair_of(inst)
        if pair and master.startswith(("SDF", "DFF")) and x is not None:
            registers.append((pair, x, y))
    guides = {}
    current = None
    for line in open(args.guides):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            current = fields[0] if fields[0] in net_pair else None
        elif current and len(fields) == 5:
            guides.setdefault(current, []).append(tuple(int(v) for v in fields[:4]))
    drawn = np.zeros((rows, columns, 3))
    counts = np.zeros((rows, columns))
    for name, pair in net_pair.items():
        for x1, y1, x2, y2 in guides.get(name, []):
            c0, c1 = (x1 - die[0]) // gcell, (x2 - die[0] - 1) // gcell
            r0, r1 = (y1 - die[1]) // gcell, (y2 - die[1] - 1) // gcell
            drawn[r0:r1 + 1, c0:c1 + 1] += PAIR_COLOURS[pair]
            counts[r0:r1 + 1, c0:c1 + 1] += 1
    mask = counts > 0
    pixels[mask] = (drawn[mask] / counts[mask][:, None]).astype(np.uint8)
    for pair, x, y in registers:
        c = int((x * dbu - die[0]) // gcell)
        r = int((y * dbu - die[1]) // gcell)
        pixels[max(r - 1, 0):r + 2, max(c - 1, 0):c + 2] = (255, 255, 255) if False else PAIR_COLOURS[pair]
    if args.congestion:
        for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.congestion).read()):
            x0, y0, x1, y1 = (float(v) * dbu for v in match.groups())
            c0, c1 = int((x0 - die[0]) // gcell), int((x1 - die[0] - 1) // gcell)
            r0, r1 = int((y0 - die[1]) // gcell), int((y1 - die[1] - 1) // gcell)
            pixels[max(r0 - 1, 0):r1 + 2, max(c0 - 1, 0):c1 + 2] = (255, 255, 255)
    pixels = pixels[::-1]
    pixels = np.repeat(np.repeat(pixels, args.scale, axis=0), args.scale, axis=1)
    congestion_map.write_png(args.out, np.ascontiguousarray(pixels))
    print("read_path_map: %d read-data nets of %d pairs, %d capture registers; %s written"
          % (len(net_pair), len(set(net_pair.values())), len(registers), args.out))


if __name__ == "__main__":
    main()
