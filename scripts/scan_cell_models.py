#!/usr/bin/env python3
# ============================================================================
# scan_cell_models.py : L and SL copies of the kit's cell models
# ============================================================================

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
    parser.add_argument("--skip", nargs="*", default=["dff.v"], help="stand-ins that redefine kit cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(path for path in pathlib.Path(args.models).glob("*.v") if path.name not in args.skip)
    if not sources:
        sys.exit(f"scan_cell_models: no models in {args.models}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The kit models RVT cells only, and the other flavours share their logic,
    # so only the names change. The primitives stay, since every file of the
    # kit already repeats them.
    written = []
    for flavour in args.flavours:
        for source in sources:
            text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", source.read_text())
            target = out / f"{source.stem}_{flavour}.v"
            target.write_text(text)
            written.append(target)

    (out / "models.f").write_text("".join(f"{path}\n" for path in sources + written))
    print(f"scan_cell_models: {len(sources)} kit files, {len(written)} copies in {out}")


if __name__ == "__main__":
    main()
