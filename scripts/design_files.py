#!/usr/bin/env python3
# ============================================================================
# design_files.py : prints a design.json key for make
# ============================================================================

import json
import pathlib
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_files.py DESIGN_JSON files|top|inc")
    path = pathlib.Path(sys.argv[1])
    try:
        design = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"design_files: cannot read {path}: {error}")
    value = design.get(sys.argv[2])
    if not value:
        sys.exit(f"design_files: {path} has no {sys.argv[2]}")
    missing = [name for name in (value if isinstance(value, list) else []) if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit(f"design_files: missing sources: {' '.join(missing)}")
    print(" ".join(value) if isinstance(value, list) else value)


if __name__ == "__main__":
    main()
