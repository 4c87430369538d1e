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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sums")
    parser.add_argument("--file", nargs="*", default=[])
    parser.add_argument("--lef-pins", nargs=2, metavar=("RELEASED", "NEW"))
    args = parser.parse_args()
    if not args.sums and not args.lef_pins:
        sys.exit("compare_release: give --sums or --lef-pins")
    failed = 0
    if args.sums:
        failed |= compare_sums(args.sums, args.file)
    if args.lef_pins:
        failed |= compare_pins(*args.lef_pins)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
