#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream.py
# GDS of the routed tile with kit cells as instances
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

VTS = ("R", "L", "SL")
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The technology names its LEF relative to the DEF's folder, so the
    # files are given in full to keep every via
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
                       [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")

    # ========================================================================
    # Kit cells
    # ========================================================================

    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in VTS:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # ========================================================================
    # Pins
    # ========================================================================

    # DEF pins arrive on the pin datatype alone; the same shapes go onto the
    # drawn datatype too, so that the top's wires meet metal at every pin
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each(db.Shapes.SRegions):
            top.shapes(drawn).insert(shape.polygon)
            copied += 1
    if copied == 0:
        sys.exit("stream: no pin shapes found")

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(arguments.top).copy_tree(top)
    empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
    orphans = [cell.name for cell in output.each_cell()
               if cell.name != arguments.top and cell.parent_cells() == 0]
    if empty or orphans:
        sys.exit(f"stream: {len(empty)} cells without layout ({' '.join(empty[:5])}), "
                 f"{len(orphans)} orphan cells")

    output.write(arguments.out)
    print(f"stream: {arguments.out}, {sum(1 for _ in output.each_cell())} cells, {copied} pin shapes drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
