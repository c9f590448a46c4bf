#!/usr/bin/env python3
"""Holds a placed DEF of the multicast table to its floorplan and scan targets."""

import argparse
import bisect
import os
import re
import sys
import tomllib
from collections import defaultdict

VERTICAL_PIN_LAYERS = {"M3", "M5", "M7"}
HORIZONTAL_PIN_LAYERS = {"M2", "M4", "M6"}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
EPSILON = 1e-6
# row height and M4 pitch both divide it
SRAM_ROW_GRID = 2.16
M4_PITCH = 0.048


def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            lines = iter(handle)
            for line in lines:
                # a braced list may run over several lines
                while line.count("{") > line.count("}"):
                    line = line.rstrip("\n") + " " + next(lines).strip()
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if not match:
                    continue
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
                values[match.group(1)] = value
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        section = None
        body = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section:
                    if words[0] == "END" and len(words) > 1 and words[1] == section:
                        self._section(section, body)
                        section, body = None, []
                    else:
                        body.append(line)
                    continue
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    self.die = [n / self.units for n in numbers[:4]]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    self.rows.append((x / self.units, y / self.units,
                                      (x + count * step) / self.units))

    def _section(self, section, body):
        for statement in statements(body):
            words = statement.split()
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                entry = {"master": words[2], "status": None, "x": None, "y": None,
                         "orient": None, "halo": None}
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if match:
                    entry.update(status=match.group(1), x=int(match.group(2)) / self.units,
                                 y=int(match.group(3)) / self.units, orient=match.group(4))
                match = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
                if match:
                    entry["halo"] = [int(n) / self.units for n in match.groups()]
                self.components[words[1]] = entry
            elif section == "PINS":
                use = re.search(r"\+ USE (\w+)", statement)
                ports = []
                for port in statement.split("+ PORT")[1:] or [statement]:
                    layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", port)
                    for layer, x1, y1, x2, y2 in layers:
                        if place:
                            px, py = int(place.group(1)), int(place.group(2))
                            box = [(px + int(x1)) / self.units, (py + int(y1)) / self.units,
                                   (px + int(x2)) / self.units, (py + int(y2)) / self.units]
                        else:
                            box = None
                        ports.append((layer, box))
                self.pins[words[1]] = {"use": use.group(1) if use else "SIGNAL", "ports": ports}
            elif section == "BLOCKAGES":
                box = [int(n) / self.units for n in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])[:4]]
                kind = "placement" if words[1] == "PLACEMENT" else "routing"
                soft = "+ SOFT" in statement or "+ PARTIAL" in statement
                self.blockages.append({"kind": kind, "soft": soft, "box": box})
            elif section == "NETS":
                head = statement.split(" + ", 1)[0]
                self.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)


def overlap(a, b):
    return (a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON
            and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON)


