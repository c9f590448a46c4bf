#!/usr/bin/env python3
"""Small picture of a routed layout for the README: SRAM row, registers by unit, clock trunk and pins."""

import argparse
import importlib.util
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("check_floorplan", os.path.join(here, "check_floorplan.py"))
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

# Registers keep their RTL names; the rest of the logic is named by synthesis and repair.
UNITS = [
    ("lanes", re.compile(r"^lane\["), 0x2e9e48),
    ("switches", re.compile(r"^switches\."), 0xe0a800),
    ("banks", re.compile(r"^bank\["), 0x3a5fd0),
    ("egress", re.compile(r"^egress\["), 0xc8368f),
    ("update engine", re.compile(r"^(engine\.|reset_register)"), 0xee7a1e),
]
OTHER_COLOUR = 0xc4c4c4
SRAM_COLOUR = 0x8a8a8a
DIE_COLOUR = 0xf2f2f2
TRUNK_COLOUR = 0xd81b1b
TAP_NET_COLOUR = 0xf08080
TEXT_COLOUR = 0x202020
# pins take the colour of the unit behind them
PIN_GROUPS = [
    (re.compile(r"^lookup_"), "lanes"),
    (re.compile(r"^egress_"), "egress"),
    (re.compile(r"^(config_|rst_n)"), "update engine"),
    (re.compile(r"^clk$"), "trunk"),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|PHY_EDGE)")
ORIENTATIONS = {"N": 0, "S": 2, "FN": 4, "FS": 6, "E": 1, "W": 3, "FE": 5, "FW": 7}

# layers of the picture, drawn bottom up
LAYERS = ["die", "other", *[name for name, _, _ in UNITS], "sram", "tap_nets", "trunk", "pins",
          *[f"pins {name}" for name, _, _ in UNITS], "pins trunk", "text"]


def read_def(path, clock_nets):
    """Die, placed components, pins and the routed wires of the named clock nets from a DEF."""
    units = 1000.0
    die = None
    components = []
    pins = {}
    wires = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    die = [n / units for n in numbers[:4]]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = ""
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            if section == "COMPONENTS":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if match:
                    components.append((parts[1].replace("\\", ""), parts[2], int(match.group(1)) / units,
                                       int(match.group(2)) / units, match.group(3)))
            elif section == "PINS":
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                use = re.search(r"\+ USE (\w+)", statement)
                if layer and place and not (use and use.group(1) in ("POWER", "GROUND")):
                    x1, y1, x2, y2 = (int(n) for n in layer.groups()[1:])
                    px, py = int(place.group(1)), int(place.group(2))
                    pins[parts[1]] = ((px + (x1 + x2) / 2) / units, (py + (y1 + y2) / 2) / units)
            elif section == "NETS" and clock_nets.match(parts[1]):
                segments = []
                for piece in re.split(r"\bNEW\b|\+ ROUTED", statement)[1:]:
                    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece)
                    if len(points) != 2 or "RECT" in piece:
                        continue
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    segments.append([int(v) / units for v in (x1, y1, x2, y2)])
                wires[parts[1]] = segments
            statement = ""
    if die is None or not components:
        sys.exit(f"layout_picture: no die or components in {path}")
    return die, components, pins, wires


