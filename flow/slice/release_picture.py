#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_picture.py
# Picture of a release ECO's new cells over the slice
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "common"))
from def_reader import read_def  # noqa: E402

# Layer, fill colour and frame colour of each kind of shape
KINDS = {
    "die":   (1, 0xffffff, 0x000000),
    "cell":  (2, 0xb8c4d0, 0xb8c4d0),
    "macro": (3, 0x6d8299, 0x3b4d61),
    "new":   (4, 0xe0301e, 0xa01e10),
    "flop":  (5, 0xf2a900, 0x9c6d00),
    "decap": (6, 0xcfe8c8, 0xcfe8c8),
}
MARK_UM = 2.4


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--decap", action="store_true", help="draw decap cells too")
    args = parser.parse_args()

    base = read_def(args.base)
    design = read_def(args.def_path)
    sizes = macro_sizes(args.lef)
    skipped = re.compile(r"^(FILLER|TAPCELL|DECAP)")
    added = [name for name, component in design.components.items()
             if name not in base.components and not skipped.match(component.master)]
    if not added:
        print("release_picture: the layout adds no cell to its base")
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("meq_slice")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}

    x0, y0, x1, y1 = design.die
    top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))

    # Logic cells, macros and decap
    for name, component in design.components.items():
        is_decap = args.decap and component.master.startswith("DECAP")
        if skipped.match(component.master) and not is_decap:
            continue
        if component.master not in sizes:
            print(f"release_picture: no LEF size for {component.master}")
            return 1
        width, height = sizes[component.master]
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(component.x, component.y, component.x + round(width * design.units),
                     component.y + round(height * design.units))
        if is_decap:
            kind = "decap"
        elif re.search(r"_ASAP7_75t_(R|L|SL)$", component.master):
            kind = "cell"
        else:
            kind = "macro"
        top.shapes(layers[kind]).insert(box)

    # New cells as marks large enough to see at the slice's scale
    half = round(MARK_UM * design.units / 2)
    for name in added:
        component = design.components[name]
        centre = db.Point(component.x, component.y)
        kind = "flop" if component.master.startswith("SDF") else "new"
        top.shapes(layers[kind]).insert(db.Box(centre.x - half, centre.y - half,
                                               centre.x + half, centre.y + half))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for kind, (number, fill, frame) in KINDS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1 if kind in ("die", "macro") else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (y1 - y0) / (x1 - x0)) + 20
    view.save_image(args.out, args.width, height)

    flops = sum(1 for name in added if design.components[name].master.startswith("SDF"))
    print(f"release_picture: {len(added)} new cells, {flops} of them flops, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
