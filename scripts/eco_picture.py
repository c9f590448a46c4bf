#!/usr/bin/env python3
"""Picture of an ECO layout with the cells that the patch added, resized or moved marked."""

import argparse
import importlib.util
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("layout_picture", os.path.join(here, "layout_picture.py"))
picture = importlib.util.module_from_spec(spec)
spec.loader.exec_module(picture)
floorplan = picture.floorplan

NO_NETS = re.compile(r"^$")
# marks drawn bottom up, each a square of MARK um around the cell
KINDS = [
    ("added gate", 0xee7a1e),
    ("added buffer", 0x3a5fd0),
    ("added flop", 0xd81b1b),
    ("resized", 0x2e9e48),
    ("moved", 0x8e44ad),
]
MARK = 3.0


def classify(start, final, physical):
    """Changed cells of the final layout against the start, by kind."""
    before = {name: (master, x, y, orient) for name, master, x, y, orient in start}
    changes = []
    for name, master, x, y, orient in final:
        if physical.match(master):
            continue
        if name not in before:
            if re.match(r"^SDFH|^DFF", master):
                kind = "added flop"
            elif re.match(r"^(BUF|HB)", master):
                kind = "added buffer"
            else:
                kind = "added gate"
        elif before[name][0] != master:
            kind = "resized"
        elif before[name][1:] != (x, y, orient):
            kind = "moved"
        else:
            continue
        changes.append((kind, name, master, x, y))
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for the sizes")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--height", type=int, default=340)
    args = parser.parse_args()

    sizes = floorplan.read_lef_sizes(args.lef)
    _, start, _, _ = picture.read_def(args.start_def, NO_NETS)
    die, final, _, _ = picture.read_def(args.final_def, NO_NETS)
    changes = classify(start, final, picture.PHYSICAL)
    if not changes:
        sys.exit("eco_picture: the two layouts have the same cells in the same places")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    names = ["die", "other", "sram"] + [kind for kind, _ in KINDS] + ["text"]
    layer = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}
    x0, y0, x1, y1 = die
    top.shapes(layer["die"]).insert(picture.box(layout, x0, y0, x1, y1))

    # cells
    for name, master, x, y, orient in final:
        if picture.PHYSICAL.match(master) or master not in sizes:
            continue
        w, h = sizes[master]
        if picture.ORIENTATIONS.get(orient, 0) % 2:
            w, h = h, w
        kind = "sram" if master == args.macro else "other"
        top.shapes(layer[kind]).insert(picture.box(layout, x, y, x + w, y + h))

    # marks
    counts = {kind: 0 for kind, _ in KINDS}
    for kind, name, master, x, y in changes:
        counts[kind] += 1
        top.shapes(layer[kind]).insert(picture.box(layout, x - MARK / 2, y - MARK / 2, x + MARK / 2, y + MARK / 2))

    # legend below the die
    legend_y = y0 - 12.0
    legend_layers = []
    lx = x0
    for index, (kind, colour) in enumerate(KINDS):
        swatch = layout.layer(100 + index, 0)
        legend_layers.append((swatch, colour))
        top.shapes(swatch).insert(picture.box(layout, lx, legend_y - 2.0, lx + 4.0, legend_y + 2.0))
        label = f"{kind} ({counts[kind]})"
        text = db.Text(label, db.Trans(int((lx + 6.0) / layout.dbu), int(legend_y / layout.dbu)))
        text.valign = 1
        top.shapes(layer["text"]).insert(text)
        lx += 14.0 + 3.6 * len(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#%06x" % picture.TEXT_COLOUR)
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "4")
    view.set_config("apply-text-trans", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    colours = {"die": picture.DIE_COLOUR, "other": 0xdedede, "sram": picture.SRAM_COLOUR,
               "text": picture.TEXT_COLOUR}
    colours.update(dict(KINDS))
    nodes = [(layout.get_info(layer[name]), colours[name]) for name in names]
    nodes += [(layout.get_info(swatch), colour) for swatch, colour in legend_layers]
    for info, colour in nodes:
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = 4.0
    target = db.DBox(x0 - margin, legend_y - 6.0, x1 + margin, y1 + margin)
    view.save_image_with_options(args.output, args.width, args.height, 0, 2, 0, target, False)
    print("eco_picture: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