def bank_number(name):
    match = re.search(r"bank\D*(\d+)", name) or re.search(r"(\d+)", name)
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check(args):
    settings = read_settings(args.settings)
    platform = settings["platform_dir"]
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
            for vt in settings["vt_flavors"].split()]
    lefs.append(os.path.join(platform, "lef", settings["macro_master"] + ".lef"))
    sizes = read_lef_sizes(lefs)
    macro_master = settings["macro_master"]
    tap_master = settings["tap_master"]
    report = Report()

    floorplan = Def(args.floorplan)
    placed = Def(args.placed) if args.placed != args.floorplan else floorplan

    # outline and utilization at the floorplan
    core = [min(r[0] for r in floorplan.rows), min(r[1] for r in floorplan.rows),
            max(r[2] for r in floorplan.rows), max(r[1] for r in floorplan.rows) + sizes[tap_master][1]]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    used = 0.0
    for entry in floorplan.components.values():
        if entry["master"] != tap_master:
            width, height = sizes.get(entry["master"], (0.0, 0.0))
            used += width * height
    utilization = used / (core_width * core_height)
    fixed = settings.get("core_size", "").split()
    if fixed:
        # a fixed outline: the core must be the given size, and the utilization is what follows
        width, height = (float(value) for value in fixed)
        report.item("core_size", abs(core_width - width) <= 0.01 and abs(core_height - height) <= 0.01,
                    f"{core_width:.2f} x {core_height:.2f} um core, fixed at {width:.2f} x {height:.2f}; "
                    f"utilization {100 * utilization:.2f}%")
    else:
        target = float(settings["utilization"])
        report.item("utilization", abs(utilization - target) <= args.tolerance,
                    f"{100 * utilization:.2f}% of a {core_width:.2f} x {core_height:.2f} um core, "
                    f"target {100 * target:.0f}% within {100 * args.tolerance:.1f} points")
        aspect = core_width / core_height
        report.item("aspect", abs(aspect / float(settings["aspect_ratio"]) - 1) <= 0.01,
                    f"width over height {aspect:.3f}")
    die = placed.die
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    report.item("die_margin", all(0 < m <= 5 for m in margins),
                "core to die " + " ".join(f"{m:.2f}" for m in margins) + " um")
    if "die_height_plan" in settings:
        want = float(settings["die_height_plan"])
        height = die[3] - die[1]
        report.item("die_height", abs(height - want) < 0.001, f"{height:.3f} um, planned {want:.3f}")

    # SRAM row: one column of SRAMs a bank's width, west to east, each bank in one SRAM or in two
    arrangement = settings.get("sram_arrangement", "single")
    per_bank = 1 if arrangement == "single" else 2
    macros = sorted(((name, entry) for name, entry in placed.components.items()
                     if entry["master"] == macro_master), key=lambda item: (item[1]["x"] or 0, item[1]["y"] or 0))
    bank_count = int(settings["bank_count"])
    macro_width, macro_height = sizes[macro_master]
    report.item("macro_count", len(macros) == bank_count * per_bank, f"{len(macros)} {macro_master}")
    if len(macros) != bank_count * per_bank or any(entry["x"] is None for _, entry in macros):
        return report
    by_x = defaultdict(list)
    for name, entry in macros:
        by_x[round(entry["x"], 3)].append((name, entry))
    columns = [by_x[x] for x in sorted(by_x)]
    report.item("sram_columns", len(columns) == bank_count and all(len(c) == per_bank for c in columns),
                f"{len(columns)} columns of {sorted({len(c) for c in columns})} SRAMs")
    if len(columns) != bank_count or any(len(c) != per_bank for c in columns):
        return report

    def half(name):
        match = re.search(r"\.(low|high)$", name)
        return match.group(1) if match else None

    found = [[(bank_number(name), half(name)) for name, _ in column] for column in columns]
    if arrangement == "single":
        expected = [[(bank, None)] for bank in range(bank_count)]
    elif arrangement == "stacked":
        expected = [[(bank, "low"), (bank, "high")] for bank in range(bank_count)]
    else:
        pairs = bank_count // 2
        expected = [[(2 * (c % pairs), side), (2 * (c % pairs) + 1, side)]
                    for c, side in ((c, "low" if c < pairs else "high") for c in range(bank_count))]
    report.item("bank_order", found == expected,
                f"{arrangement}, west to east and bottom to top "
                + " ".join("/".join(f"{b}{(h or '')[:1]}" for b, h in column) for column in found))
    if "sram_x_plan" in settings:
        planned = [float(value) for value in settings["sram_x_plan"].split()]
        placed_x = {bank_number(name): entry["x"] for name, entry in macros}
        moved = [f"bank {bank} at {placed_x.get(bank)}" for bank, x in enumerate(planned)
                 if placed_x.get(bank) is None or abs(placed_x[bank] - x) > 0.001]
        report.item("sram_positions", len(planned) == bank_count and not moved,
                    f"{len(moved)} SRAMs off the planned x {moved[:3]}")
    if "sram_plan" in settings:
        # bank, half, x and y of every SRAM, as the plan gives them
        words = settings["sram_plan"].split()
        planned = {(int(words[i]), words[i + 1]): (float(words[i + 2]), float(words[i + 3]))
                   for i in range(0, len(words) - 3, 4)}
        moved = [f"{name} at {entry['x']} {entry['y']}" for name, entry in macros
                 if (bank_number(name), half(name)) not in planned
                 or any(abs(a - b) > 0.001 for a, b in zip(planned[(bank_number(name), half(name))],
                                                           (entry["x"], entry["y"])))]
        report.item("sram_positions", len(planned) == len(macros) and not moved,
                    f"{len(macros) - len(moved)} of {len(planned)} planned SRAMs in place {moved[:3]}")
    wrong = [f"{name} {entry['orient']}" for index, column in enumerate(columns) for name, entry in column
             if entry["orient"] != ("FN" if index % 2 == 0 else "N")]
    report.item("macro_orientation", not wrong, "FN, N by pairs" if not wrong else ", ".join(wrong))
    gap = float(settings.get("sram_stack_gap", 0))
    bottoms = {column[0][1]["y"] for column in columns}
    row_height = sizes[tap_master][1]
    flush = all(abs(((y - core[1]) / row_height) - round((y - core[1]) / row_height)) < 1e-6 for y in bottoms)
    stacked = all(abs(upper[1]["y"] - lower[1]["y"] - macro_height - gap) < 0.001
                  for column in columns for lower, upper in zip(column, column[1:]))
    report.item("sram_row", len(bottoms) == 1 and flush and stacked,
                f"column bottoms at {sorted(bottoms)} um" + (f", {per_bank} a column {gap} um apart" if per_bank > 1 else ""))

    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    channel_min = float(settings["channel_min"])
    pair_gap = float(settings["pair_gap"])
    boxes = [[c[0][1]["x"], c[0][1]["y"], c[0][1]["x"] + macro_width, c[-1][1]["y"] + macro_height] for c in columns]
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(0, bank_count, 2)]
    report.item("channels", all(c - 2 * halo_x >= channel_min - EPSILON for c in channels),
                f"narrowest {min(channels):.2f} um, rows need {channel_min + 2 * halo_x:.2f}")
    gaps = [(boxes[i][2], boxes[i + 1][0]) for i in range(1, bank_count - 1, 2)]
    report.item("pair_gaps", all(abs((right - left) - pair_gap) < 0.1 for left, right in gaps),
                " ".join(f"{right - left:.2f}" for left, right in gaps) + " um")
    west = boxes[0][0] - core[0]
    north = core[3] - boxes[0][3]
    report.item("west_column", float(settings["west_column_min"]) <= west <= float(settings["west_column"]) + 1.0,
                f"{west:.2f} um")
    # The SRAM row's y snaps down to a multiple of 2.16 um, so the north band takes up to that much more.
    report.item("north_band", 0 <= north - float(settings["north_band"]) < SRAM_ROW_GRID - EPSILON, f"{north:.2f} um")
    # A column's bottom SRAM sits on the 2.16 um grid and the ones above it a whole number of M4 pitches higher.
    off_track = [name for column in columns for index, (name, entry) in enumerate(column)
                 if abs(column[0][1]["y"] / SRAM_ROW_GRID - round(column[0][1]["y"] / SRAM_ROW_GRID)) > 1e-6
                 or abs((entry["y"] - column[0][1]["y"]) / M4_PITCH
                        - round((entry["y"] - column[0][1]["y"]) / M4_PITCH)) > 1e-6]
    report.item("sram_pin_tracks", not off_track, f"{len(off_track)} SRAMs off the M4 tracks {off_track[:3]}")

    # keep-outs
    wanted = [halo_x, halo_y, halo_x, halo_y]
    short = [name for name, entry in macros
             if not entry["halo"] or any(h < w - EPSILON for h, w in zip(entry["halo"], wanted))]
    report.item("halos", not short,
                f"at least {halo_x} um across and {halo_y} um along" if not short else "short: " + ", ".join(short))
    keepouts = [[e["x"] - halo_x, e["y"] - halo_y, e["x"] + macro_width + halo_x, e["y"] + macro_height + halo_y]
                for _, e in macros]
    intruders = []
    gap_intruders = []
    hard = [b["box"] for b in placed.blockages if b["kind"] == "placement" and not b["soft"]]
    for name, entry in placed.components.items():
        if entry["master"] == macro_master or entry["x"] is None or entry["master"] not in sizes:
            continue
        width, height = sizes[entry["master"]]
        box = [entry["x"], entry["y"], entry["x"] + width, entry["y"] + height]
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
        if any(overlap(box, [left, boxes[0][1], right, boxes[0][3]]) for left, right in gaps):
            gap_intruders.append(name)
    report.item("halo_keepout", not intruders, f"{len(intruders)} cells inside halos {intruders[:3]}")
    row_intruders = [row for row in placed.rows
                     if any(overlap([row[0], row[1], row[2], row[1] + row_height], k) for k in keepouts)]
    report.item("halo_rows", not row_intruders, f"{len(row_intruders)} rows reach into halos")
    covered = [any(b[0] <= left + 1e-6 and b[2] >= right - 1e-6 and b[1] <= boxes[0][1] and b[3] >= boxes[0][3]
                   for b in hard) for left, right in gaps]
    report.item("gap_blockages", all(covered) and not gap_intruders,
                f"{sum(covered)} of {len(gaps)} gaps under hard blockages, {len(gap_intruders)} cells in gaps")

    # taps within reach of every cell, in its own row and the rows above and below
    reach = float(args.tap_reach)
    taps = defaultdict(list)
    for entry in placed.components.values():
        if entry["master"] == tap_master and entry["x"] is not None:
            taps[round(entry["y"] / row_height)].append(entry["x"] + sizes[tap_master][0] / 2)
    for row in taps.values():
        row.sort()

    def nearest(row, x):
        column = taps.get(row, [])
        index = bisect.bisect_left(column, x)
        return min((abs(column[i] - x) for i in (index - 1, index) if 0 <= i < len(column)), default=1e9)

    far = []
    for name, entry in placed.components.items():
        if entry["x"] is None or entry["master"] in (tap_master, macro_master) or entry["master"] not in sizes:
            continue
        row = round(entry["y"] / row_height)
        x = entry["x"] + sizes[entry["master"]][0] / 2
        if min(nearest(row + offset, x) for offset in (-1, 0, 1)) > reach:
            far.append(name)
    report.item("taps", not far, f"{len(far)} cells over {reach} um from a tap {far[:3]}")

    # pins
    sides = defaultdict(list)
    wrong_layer = []
    unplaced = []
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["ports"] or pin["ports"][0][1] is None:
            unplaced.append(name)
            continue
        layer, box = pin["ports"][0]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"west": box[0] - die[0], "south": box[1] - die[1],
                     "east": die[2] - box[2], "north": die[3] - box[3]}
        side = min(distances, key=distances.get)
        sides[side].append((name, x, y, layer))
        if side in ("north", "south") and layer not in VERTICAL_PIN_LAYERS:
            wrong_layer.append(name)
        if side in ("west", "east") and layer not in HORIZONTAL_PIN_LAYERS:
            wrong_layer.append(name)
    report.item("pins_placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    report.item("pin_layers", not wrong_layer, f"{len(wrong_layer)} off M2..M7 or across the edge {wrong_layer[:3]}")
    if args.pin_order:
        reference = Def(args.pin_order)
        ref_sides = defaultdict(list)
        for name, pin in reference.pins.items():
            if pin["use"] in ("POWER", "GROUND") or not pin["ports"] or pin["ports"][0][1] is None:
                continue
            box = pin["ports"][0][1]
            distances = {"west": box[0] - reference.die[0], "south": box[1] - reference.die[1],
                         "east": reference.die[2] - box[2], "north": reference.die[3] - box[3]}
            ref_sides[min(distances, key=distances.get)].append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        out_of_order = []
        for side in ("north", "south", "west", "east"):
            along = 2 if side in ("west", "east") else 1
            ours = [pin[0] for pin in sorted(sides[side], key=lambda pin: pin[along])]
            theirs = [pin[0] for pin in sorted(ref_sides[side], key=lambda pin: pin[along])]
            if ours != theirs:
                first = next((index for index, pair in enumerate(zip(ours, theirs)) if pair[0] != pair[1]),
                             min(len(ours), len(theirs)))
                out_of_order.append(f"{side} from pin {first} ({len(ours)} against {len(theirs)})")
        report.item("pin_order", bool(reference.pins) and not out_of_order,
                    f"each edge against {args.pin_order}: {', '.join(out_of_order) or 'same order'}")
    report.item("east_edge", not sides["east"], f"{len(sides['east'])} pins {[p[0] for p in sides['east'][:3]]}")
    misplaced = [p[0] for p in sides["north"] if not re.match(r"(lookup_|clk$)", p[0])]
    misplaced += [p[0] for p in sides["south"] if not p[0].startswith("egress_")]
    misplaced += [p[0] for p in sides["west"] if not re.match(r"(config_|scan_|rst_n$)", p[0])]
    report.item("pin_sides", not misplaced, f"{len(misplaced)} on the wrong edge {misplaced[:3]}")

    pipes = int(settings["pin_pipe_count"])
    pipe_of = {"lookup_valid": 1, "lookup_credit": 1, "lookup_group": 12, "lookup_tag": 8}
    spans = defaultdict(list)
    clock_x = None
    for name, x, _, _ in sides["north"]:
        match = re.match(r"(\w+)\[(\d+)\]", name)
        if match and match.group(1) in pipe_of:
            spans[int(match.group(2)) // pipe_of[match.group(1)]].append(x)
        elif name == "clk":
            clock_x = x
    ordered = all(max(spans[p]) < min(spans[p + 1]) for p in range(pipes - 1) if spans[p] and spans[p + 1])
    report.item("north_order", len(spans) == pipes and ordered, f"{len(spans)} pipe groups, west to east")
    centre = (die[0] + die[2]) / 2
    report.item("clock_pin", clock_x is not None and abs(clock_x - centre) <= 1.0,
                f"clk at {clock_x} um, centre {centre:.2f}")

    slice_of = {"egress_valid": 1, "egress_tag": 8, "egress_ports": 16}
    eighth = core_width / pipes
    strays = []
    groups = defaultdict(list)
    for name, x, _, _ in sides["south"]:
        match = re.match(r"(\w+)\[(\d+)\]", name)
        if not match or match.group(1) not in slice_of:
            continue
        egress = int(match.group(2)) // slice_of[match.group(1)] // pipes
        groups[egress].append(x)
        if not core[0] + egress * eighth - 1 <= x <= core[0] + (egress + 1) * eighth + 1:
            strays.append(name)
    report.item("south_groups", len(groups) == pipes and not strays,
                f"{len(groups)} egress groups, {len(strays)} pins outside their eighth {strays[:3]}")

    # supplies and layers
    supply_layer = settings["supply_pin_layer"]
    supplies = {name: {layer for layer, _ in pin["ports"]} for name, pin in placed.pins.items()
                if pin["use"] in ("POWER", "GROUND")}
    report.item("supply_pins", bool(supplies) and all(layers == {supply_layer} for layers in supplies.values()),
                ", ".join(f"{name} on {sorted(layers)}" for name, layers in supplies.items()) or "none")
    with open(args.limits, "rb") as handle:
        top_layer = tomllib.load(handle).get("routing", {}).get("top_layer")
    report.item("routing_layers", settings["max_routing_layer"] == top_layer,
                f"signals up to {settings['max_routing_layer']}, limit {top_layer}")

    if not args.chains:
        return report

    # scan chains
    pins_of = defaultdict(dict)
    nets_of_inst = defaultdict(dict)
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            nets_of_inst[inst][pin] = net
            pins_of[net][(inst, pin)] = True
    flops = {name for name, entry in placed.components.items() if entry["master"].startswith("SDFH")}
    plain = [name for name, entry in placed.components.items() if re.match(r"DFF", entry["master"])]
    report.item("scan_flops", bool(flops) and not plain, f"{len(flops)} scan flops, {len(plain)} without scan")

    def follow(net, seen):
        """Scan inputs and chain ends reached from a net through buffers and inverters."""
        found = []
        for inst, pin in pins_of[net]:
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("out", pin))
                continue
            master = placed.components.get(inst, {}).get("master", "")
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                output = nets_of_inst[inst].get("Y")
                if output:
                    found += follow(output, seen)
        return found

    chain_count = int(settings["scan_chain_count"])
    lengths = []
    chained = set()
    broken = []
    for chain in range(chain_count):
        net = nets_of_inst["PIN"].get(f"scan_in[{chain}]")
        length = 0
        while net:
            found = follow(net, set())
            if len(found) != 1:
                broken.append(f"{chain}: {len(found)} successors")
                break
            kind, name = found[0]
            if kind == "out":
                if name != f"scan_out[{chain}]":
                    broken.append(f"{chain}: ends at {name}")
                break
            if name in chained:
                broken.append(f"{chain}: {name} twice")
                break
            chained.add(name)
            length += 1
            net = nets_of_inst[name].get("QN")
        else:
            broken.append(f"{chain}: no scan_in net")
        lengths.append(length)
    report.item("scan_chains", not broken and len(lengths) == chain_count,
                f"{len(lengths)} chains {broken[:3]}")
    report.item("scan_coverage", bool(flops) and chained == flops,
                f"{len(chained)} of {len(flops)} scan flops on a chain")
    mean = sum(lengths) / max(len(lengths), 1)
    even = bool(lengths) and min(lengths) > 0 and max(lengths) - min(lengths) <= max(2, 0.05 * mean)
    report.item("scan_balance", even, f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")

    def source(net, hops=0):
        for inst, pin in pins_of[net]:
            if inst == "PIN":
                return pin
        for inst, pin in pins_of[net]:
            master = placed.components.get(inst, {}).get("master", "")
            if PASS_THROUGH.match(master) and pin == "Y" and hops < 64:
                return source(nets_of_inst[inst].get("A", ""), hops + 1)
        return None

    enables = {nets_of_inst[flop].get("SE") for flop in flops}
    roots = {source(net) if net else None for net in enables}
    report.item("scan_enable", roots == {"scan_en"}, f"scan enables come from {sorted(map(str, roots))}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, later ones overriding")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a later stage")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--tap-reach", type=float, default=30.0)
    parser.add_argument("--no-chains", dest="chains", action="store_false")
    parser.add_argument("--pin-order", help="DEF whose pin order along each edge must be kept")
    args = parser.parse_args()
    report = check(args)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
