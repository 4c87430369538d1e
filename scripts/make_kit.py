#!/usr/bin/env python3
# ============================================================================
# make_kit.py : builds the run-time ASAP7 cell and macro set
# ============================================================================
"""Copy the views that the flow needs from the platform into one folder.

Macros come only from the list given, and a withdrawn macro is refused even
if it is asked for. The fakeram views are typical only, so the same Liberty
file stands for each corner (the constraints derate the macros by 10%).
"""

import argparse
import gzip
import pathlib
import shutil
import sys

CORNERS = ("SS", "TT", "FF")
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
GROUPS = (
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
)


def copy_liberty(source, target):
    # Tools read plain text faster than a second gunzip per step.
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--withdrawn", nargs="*", default=[])
    parser.add_argument("--vts", nargs="+", default=["LVT", "SLVT", "RVT"])
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    out = pathlib.Path(args.out)
    refused = sorted(set(args.macros) & set(args.withdrawn))
    if refused:
        sys.exit(f"make_kit: withdrawn macro requested: {' '.join(refused)}")

    if out.exists():
        shutil.rmtree(out)
    (out / "lef").mkdir(parents=True)
    for corner in CORNERS:
        (out / "lib" / corner).mkdir(parents=True)

    # technology and cell views
    tech_lef = out / "lef" / "asap7_tech.lef"
    shutil.copyfile(platform / "lef" / "asap7_tech_1x_201209.lef", tech_lef)
    cell_lefs = []
    for vt in args.vts:
        source = platform / "lef" / f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef"
        target = out / "lef" / source.name
        shutil.copyfile(source, target)
        cell_lefs.append(target)

    cell_libs = {corner: [] for corner in CORNERS}
    for corner in CORNERS:
        for vt in args.vts:
            for group, stamp, suffix in GROUPS:
                name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{stamp}"
                target = out / "lib" / corner / f"{name}.lib"
                copy_liberty(platform / "lib" / "NLDM" / f"{name}{suffix}", target)
                cell_libs[corner].append(target)

    # macros
    macro_lefs = []
    macro_libs = {corner: [] for corner in CORNERS}
    macro_gds = []
    for macro in args.macros:
        lef = platform / "lef" / f"{macro}.lef"
        lib = platform / "lib" / "NLDM" / f"{macro}.lib"
        if not lef.is_file() or not lib.is_file():
            sys.exit(f"make_kit: no views for macro {macro}")
        target = out / "lef" / lef.name
        shutil.copyfile(lef, target)
        macro_lefs.append(target)
        for corner in CORNERS:
            target = out / "lib" / corner / lib.name
            shutil.copyfile(lib, target)
            macro_libs[corner].append(target)
        gds = platform / "gds" / f"{macro}.gds"
        if gds.is_file():
            (out / "gds").mkdir(exist_ok=True)
            shutil.copyfile(gds, out / "gds" / gds.name)
            macro_gds.append(out / "gds" / gds.name)

    # make include
    def words(paths):
        return " \\\n    ".join(str(path) for path in paths)

    lines = [
        f"export KIT_TECH_LEF   := {tech_lef}",
        f"export KIT_CELL_LEFS  := {words(cell_lefs)}",
        f"export KIT_MACRO_LEFS := {words(macro_lefs)}",
        f"export KIT_MACRO_GDS  := {words(macro_gds)}",
        f"export KIT_MACROS     := {' '.join(args.macros)}",
    ]
    for corner in CORNERS:
        lines.append(f"export KIT_LIBS_{corner} := {words(cell_libs[corner] + macro_libs[corner])}")
        lines.append(f"export KIT_MACRO_LIBS_{corner} := {words(macro_libs[corner])}")
    (out / "kit.mk").write_text("\n".join(lines) + "\n")
    print(f"make_kit: {len(args.macros)} macros, {len(args.vts)} flavours, corners {' '.join(CORNERS)} in {out}")


if __name__ == "__main__":
    main()
