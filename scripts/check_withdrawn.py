#!/usr/bin/env python3
# ============================================================================
# check_withdrawn.py : fails a netlist or DEF that names a withdrawn macro
# ============================================================================

import pathlib
import sys

WITHDRAWN = ("fakeram7_256x256",)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_withdrawn.py FILE...")
    failed = False
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        try:
            text = path.read_text(errors="replace")
        except OSError as error:
            print(f"check_withdrawn: cannot read {path}: {error}")
            failed = True
            continue
        if not text.strip():
            print(f"check_withdrawn: {path} is empty")
            failed = True
            continue
        for macro in WITHDRAWN:
            count = text.count(macro)
            if count:
                print(f"check_withdrawn: {path} names the withdrawn macro {macro} ({count} times)")
                failed = True
    if failed:
        sys.exit(1)
    print(f"check_withdrawn: {len(sys.argv) - 1} files clean")


if __name__ == "__main__":
    main()
