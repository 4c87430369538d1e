#!/usr/bin/env python3
# ============================================================================
# compare_release.py : rebuilt views against a release
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import sys


def read_sums(path):
    sums = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})\s+(\S+)", line.strip())
        if not match:
            sys.exit(f"compare_release: {path}:{number}: cannot read '{line}'")
        sums[match.group(2)] = match.group(1)
    if not sums:
        sys.exit(f"compare_release: {path} holds no sums")
    return sums


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare_sums(sums_path, files):
    sums = read_sums(sums_path)
    given = {}
    for item in files:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"compare_release: --file wants NAME=PATH, not '{item}'")
        given[name] = path
    failed = 0
    for name in sorted(set(sums) | set(given)):
        if name not in given:
            print(f"compare_release: {name} is in the release but was not given")
            failed = 1
        elif name not in sums:
            print(f"compare_release: {name} is not in the release")
            failed = 1
        elif not pathlib.Path(given[name]).is_file():
            print(f"compare_release: {given[name]} does not exist")
            failed = 1
        else:
            actual = file_sum(given[name])
            same = actual == sums[name]
            print(f"compare_release: {name:24s} {actual[:16]} {'equals' if same else 'DIFFERS from'} the release")
            failed |= not same
    return failed


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------
def lef_pins(path):
    pins = {}
    name = None
    body = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and name is None:
            name = words[1]
            body = []
        elif name is not None and words[:2] == ["END", name]:
            pins[name] = body
            name = None
        elif name is not None:
            body.append(" ".join(words))
    if name is not None:
        sys.exit(f"compare_release: {path}: pin {name} has no END")
    return pins


def compare_pins(old_path, new_path):
    old = lef_pins(old_path)
    new = lef_pins(new_path)
    if not old:
        sys.exit(f"compare_release: {old_path} holds no pins")
    return compare_pin_sets(old, new, old_path, new_path)


def compare_pin_sets(old, new, old_path, new_path):
    failed = 0
    for name in sorted(set(old) | set(new)):
        if name not in new:
            print(f"compare_release: pin {name} is missing from {new_path}")
            failed = 1
        elif name not in old:
            print(f"compare_release: pin {name} is new in {new_path}")
            failed = 1
        elif old[name] != new[name]:
            print(f"compare_release: pin {name} differs")
            failed = 1
    if not failed:
        print(f"compare_release: all {len(old)} pins of {new_path} equal those of {old_path}")
    return failed


# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------
def lef_shape(path):
    macros = []
    shape = []
    macro = None
    pin = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if macro is None:
            if words[0] == "MACRO":
                macro = words[1]
                macros.append(macro)
        elif pin is not None:
            if words[:2] == ["END", pin]:
                pin = None
        elif words[0] == "PIN":
            pin = words[1]
        elif words[:2] == ["END", macro]:
            macro = None
        elif words[0] in ("SIZE", "ORIGIN"):
            shape.append(" ".join(words))
    if len(macros) != 1:
        sys.exit(f"compare_release: {path} holds {len(macros)} macros, not one")
    if not any(line.startswith("SIZE ") for line in shape):
        sys.exit(f"compare_release: {path}: macro {macros[0]} has no SIZE")
    return macros[0], shape


def write_pin_table(lef_path, table_path):
    if not pathlib.Path(lef_path).is_file():
        sys.exit(f"compare_release: {lef_path} does not exist")
    macro, shape = lef_shape(lef_path)
    pins = lef_pins(lef_path)
    if not pins:
        sys.exit(f"compare_release: {lef_path} holds no pins")
    lines = [f"# Generated by: python3 scripts/compare_release.py --write-pins {lef_path} {table_path}",
             f"# sha256 of {lef_path}: {file_sum(lef_path)}",
             f"MACRO {macro}"]
    lines += [f"  {line}" for line in shape]
    for name, body in pins.items():
        lines.append(f"  PIN {name}")
        lines += [f"    {line}" for line in body]
        lines.append(f"  END {name}")
    lines.append(f"END {macro}")
    pathlib.Path(table_path).write_text("\n".join(lines) + "\n")
    print(f"compare_release: {len(pins)} pins of {lef_path} written to {table_path}")


# The table is read strictly, so that a damaged one cannot pass as empty.
def read_pin_table(path):
    if not pathlib.Path(path).is_file():
        sys.exit(f"compare_release: {path} does not exist")
    macro = None
    closed = False
    shape = []
    pins = {}
    pin = None
    body = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if pin is not None:
            if words == ["END", pin]:
                pins[pin] = body
                pin = None
            else:
                body.append(" ".join(words))
        elif macro is None and len(words) == 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro is not None and not closed and words[0] in ("SIZE", "ORIGIN"):
            shape.append(" ".join(words))
        elif macro is not None and not closed and len(words) == 2 and words[0] == "PIN" and words[1] not in pins:
            pin = words[1]
            body = []
        elif macro is not None and not closed and words == ["END", macro]:
            closed = True
        else:
            sys.exit(f"compare_release: {path}:{number}: cannot read '{line}'")
    if pin is not None:
        sys.exit(f"compare_release: {path}: pin {pin} has no END")
    if not closed:
        sys.exit(f"compare_release: {path}: the macro has no END")
    if not pins:
        sys.exit(f"compare_release: {path} holds no pins")
    if not any(line.startswith("SIZE ") for line in shape):
        sys.exit(f"compare_release: {path} has no SIZE")
    return shape, pins


def compare_pin_table(table_path, lef_path):
    shape, old = read_pin_table(table_path)
    if not pathlib.Path(lef_path).is_file():
        sys.exit(f"compare_release: {lef_path} does not exist")
    _, new_shape = lef_shape(lef_path)
    new = lef_pins(lef_path)
    failed = 0
    if new_shape != shape:
        print(f"compare_release: {lef_path} gives '{' '.join(new_shape)}', {table_path} '{' '.join(shape)}'")
        failed = 1
    else:
        print(f"compare_release: {' '.join(shape)} as in {table_path}")
    failed |= compare_pin_sets(old, new, table_path, lef_path)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sums")
    parser.add_argument("--file", nargs="*", default=[])
    parser.add_argument("--lef-pins", nargs=2, metavar=("RELEASED", "NEW"))
    parser.add_argument("--write-pins", nargs=2, metavar=("LEF", "TABLE"))
    parser.add_argument("--pin-table", nargs=2, metavar=("TABLE", "LEF"))
    args = parser.parse_args()
    if not (args.sums or args.lef_pins or args.write_pins or args.pin_table):
        sys.exit("compare_release: give --sums, --lef-pins, --write-pins or --pin-table")
    if args.write_pins:
        write_pin_table(*args.write_pins)
    failed = 0
    if args.sums:
        failed |= compare_sums(args.sums, args.file)
    if args.lef_pins:
        failed |= compare_pins(*args.lef_pins)
    if args.pin_table:
        failed |= compare_pin_table(*args.pin_table)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
