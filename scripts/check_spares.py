#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare-cell groups of a placed or final DEF
# ============================================================================

import argparse
import collections
import itertools
import json
import math
import pathlib
import re
import subprocess
import sys

SKIPPED_SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "SPECIALNETS", "BLOCKAGES",
    "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "PROPERTYDEFINITIONS",
}
TOP_STATEMENTS = re.compile(
    r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|TECHNOLOGY|HISTORY|TRACKS|GCELLGRID|COMPONENTMASKSHIFT)\b.*;$")
COMPONENT_KEYS = {"SOURCE": 1, "WEIGHT": 1, "EEQMASTER": 1, "REGION": 1, "MASKSHIFT": 1,
                  "ROUTEHALO": 3, "PROPERTY": 2}
NET_KEYS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "PROPERTY",
            "SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "PATTERN", "ESTCAP",
            "ORIGINAL", "FREQUENCY"}
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read settings {path}: {error}")
    for line in text.replace("\\\n", " ").splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        try:
            lines = pathlib.Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        macro = site = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"size": None, "pins": {}})
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "PIN" and macro is not None:
                pin = macro["pins"].setdefault(words[1], {"direction": "INPUT", "use": "SIGNAL"})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None:
                    pin = None if words[1] != "OBS" else pin
                elif site is not None and macro is None:
                    site = None
                if macro is not None and masters.get(words[1]) is macro:
                    macro = None
            elif words[0] == "OBS":
                pin = None
    return sites, masters


