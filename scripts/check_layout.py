#!/usr/bin/env python3
# ============================================================================
# check_layout.py : holds a placed DEF to the floorplan and scan plan
# ============================================================================

import argparse
import json
import re
import sys

POWER_LAYERS = {"M1", "M2", "M8", "M9"}
MACRO_ORIENTS = {"N", "FN", "S", "FS"}
SIDES = {
    "left": re.compile(r"^(clk|rst_n|coef_.*|scan_en|test_mode|scan_in.*)$"),
    "right": re.compile(r"^(m_axis_.*|scan_out.*)$"),
    "top": re.compile(r"^(axil_clk|axil_rst_n|s_axil_.*|irq)$"),
}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            match = re.match(r"^\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "wires": []}
    section = None
    pin = None
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for line in text.splitlines():
        stripped = line.strip()
        if re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\b", stripped):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if stripped.startswith("ROW "):
            fields = stripped.split()
            design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]), float(fields[11])))
        if section == "COMPONENTS":
            match = re.match(r"^- (\S+) (\S+)(.*)", stripped)
            if match:
                status = re.search(r"\+ (PLACED|FIXED|FIRM|UNPLACED|COVER)(?: \( (-?\d+) (-?\d+) \) (\S+))?", match.group(3))
                design["components"].append({
                    "name": match.group(1), "master": match.group(2),
                    "status": status.group(1) if status else "UNPLACED",
                    "x": int(status.group(2)) if status and status.group(2) else None,
                    "y": int(status.group(3)) if status and status.group(3) else None,
                    "orient": status.group(4) if status else None})
        elif section == "PINS":
            match = re.match(r"^- (\S+)", stripped)
            if match:
                pin = {"name": match.group(1), "special": "+ SPECIAL" in stripped}
                design["pins"].append(pin)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
            if placed and pin:
                pin["x"], pin["y"] = int(placed.group(2)), int(placed.group(3))
        elif section == "SPECIALNETS":
            for layer, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", stripped):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                design["wires"].append((layer, abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    design = read_def(args.def_path)
    plan = json.load(open(args.floorplan))
    chains = json.load(open(args.chains))
    dbu = design["dbu"]
    die_llx, die_lly, die_urx, die_ury = design["die"]

    # flow settings
    if abs(float(settings.get("CORE_UTILIZATION", "0")) - 0.56) > 1e-9:
        faults.append(f"planned utilization is {settings.get('CORE_UTILIZATION')}, not 0.56")
    if abs(plan["utilization"] - 0.56) > 1e-9:
        faults.append(f"floorplan was sized for utilization {plan['utilization']}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if not all(layers) or int(layers[0][1:]) < 1 or int(layers[1][1:]) > 7:
        faults.append(f"signal layers {layers} leave M1 to M7")
    if int(settings.get("SCAN_CHAINS", "0")) != 8:
        faults.append(f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, not 8")

    # placement
    unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")

    # macros
    halo = float(settings["MACRO_HALO"]) * dbu
    macros = [c for c in design["components"] if c["master"].startswith("fakeram")]
    if len(macros) != 16:
        faults.append(f"{len(macros)} macros, 16 expected")
    boxes = []
    for macro in macros:
        if macro["orient"] not in MACRO_ORIENTS:
            faults.append(f"{macro['name']} is in orientation {macro['orient']}, not R0, MY, MX or R180")
        if macro["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{macro['name']} is {macro['status']}, not fixed")
        width, height = (round(value * dbu) for value in sizes[macro["master"]])
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        if box[0] < die_llx or box[1] < die_lly or box[2] > die_urx or box[3] > die_ury:
            faults.append(f"{macro['name']} lies outside the die")
        for name, other in boxes:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                faults.append(f"{macro['name']} overlaps {name}")
        boxes.append((macro["name"], box))
    for name, box in boxes:
        pair = re.sub(r"_(w|h)([01])(\W+u_macro)$", r"_\1#\3", name)
        if name.endswith("w0.u_macro") or name.endswith("sign_h0.u_macro"):
            mate = name.replace("w0.u_macro", "w1.u_macro").replace("sign_h0.u_macro", "sign_h1.u_macro")
            mate_box = dict(boxes).get(mate)
            orient = {m["name"]: m["orient"] for m in macros}
            if not mate_box:
                faults.append(f"{name} has no partner {mate}")
            elif (orient[name], orient[mate]) not in (("FN", "N"), ("S", "FS")):
                faults.append(f"pair {pair} is neither MY then R0 nor R180 then MX")
            else:
                channel = (mate_box[0] - box[2]) / dbu
                nominal = float(settings["PAIR_CHANNEL"])
                # The sign pair widens by up to a strap pitch to sit on the M9 grid
                widening = float(settings["M9_STRAP_PITCH"]) if "sign_h" in name else 0.0
                if channel < nominal - 0.1 or channel > nominal + widening + 0.1:
                    faults.append(f"pair {pair} has a {channel:.3f} um channel")

    # keep-outs: no row and no cell inside a macro's halo
    cells = [c for c in design["components"] if not c["master"].startswith("fakeram") and c["x"] is not None]
    for name, box in boxes:
        keep_out = (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
        for x, y, count, step in design["rows"]:
            row = (x, y, x + count * step, y + 270)
            if row[0] < keep_out[2] and keep_out[0] < row[2] and row[1] < keep_out[3] and keep_out[1] < row[3]:
                faults.append(f"a row at ({x / dbu:.3f}, {y / dbu:.3f}) lies inside the halo of {name}")
                break
        for cell in cells:
            width, height = (round(value * dbu) for value in sizes.get(cell["master"], (0, 0)))
            if (cell["x"] < keep_out[2] and keep_out[0] < cell["x"] + width
                    and cell["y"] < keep_out[3] and keep_out[1] < cell["y"] + height):
                faults.append(f"{cell['name']} lies inside the halo of {name}")
                break

    # pin sides
    logic_low, logic_high = plan["logic_band_lly_um"], plan["logic_band_ury_um"]
    corridor_low, corridor_high = plan["corridor_llx_um"], plan["corridor_urx_um"]
    for pin in design["pins"]:
        if pin["special"]:
            continue
        if "x" not in pin:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        edge = 0.2 * dbu
        side = ("left" if pin["x"] <= die_llx + edge else "right" if pin["x"] >= die_urx - edge
                else "bottom" if pin["y"] <= die_lly + edge else "top" if pin["y"] >= die_ury - edge else "inside")
        wanted = [name for name, pattern in SIDES.items() if pattern.match(pin["name"])]
        if wanted != [side]:
            faults.append(f"pin {pin['name']} is on the {side} edge, {wanted or 'no side'} planned")
        elif side in ("left", "right") and not logic_low <= y <= logic_high:
            faults.append(f"pin {pin['name']} at y {y:.3f} um lies outside the logic band")
        elif side == "top" and not corridor_low <= x <= corridor_high:
            faults.append(f"pin {pin['name']} at x {x:.3f} um lies outside the corridor")

    # power straps: long wires of the supply nets on M1, M2, M8 and M9 only
    long_wires = {}
    for layer, length in design["wires"]:
        if length > 2 * dbu:
            long_wires[layer] = long_wires.get(layer, 0) + 1
    stray = {layer: count for layer, count in long_wires.items() if layer not in POWER_LAYERS}
    if stray:
        faults.append(f"supply straps on {stray}")
    for layer in ("M8", "M9"):
        if not long_wires.get(layer):
            faults.append(f"no supply straps on {layer}")

    # scan chains
    if len(chains) != 8:
        faults.append(f"{len(chains)} scan chains, 8 expected")
    if [chain["clock"] for chain in chains].count("axil_clk") != 1:
        faults.append("not exactly one chain holds the axil_clk registers")
    for chain in chains:
        if chain["length"] < 1:
            faults.append(f"scan chain {chain['chain']} is empty")
        if re.search(r"(^|\W)u_rst_(core|axil)\W", chain["last"]):
            faults.append(f"scan chain {chain['chain']} ends on a synchronizer")

    for fault in faults[:40]:
        print(f"check_layout: {fault}")
    if faults:
        sys.exit(f"check_layout: {len(faults)} faults in {args.def_path}")
    print(f"check_layout: {args.def_path} holds to the plan: {len(macros)} macros, {len(design['pins'])} pins, "
          f"{len(chains)} chains, supply straps on {sorted(long_wires)}")


if __name__ == "__main__":
    main()
