#!/usr/bin/env python3
# ============================================================================
# mutate_aligner.py : one byte-mask comparator of the aligner, mutated
# ============================================================================

import argparse
import pathlib
import re
import sys

MODULE  = "module xse_aligner ("
RENAMED = "module xse_aligner_mutant ("
MASK    = re.compile(r"^(\s*)base_mask\[j\]\s*=\s*\(4'\(j\) < offset\[0\]\);\s*$")


def mutated_line(indent, byte, change, bit):
    original = "(4'(j) < offset[0])"
    if change == "stuck1":
        value = f"(offset[0] | 4'b{1 << bit:04b})"
        mutant = f"(4'(j) < {value})"
    elif change == "stuck0":
        value = f"(offset[0] & 4'b{~(1 << bit) & 0xF:04b})"
        mutant = f"(4'(j) < {value})"
    else:
        mutant = f"!{original}"
    return f"{indent}base_mask[j]  = (j == {byte}) ? {mutant} : {original};\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--line", type=int, default=51)
    parser.add_argument("--byte", type=int, required=True, choices=range(16))
    parser.add_argument("--change", required=True, choices=["stuck0", "stuck1", "invert"])
    parser.add_argument("--bit", type=int, default=0, choices=range(4))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = pathlib.Path(args.rtl).read_text().splitlines(keepends=True)

    # The source must still read as the mutant was drawn on it
    modules = [n for n, text in enumerate(lines) if text.startswith(MODULE)]
    if len(modules) != 1:
        sys.exit(f"mutate_aligner: expected one '{MODULE}' in {args.rtl}, found {len(modules)}")
    match = MASK.match(lines[args.line - 1]) if args.line <= len(lines) else None
    if not match:
        sys.exit(f"mutate_aligner: {args.rtl}:{args.line} is not the byte-mask comparator")

    lines[modules[0]] = lines[modules[0]].replace(MODULE, RENAMED)
    lines[args.line - 1] = mutated_line(match.group(1), args.byte, args.change, args.bit)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(lines))
    print(f"mutate_aligner: {args.rtl}:{args.line} byte {args.byte} {args.change}"
          + ("" if args.change == "invert" else f" offset bit {args.bit}") + f" -> {out}")


if __name__ == "__main__":
    main()
