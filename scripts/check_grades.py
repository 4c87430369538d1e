#!/usr/bin/env python3
"""Checks that the two speed grades' files differ only where the grade does.

The design files must be equal but for the clock periods, which must be the
grade's (1 GHz: 1.0 and 2.0 ns; 900 MHz: 1.111 and 2.222 ns). The sign-off
configurations must name in every mode the grade (XSE_GRADE) that their
design file and locked limits are for, and be equal in every other part but
their name, include, design and goals: the same files, scan, crossings,
macros and power sources, since both judge one layout.
"""
import argparse
import json
import sys
import tomllib

GRADES = {"1ghz": (1.0, 2.0), "900mhz": (1.111, 2.222)}
OWN_KEYS = ("name", "include", "design", "goal", "mode")


def fail(message):
    print(f"check_grades: {message}")
    sys.exit(1)


def periods(design):
    return tuple(clock["period_ns"] for clock in design["clocks"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", nargs="+", required=True, help="design files")
    parser.add_argument("--config", nargs="+", required=True, help="sign-off configurations")
    args = parser.parse_args()

    designs = {path: json.load(open(path)) for path in args.design}
    stripped = []
    for path, design in designs.items():
        copy = json.loads(json.dumps(design))
        for clock in copy["clocks"]:
            clock.pop("period_ns")
            clock.pop("target_ns")
        stripped.append(copy)
        for clock in design["clocks"]:
            if clock["period_ns"] != clock["target_ns"]:
                fail(f"{path}: clock {clock['port']} has period {clock['period_ns']} and target {clock['target_ns']}")
    if any(copy != stripped[0] for copy in stripped[1:]):
        fail(f"{' and '.join(args.design)} differ beyond their clock periods")

    configs = {path: tomllib.load(open(path, "rb")) for path in args.config}
    rest = []
    seen = set()
    for path, config in configs.items():
        grades = {mode.get("vars", {}).get("XSE_GRADE") for mode in config["mode"]}
        if len(grades) != 1 or None in grades:
            fail(f"{path}: its modes name the grades {sorted(map(str, grades))}, not one XSE_GRADE")
        grade = grades.pop()
        if grade not in GRADES:
            fail(f"{path}: XSE_GRADE {grade} is not one of {sorted(GRADES)}")
        if grade in seen:
            fail(f"{path}: a second configuration of grade {grade}")
        seen.add(grade)
        design = config["design"]
        if design not in designs:
            fail(f"{path}: design file {design} is not among {args.design}")
        if periods(designs[design]) != GRADES[grade]:
            fail(f"{path}: grade {grade} with {design}, whose periods are {periods(designs[design])}")
        limits = tomllib.load(open(config["include"], "rb"))
        func = {clock["name"]: clock["period_ns"] for clock in limits["timing"]["clock"] if "func" in clock.get("modes", [])}
        if (func.get("clk"), func.get("axil_clk")) != GRADES[grade]:
            fail(f"{path}: grade {grade} includes {config['include']}, whose func periods are {func}")
        for mode in config["mode"]:
            names = {key for key in mode if key != "vars"}
            if names != {"name", "sdc"}:
                fail(f"{path}: mode {mode['name']} has keys {sorted(names)}")
        rest.append({key: value for key, value in config.items() if key not in OWN_KEYS})
        rest[-1]["mode"] = [{"name": mode["name"], "sdc": mode["sdc"]} for mode in config["mode"]]
    for path, other in zip(args.config[1:], rest[1:]):
        if other != rest[0]:
            keys = sorted(key for key in set(other) | set(rest[0]) if other.get(key) != rest[0].get(key))
            fail(f"{path} and {args.config[0]} differ in {', '.join(keys)}")
    print(f"check_grades: {len(designs)} design files and {len(configs)} configurations agree on grades "
          f"{', '.join(sorted(seen))}")


if __name__ == "__main__":
    main()