def box(layout, x1, y1, x2, y2):
    return db.Box(int(round(x1 / layout.dbu)), int(round(y1 / layout.dbu)),
                  int(round(x2 / layout.dbu)), int(round(y2 / layout.dbu)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for the sizes")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--height", type=int, default=320)
    args = parser.parse_args()

    sizes = floorplan.read_lef_sizes(args.lef)
    clock_nets = re.compile(r"^(clk$|clock_(trunk|root|tap))")
    die, components, pins, wires = read_def(args.def_file, clock_nets)
    if not any(name.startswith("clock_trunk") for name in wires):
        sys.exit("layout_picture: no clock_trunk nets in the DEF")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layer = {name: layout.layer(index + 1, 0) for index, name in enumerate(LAYERS)}
    x0, y0, x1, y1 = die
    top.shapes(layer["die"]).insert(box(layout, x0, y0, x1, y1))

    # cells
    counts = {name: 0 for name, _, _ in UNITS}
    counts["other"] = 0
    srams = []
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master) or master not in sizes:
            continue
        w, h = sizes[master]
        if ORIENTATIONS.get(orient, 0) % 2:
            w, h = h, w
        if master == args.macro:
            srams.append((name, x, y, w, h))
            top.shapes(layer["sram"]).insert(box(layout, x, y, x + w, y + h))
            continue
        kind = next((unit for unit, pattern, _ in UNITS if pattern.match(name)), "other")
        counts[kind] += 1
        top.shapes(layer[kind]).insert(box(layout, x, y, x + w, y + h))

    # bank numbers on the SRAMs
    for name, x, y, w, h in srams:
        match = re.search(r"bank\[(\d+)\]", name)
        if match:
            text = db.Text(match.group(1), db.Trans(int((x + w / 2) / layout.dbu), int((y + h / 2) / layout.dbu)))
            text.halign, text.valign = 1, 1
            top.shapes(layer["text"]).insert(text)

    # clock trunk and the tap nets below it
    for net, segments in wires.items():
        kind = "tap_nets" if net.startswith("clock_tap") else "trunk"
        path_width = int((1.2 if kind == "trunk" else 0.5) / layout.dbu)
        for sx1, sy1, sx2, sy2 in segments:
            points = [db.Point(int(sx1 / layout.dbu), int(sy1 / layout.dbu)),
                      db.Point(int(sx2 / layout.dbu), int(sy2 / layout.dbu))]
            top.shapes(layer[kind]).insert(db.Path(points, path_width, path_width // 2, path_width // 2))

    # pins as ticks outside their edge
    tick = 2.5
    half = 0.4
    for name, (px, py) in pins.items():
        gaps = {"north": y1 - py, "south": py - y0, "west": px - x0, "east": x1 - px}
        edge = min(gaps, key=gaps.get)
        if edge == "north":
            shape = box(layout, px - half, y1, px + half, y1 + tick)
        elif edge == "south":
            shape = box(layout, px - half, y0 - tick, px + half, y0)
        elif edge == "west":
            shape = box(layout, x0 - tick, py - half, x0, py + half)
        else:
            shape = box(layout, x1, py - half, x1 + tick, py + half)
        group = next((f"pins {unit}" for pattern, unit in PIN_GROUPS if pattern.match(name)), "pins")
        top.shapes(layer[group]).insert(shape)

    # legend below the die
    legend = [(unit, colour) for unit, _, colour in UNITS] + [
        ("other logic", OTHER_COLOUR), ("SRAM", SRAM_COLOUR), ("clock trunk", TRUNK_COLOUR)]
    # The labels are drawn at a fixed size of about 3.6 um a character at this scale.
    legend_y = y0 - 12.0
    legend_layers = []
    lx = x0
    for index, (label, colour) in enumerate(legend):
        swatch = layout.layer(100 + index, 0)
        legend_layers.append((swatch, colour))
        top.shapes(swatch).insert(box(layout, lx, legend_y - 2.0, lx + 4.0, legend_y + 2.0))
        text = db.Text(label, db.Trans(int((lx + 6.0) / layout.dbu), int(legend_y / layout.dbu)))
        text.valign = 1
        top.shapes(layer["text"]).insert(text)
        lx += 14.0 + 3.6 * len(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#%06x" % TEXT_COLOUR)
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "4")
    view.set_config("apply-text-trans", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    colours = {"die": DIE_COLOUR, "other": OTHER_COLOUR, "sram": SRAM_COLOUR, "tap_nets": TAP_NET_COLOUR,
               "trunk": TRUNK_COLOUR, "pins": 0x404040, "text": TEXT_COLOUR}
    colours.update({unit: colour for unit, _, colour in UNITS})
    colours.update({f"pins {unit}": colour for unit, _, colour in UNITS})
    colours["pins trunk"] = TRUNK_COLOUR
    nodes = [(layout.get_info(layer[name]), colours[name]) for name in LAYERS]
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
    print("layout_picture: " + ", ".join(f"{name} {count}" for name, count in counts.items())
          + f", {len(srams)} SRAMs, {len(pins)} pins, {sum(len(s) for s in wires.values())} clock wire segments")


if __name__ == "__main__":
    main()