def read_def(path, prefix):
    """Rows, components and the nets that touch a spare cell."""
    design = {"dbu": None, "rows": [], "components": {}, "nets": {}, "pin_nets": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    section = None
    statement = []
    net = None
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                raise CheckError(f"{path}:{number}: text after END DESIGN")

            # Sections that are not read
            if section in SKIPPED_SECTIONS:
                if text == f"END {section}":
                    section = None
                continue

            # Components
            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    section = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    read_component(" ".join(statement), design, path, number)
                    statement = []
                continue

            # Nets, connections from the head of each statement
            if section == "NETS":
                if net is None:
                    if text == "END NETS":
                        section = None
                        continue
                    words = text.split()
                    if words[0] != "-" or len(words) < 2:
                        raise CheckError(f"{path}:{number}: unparsed line in NETS: {text[:80]}")
                    net = {"name": words[1], "pins": [], "head": True, "key": False, "open": None}
                    read_net_head(words[2:], net, path, number)
                elif net["head"]:
                    read_net_head(text.split(), net, path, number)
                else:
                    first = text.split(None, 2)
                    if first[0] == "+":
                        if len(first) < 2 or first[1] not in NET_KEYS:
                            raise CheckError(f"{path}:{number}: unknown net keyword: {text[:80]}")
                    elif first[0] not in ("NEW", ";"):
                        raise CheckError(f"{path}:{number}: unparsed line in NETS: {text[:80]}")
                if text.endswith(";"):
                    if net["open"] is not None or net["key"]:
                        raise CheckError(f"{path}:{number}: open connection in net {net['name']}")
                    keep_net(net, design, prefix)
                    net = None
                continue

            # Top level
            words = text.split()
            if text == "END DESIGN":
                ended = True
            elif words[0] in SKIPPED_SECTIONS or words[0] in ("COMPONENTS", "NETS"):
                if words[0] != "PROPERTYDEFINITIONS" and not re.match(r"^\w+ \d+ ;$", text):
                    raise CheckError(f"{path}:{number}: unparsed section start: {text[:80]}")
                section = words[0]
            elif words[0] == "UNITS":
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed UNITS: {text}")
                design["dbu"] = int(match.group(1))
            elif words[0] == "DIEAREA":
                if not re.match(r"^DIEAREA( \( -?\d+ -?\d+ \))+ ;$", text):
                    raise CheckError(f"{path}:{number}: unparsed DIEAREA: {text}")
            elif words[0] == "ROW":
                design["rows"].append(read_row(text, path, number))
            elif not TOP_STATEMENTS.match(text):
                raise CheckError(f"{path}:{number}: unparsed line: {text[:80]}")
    if section is not None or statement or net is not None:
        raise CheckError(f"{path}: ends inside {section}")
    if not ended:
        raise CheckError(f"{path}: no END DESIGN")
    if design["dbu"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if not design["rows"]:
        raise CheckError(f"{path}: no ROW")
    return design


def read_row(text, path, number):
    match = re.match(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)"
                     r"(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?(?: \+ PROPERTY .*)? ;$", text)
    if not match:
        raise CheckError(f"{path}:{number}: unparsed ROW: {text}")
    name, site, x, y, orient, across, up, step_x, step_y = match.groups()
    return {"name": name, "site": site, "x": int(x), "y": int(y),
            "across": int(across or 1), "up": int(up or 1),
            "step_x": int(step_x or 0), "step_y": int(step_y or 0)}


def read_component(text, design, path, number):
    words = text.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise CheckError(f"{path}:{number}: unparsed component: {text[:80]}")
    component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise CheckError(f"{path}:{number}: unparsed component: {text[:80]}")
        key = words[index + 1] if index + 1 < len(words) else ""
        if key in ("PLACED", "FIXED", "COVER"):
            where = words[index + 2:index + 7]
            if len(where) < 5 or where[0] != "(" or where[3] != ")":
                raise CheckError(f"{path}:{number}: unparsed location: {text[:80]}")
            component.update(status=key, x=int(where[1]), y=int(where[2]), orient=where[4])
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif key in COMPONENT_KEYS:
            index += 2 + COMPONENT_KEYS[key]
        else:
            raise CheckError(f"{path}:{number}: unknown component keyword {key}")
    design["components"][words[1]] = component


def read_net_head(words, net, path, number):
    for word in words:
        if net["key"]:
            if word not in NET_KEYS:
                raise CheckError(f"{path}:{number}: unknown net keyword {word}")
            net["key"] = False
        elif not net["head"]:
            net["key"] = word == "+"
        elif word == "(":
            if net["open"] is not None:
                raise CheckError(f"{path}:{number}: nested connection in net {net['name']}")
            net["open"] = []
        elif word == ")":
            if net["open"] is None or len(net["open"]) < 2:
                raise CheckError(f"{path}:{number}: unparsed connection in net {net['name']}")
            net["pins"].append(tuple(net["open"][:2]))
            net["open"] = None
        elif net["open"] is not None:
            net["open"].append(word)
        elif word == "+":
            net["head"] = False
            net["key"] = True
        elif word != ";":
            raise CheckError(f"{path}:{number}: unparsed text {word} in net {net['name']}")


def keep_net(net, design, prefix):
    if not any(inst.startswith(prefix) for inst, _ in net["pins"]):
        return
    design["nets"][net["name"]] = net["pins"]
    for inst, pin in net["pins"]:
        design["pin_nets"][(inst, pin)] = net["name"]


def read_groups(path):
    try:
        groups = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read groups {path}: {error}")
    if not isinstance(groups, list) or not groups:
        raise CheckError(f"{path}: no list of groups")
    for group in groups:
        if not isinstance(group, dict) or not {"name", "x", "y", "cells"} <= group.keys():
            raise CheckError(f"{path}: group without name, x, y or cells: {str(group)[:80]}")
        for cell in group["cells"]:
            if not isinstance(cell, dict) or not {"name", "master"} <= cell.keys():
                raise CheckError(f"{path}: cell without name or master in {group['name']}")
    return groups


# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------
def check_cells(design, masters, groups, options):
    faults = []
    expected = collections.Counter(options.cells + [options.tie_low, options.tie_high])
    listed = set()
    for group in groups:
        cells = group["cells"]
        if collections.Counter(cell["master"] for cell in cells) != expected:
            faults.append(f"{group['name']}: listed masters differ from the spare set")
        names = {cell["name"] for cell in cells}
        listed |= names
        ties = {cell["name"]: cell["master"] for cell in cells
                if cell["master"] in (options.tie_low, options.tie_high)}
        for cell in cells:
            name = cell["name"]
            component = design["components"].get(name)
            # A cell taken by a change keeps its master and place; its pins are
            # the change's.
            if name in options.taken_cells:
                if component is None:
                    faults.append(f"{name}: taken, but removed")
                elif component["master"] != cell["master"]:
                    faults.append(f"{name}: taken, master {component['master']}, listed {cell['master']}")
                continue
            if not name.startswith(options.prefix):
                faults.append(f"{name}: name lacks the prefix {options.prefix}")
            if component is None:
                faults.append(f"{name}: removed")
                continue
            if component["master"] != cell["master"]:
                faults.append(f"{name}: master {component['master']}, listed {cell['master']}")
                continue
            if component["status"] not in ("PLACED", "FIXED"):
                faults.append(f"{name}: {component['status']}")
            master = masters.get(component["master"])
            if master is None:
                faults.append(f"{name}: master {component['master']} is in no LEF")
                continue
            for pin, view in master["pins"].items():
                if view["use"] in ("POWER", "GROUND"):
                    continue
                net = design["pin_nets"].get((name, pin))
                others = [entry for entry in design["nets"].get(net, []) if entry != (name, pin)]
                if name in ties:
                    for inst, load in others:
                        load_view = pin_view(design, masters, inst, load)
                        if inst in options.taken_cells:
                            continue
                        if inst not in names or inst in ties or load_view["direction"] != "INPUT":
                            faults.append(f"{name}/{pin}: drives {inst}/{load}, not an input of its group")
                    continue
                if view["direction"] == "INPUT":
                    drivers = [inst for inst, _ in others if inst in ties]
                    strangers = [f"{inst}/{load}" for inst, load in others
                                 if inst not in names or (inst not in ties and
                                                          pin_view(design, masters, inst, load)["direction"] != "INPUT")]
                    if net is None:
                        faults.append(f"{name}/{pin}: on no net")
                    elif len(drivers) != 1 or strangers:
                        faults.append(f"{name}/{pin}: net {net} is not driven by one tie cell of its "
                                      f"group alone ({', '.join(strangers[:3]) or 'no tie'})")
                    elif view["use"] == "CLOCK" and ties[drivers[0]] != options.tie_low:
                        faults.append(f"{name}/{pin}: clock tied high")
                elif net is not None and others:
                    faults.append(f"{name}/{pin}: output drives {others[0][0]}/{others[0][1]}")
    for name in design["components"]:
        if name.startswith(options.prefix) and name not in listed:
            faults.append(f"{name}: carries the spare prefix but is in no group")
    return faults


def pin_view(design, masters, inst, pin):
    if inst == "PIN":
        return {"direction": "PORT", "use": "SIGNAL"}
    component = design["components"].get(inst)
    master = masters.get(component["master"]) if component else None
    if master is None or pin not in master["pins"]:
        return {"direction": "UNKNOWN", "use": "SIGNAL"}
    return master["pins"][pin]


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def cell_centres(design, masters, groups):
    dbu = design["dbu"]
    centres = []
    for group in groups:
        points = []
        for cell in group["cells"]:
            component = design["components"].get(cell["name"])
            if component is None or component["x"] is None or component["master"] not in masters:
                continue
            width, height = masters[component["master"]]["size"]
            if component["orient"] in SWAPPED_ORIENTS:
                width, height = height, width
            points.append((component["x"] + width * dbu / 2, component["y"] + height * dbu / 2))
        if points:
            centres.append((group["name"], points))
    return centres


def check_reach(design, sites, centres):
    """Worst over row sites of the distance to the nearest group.

    A group's distance is that of its farthest cell, taken between centres.
    Along a row it is c + |x - m| for each group, so the nearest group gives
    a one-dimensional L1 distance transform over the sites.
    """
    dbu = design["dbu"]
    worst = (-1.0, None, None, None)
    site_count = 0
    for row in design["rows"]:
        if row["site"] not in sites:
            raise CheckError(f"row {row['name']}: site {row['site']} is in no LEF")
        width, height = (value * dbu for value in sites[row["site"]])
        step = row["step_x"] if row["across"] > 1 else width
        for level in range(row["up"]):
            y = row["y"] + level * row["step_y"] + height / 2
            x0 = row["x"] + width / 2
            count = row["across"]
            site_count += count
            vees = []
            for name, points in centres:
                high = max(px + abs(y - py) for px, py in points)
                low = min(px - abs(y - py) for px, py in points)
                vees.append(((high + low) / 2, (high - low) / 2, name))
            seeds = [math.inf] * count
            for middle, depth, _ in vees:
                index = math.floor((middle - x0) / step)
                for site in (index, index + 1):
                    site = min(max(site, 0), count - 1)
                    value = depth + abs(x0 + site * step - middle)
                    if value < seeds[site]:
                        seeds[site] = value
            forward = list(itertools.accumulate(seeds, lambda last, seed: min(last + step, seed)))
            backward = list(itertools.accumulate(reversed(forward), lambda last, seed: min(last + step, seed)))
            distance = max(backward)
            if distance > worst[0]:
                site = count - 1 - backward.index(distance)
                x = x0 + site * step
                nearest = min(vees, key=lambda vee: vee[1] + abs(x - vee[0]))[2]
                worst = (distance, (x / dbu, y / dbu), row["name"], nearest)
    return worst, site_count


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def run_check(options):
    settings = read_settings(options.settings) if options.settings else {}
    for key, attribute in (("SPARE_PREFIX", "prefix"), ("SPARE_REACH", "reach"),
                           ("SPARE_CELLS", "cells"), ("SPARE_TIE_LOW", "tie_low"),
                           ("SPARE_TIE_HIGH", "tie_high")):
        if getattr(options, attribute) is None:
            if key not in settings:
                raise CheckError(f"{key} is set neither in {options.settings} nor on the command line")
            setattr(options, attribute, settings[key])
    options.reach = float(options.reach)
    if isinstance(options.cells, str):
        options.cells = options.cells.split()

    sites, masters = read_lefs(options.lef)
    groups = read_groups(options.json)
    design = read_def(options.def_file, options.prefix)
    dbu = design["dbu"]

    faults = check_cells(design, masters, groups, options)
    cell_count = sum(len(group["cells"]) for group in groups)
    area = sum(masters[cell["master"]]["size"][0] * masters[cell["master"]]["size"][1]
               for group in groups for cell in group["cells"] if cell["master"] in masters)
    flops = sum(1 for group in groups for cell in group["cells"]
                if any(view["use"] == "CLOCK" for view in masters.get(cell["master"], {"pins": {}})["pins"].values()))
    print(f"check_spares: {len(groups)} groups, {cell_count} cells, {area:.2f} um2, "
          f"{flops} flip-flops in {options.def_file}")

    # Groups that a change has used from are left out of the reach, which
    # is then reported and not judged.
    if options.taken_cells:
        unknown = options.taken_cells - {cell["name"] for group in groups for cell in group["cells"]}
        if unknown:
            faults.append(f"taken cells in no group: {' '.join(sorted(unknown)[:5])}")
        used = [group for group in groups if any(cell["name"] in options.taken_cells for cell in group["cells"])]
        groups = [group for group in groups if group not in used]
        print(f"check_spares: {len(options.taken_cells)} cells taken from {len(used)} groups; "
              f"reach of the {len(groups)} groups left")
    centres = cell_centres(design, masters, groups)
    if not centres:
        faults.append("no spare cell is placed, so no site is reached")
        return faults
    (distance, where, row, nearest), site_count = check_reach(design, sites, centres)
    distance /= dbu
    print(f"check_spares: {site_count} sites in {len(design['rows'])} rows, distance from each site "
          f"centre to the centre of the farthest cell of the nearest group")
    print(f"check_spares: worst {distance:.3f} um at ({where[0]:.3f}, {where[1]:.3f}) in {row}, "
          f"group {nearest}, reach {options.reach:.3f} um")
    if distance > options.reach + 1e-6 and not options.taken_cells:
        faults.append(f"site at ({where[0]:.3f}, {where[1]:.3f}) in {row} lies {distance:.3f} um "
                      f"from the nearest group, over the reach of {options.reach:.3f} um")
    return faults


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def edit_def(source, target, drop_cells=(), drop_nets=(), renames=None, drop_pins=()):
    renames = renames or {}
    cell_pattern = re.compile(r"\(\s+(" + "|".join(map(re.escape, drop_cells)) + r")\s+\S+\s+\)\s*") \
        if drop_cells else None
    pin_patterns = [re.compile(r"\(\s+" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s+\)\s*")
                    for inst, pin in drop_pins]
    lines = []
    section = None
    skipping = False
    for line in open(source):
        words = line.split()
        if words[:1] and words[0] in ("COMPONENTS", "NETS") and line[0] != " ":
            section = words[0]
        elif line.startswith("END "):
            section = None
        if section == "COMPONENTS" and words[:1] == ["-"]:
            if words[1] in drop_cells:
                continue
            if words[1] in renames:
                line = line.replace(f" {words[2]} ", f" {renames[words[1]]} ", 1)
        if section == "NETS":
            if words[:1] == ["-"]:
                skipping = words[1] in drop_nets
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            if cell_pattern and words[:1] == ["-"]:
                line = cell_pattern.sub("", line)
            for pattern in pin_patterns:
                line = pattern.sub("", line)
        lines.append(line)

    # Statement counts of the edited sections
    counts = collections.Counter()
    section = None
    for line in lines:
        words = line.split()
        if words[:1] and words[0] in ("COMPONENTS", "NETS") and line[0] != " ":
            section = words[0]
        elif line.startswith("END "):
            section = None
        elif section and words[:1] == ["-"]:
            counts[section] += 1
    lines = [f"{line.split()[0]} {counts[line.split()[0]]} ;\n"
             if line[:1] != " " and line.split()[:1] in (["COMPONENTS"], ["NETS"]) else line
             for line in lines]
    pathlib.Path(target).write_text("".join(lines))


def run_faults(options):
    folder = pathlib.Path(options.fault)
    folder.mkdir(parents=True, exist_ok=True)
    settings = read_settings(options.settings) if options.settings else {}
    prefix = options.prefix or settings.get("SPARE_PREFIX")
    if prefix is None:
        raise CheckError("no SPARE_PREFIX for the faults")
    groups = read_groups(options.json)
    _, masters = read_lefs(options.lef)
    design = read_def(options.def_file, prefix)
    dbu = design["dbu"]

    # Group nearest the middle of the die, which its neighbours cannot cover
    middle_x = sum(group["x"] for group in groups) / len(groups)
    middle_y = sum(group["y"] for group in groups) / len(groups)
    untouched = [group for group in groups
                 if not any(cell["name"] in options.taken_cells for cell in group["cells"])]
    victim = min(untouched, key=lambda group: abs(group["x"] - middle_x) + abs(group["y"] - middle_y))
    cells = victim["cells"]
    logic = [cell for cell in cells if any(view["direction"] == "INPUT"
                                           for view in masters[cell["master"]]["pins"].values())]
    flop = next(cell for cell in cells
                if any(view["use"] == "CLOCK" for view in masters[cell["master"]]["pins"].values()))
    resize = None
    for cell in logic:
        for old, new in (("x1_", "x2_"), ("x2_", "x3_"), ("x1_", "x1p5_")):
            if old in cell["master"] and cell["master"].replace(old, new) in masters:
                resize = (cell["name"], cell["master"].replace(old, new))
                break
        if resize:
            break
    if resize is None:
        raise CheckError(f"no other size for any cell of {victim['name']}")
    clock_pin = next(pin for pin, view in masters[flop["master"]]["pins"].items() if view["use"] == "CLOCK")
    group_nets = [net for net in design["nets"]
                  if all(inst in {cell["name"] for cell in cells} for inst, _ in design["nets"][net])]

    cases = [
        ("removed", f"{logic[0]['name']} removed", {"drop_cells": [logic[0]["name"]]}, options.json),
        ("resized", f"{resize[0]} made {resize[1]}", {"renames": dict([resize])}, options.json),
        ("group_removed", f"group {victim['name']} removed from DEF and list",
         {"drop_cells": [cell["name"] for cell in cells], "drop_nets": group_nets}, folder / "group_removed.json"),
        ("clock_open", f"{flop['name']}/{clock_pin} taken off its tie",
         {"drop_pins": [(flop["name"], clock_pin)]}, options.json),
    ]
    (folder / "group_removed.json").write_text(
        json.dumps([group for group in groups if group is not victim], indent=1))

    # With cells taken, the reach is not judged, so a taken cell resized
    # stands in for the removed group.
    if options.taken_cells:
        listed = {cell["name"]: cell["master"] for group in groups for cell in group["cells"]}
        other = None
        for taken in sorted(options.taken_cells):
            master = listed.get(taken, "")
            other = next((master.replace(old, new) for old, new in (("x1_", "x2_"), ("x2_", "x3_"))
                          if old in master and master.replace(old, new) in masters), None)
            if other:
                break
        if other is None:
            raise CheckError("no other size for any taken cell")
        cases[2] = ("taken_resized", f"taken {taken} made {other}", {"renames": {taken: other}}, options.json)

    command = [sys.executable, str(pathlib.Path(__file__).resolve()), "--lef", *options.lef]
    for key, attribute in (("--settings", "settings"), ("--prefix", "prefix"), ("--reach", "reach"),
                           ("--taken", "taken")):
        if getattr(options, attribute) is not None:
            command += [key, str(getattr(options, attribute))]
    results = []
    base = subprocess.run(command + ["--def", options.def_file, "--json", options.json],
                          capture_output=True, text=True)
    print(f"fault: {'base':<13} exit {base.returncode}  {last_line(base)}")
    results.append(base.returncode == 0)
    for stem, change, edits, groups_path in cases:
        target = folder / f"{stem}.def"
        edit_def(options.def_file, target, **edits)
        run = subprocess.run(command + ["--def", str(target), "--json", str(groups_path)],
                             capture_output=True, text=True)
        failed = run.returncode == 1 and "FAIL" in run.stdout
        results.append(failed)
        print(f"fault: {stem:<13} exit {run.returncode}  {change}")
        for line in run.stdout.splitlines():
            if line.startswith("  "):
                print(f"           {line.strip()}")
        if not failed:
            print(f"fault: {stem} was not caught")
    return all(results)


def last_line(run):
    lines = (run.stdout + run.stderr).strip().splitlines()
    return lines[-1] if lines else "(no output)"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks the spare-cell groups of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--json", required=True, help="spares.json of the placement step")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--prefix")
    parser.add_argument("--reach", type=float)
    parser.add_argument("--taken", help="JSON with the list 'taken' of spare cells that a change used")
    parser.add_argument("--fault", metavar="FOLDER",
                        help="write faulty copies into FOLDER and show that each fails")
    options = parser.parse_args()
    options.cells = options.tie_low = options.tie_high = None
    options.taken_cells = set()
    if options.taken:
        try:
            options.taken_cells = set(json.loads(pathlib.Path(options.taken).read_text())["taken"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"check_spares: FAIL: cannot read taken cells from {options.taken}: {error!r}")
            return 1
        if not options.taken_cells:
            print(f"check_spares: FAIL: {options.taken} lists no taken cell")
            return 1

    try:
        if options.fault:
            passed = run_faults(options)
            print("fault: every fault caught" if passed else "fault: FAIL")
            return 0 if passed else 1
        faults = run_check(options)
    except CheckError as error:
        print(f"check_spares: FAIL: {error}")
        return 1
    if faults:
        for fault in faults[:25]:
            print(f"  {fault}")
        if len(faults) > 25:
            print(f"  and {len(faults) - 25} more")
        print(f"check_spares: FAIL, {len(faults)} faults")
        return 1
    print("check_spares: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
