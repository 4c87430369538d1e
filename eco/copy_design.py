#!/usr/bin/env python3
# ============================================================================
# copy_design.py : design.json of the patched copy
# ============================================================================

import argparse
import json
import pathlib
import sys


# Sources, benches and includes move into the copy; data files stay.
def relocate(design, prefix):
    moved = dict(design)
    moved["files"] = [f"{prefix}/{name}" for name in design["files"]]
    moved["inc"] = [f"{prefix}/{name}" for name in design.get("inc") or []]
    bench = dict(design["bench"])
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["inc"] = [f"{prefix}/{name}" for name in bench.get("inc") or []]
    moved["bench"] = bench
    if design.get("model"):
        moved["model"] = f"{prefix}/{design['model']}"
    flow = dict(design.get("flow") or {})
    if flow:
        flow["config"] = f"{prefix}/{flow['config']}"
        flow["sdc"] = [f"{prefix}/{name}" for name in flow["sdc"]]
        moved["flow"] = flow
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = json.loads(pathlib.Path(args.design).read_text())
        moved = relocate(design, args.prefix.rstrip("/"))
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"copy_design: cannot read {args.design}: {error!r}")

    missing = [name for name in moved["files"] + moved["bench"]["files"] if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit(f"copy_design: missing in the copy: {' '.join(missing)}")
    pathlib.Path(args.out).write_text(json.dumps(moved, indent=2) + "\n")


if __name__ == "__main__":
    main()
