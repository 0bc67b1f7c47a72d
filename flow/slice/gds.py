#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py
# Final DEF merged with the cell layouts into GDS
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(str(path))
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--tech", required=True, type=pathlib.Path)
    parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--gds", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--empty", default="^$", help="cells that may stay without layout")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # ========================================================================
    # DEF with the macros taken from the cell layouts
    # ========================================================================

    technology = db.Technology()
    technology.load(str(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [str(path.resolve()) for path in args.lef]
    gds_files = [path for path in args.gds if path.exists()]
    config.macro_layout_files = [str(path.resolve()) for path in gds_files]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(args.def_file), options)

    # ========================================================================
    # Cells without a layout
    # ========================================================================

    # Macros that no GDS holds keep an empty cell, since their LEF
    # obstructions would otherwise be drawn as metal
    drawn = set()
    for path in gds_files:
        drawn |= cell_names(path)
    macros = set()
    for path in args.lef:
        macros |= set(re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M))
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in used if name in macros and name not in drawn)
    allowed = re.compile(args.empty)
    refused = [name for name in missing if not allowed.match(name)]
    if refused:
        sys.exit(f"gds.py: no layout for {', '.join(refused)}")
    for name in missing:
        layout.cell(name).clear_shapes()
        print(f"gds.py: {name} left empty")

    layout.write(str(args.out))
    print(f"gds.py: {args.out} with {len(used)} cells, {len(missing)} empty")


if __name__ == "__main__":
    main()
