#!/usr/bin/env python3
"""Wire, track and pin estimates for the SRAM row, one 256x128 a bank against two 256x64 a bank."""

import argparse
import json
import os
import re
import sys

# die and bands (um)
DIE_WIDTH = 428.76
CORE_BOTTOM, CORE_TOP = 2.16, 143.64
CENTRE_X = DIE_WIDTH / 2
ROW_BOTTOM = 41.04
SOUTH_BAND = (CORE_BOTTOM, ROW_BOTTOM)
PLACE_LEFT, PLACE_WIDTH, PLACE_Y = 2.16, 53.055, 8.0
ENGINE_X = 11.0
SWITCH_DRIVER = (CENTRE_X, 135.0)

# the SRAM columns, lower-left x, even columns flipped (FN) with their pins east
COLUMN_X = (22.086, 54.162, 72.900, 104.976, 123.714, 155.790, 174.528, 206.604,
            225.342, 257.418, 276.156, 308.232, 326.970, 359.046, 377.784, 409.860)
SLOT_Y = (41.04, 83.328)

# bank -> (column, slot) of the SRAM with bits 0..63 and of the one with bits 64..127
ARRANGEMENTS = {
    "B0": {"master": "fakeram_256x128", "banks": {b: ((b, 0),) for b in range(16)}},
    "a": {"master": "fakeram_256x64", "banks": {b: ((b, 0), (b, 1)) for b in range(16)}},
    "b": {"master": "fakeram_256x64", "banks": {b: ((b // 2, b % 2), (8 + b // 2, b % 2)) for b in range(16)}},
}
TITLES = {
    "B0": "B0, one 256x128 a column",
    "a": "(a) stacked, bank c in column c, bits 0..63 below",
    "b": "(b) split by bits, bits 0..63 in the west columns",
}

# routing resources
HOLD_BACK = {"M4": 0.25, "M6": 0.10}
M6_STRAP_WIDTH = 0.288
M6_STRAP_PITCH = 21.6
M6_STRAP_FIRST = CORE_BOTTOM + 2.7

# lanes and places
LANES, PLACES, BANKS, SLICE_BITS = 8, 8, 16, 16
LANE_NETS = 13
CONTROL_PINS = [f"addr_in[{i}]" for i in range(8)] + ["we_in", "ce_in"]

# Nets between the parts of one bank, from rtl/table_bank.sv. "shared" is where the single
# registers sit (read stage, pending row address and valid, forwarding compare, read-back OR),
# taken to be beside the SRAM with bits 0..63.
READ_BACK_NETS = [
    ("read-back mux, pending row bits 0..63", 64, "low", "shared"),
    ("read-back mux, pending row bits 64..127", 64, "high", "shared"),
]
FORWARD_NETS = [
    ("forwarding select to read register 0..63", 1, "shared", "low"),
    ("forwarding select to read register 64..127", 1, "shared", "high"),
    ("update read, to pending row 64..127 mux and gate", 1, "shared", "high"),
    ("read register gated clock, to bits 64..127", 1, "shared", "high"),
]
CHAIN_BITS = 64
# the second is not C0's RTL: a 64-bit chain per half, muxed at the engine
READ_BACK = {
    "one chain": {"chains": ("shared",), "nets": READ_BACK_NETS + FORWARD_NETS},
    "a chain a half": {"chains": ("low", "high"), "nets": FORWARD_NETS},
}

TIMED_PATHS = [
    ("grant register to SRAM address and enables", r"\.sram\.\w+/(addr_in\[\d+\]|we_in|ce_in)$", r"\.grant_"),
    ("pending row to SRAM write data", r"\.sram\.\w+/wd_in\[\d+\]$", r"\.pending_(low|high)\["),
    ("read stage and pending row to read register", r"\.bank\.read_data\[\d+\]\S*/D$", r"\.bank\.(read_row|pending_row|pending_valid|read_lookup)"),
    ("read register to egress output register", r"^egress\[\d+\]\.slice\.lane\[\d+\]\.ports\[\d+\]\S*/D$", r"\.bank\.read_data\["),
]


class EstimateError(Exception):
    pass


# LEF reading

def lef_statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r'"[^"]*"', "", text, flags=re.S)
    return [part.split() for part in text.split(";") if part.split()]


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise EstimateError(f"{path}: unparsed number {text!r} in: {line[:100]}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise EstimateError(f"can't read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise EstimateError(f"{path} is not a text LEF")


def read_sram(path, master):
    text = read_text(path)
    match = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$", text, re.M | re.S)
    if not match:
        raise EstimateError(f"{path} has no MACRO {master} ... END {master}")
    size = None
    pins = {}
    pin = None
    in_obs = False
    for line in match.group(1).splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if in_obs:
            in_obs = words != ["END"]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise EstimateError(f"{path}: unparsed SIZE line: {line.strip()}")
            size = (number(words[1], path, line), number(words[3], path, line))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "RECT":
            values = [number(value, path, line) for value in words[1:]]
            if len(values) != 4:
                raise EstimateError(f"{path}: unparsed RECT in pin {pin}: {line.strip()}")
            pins[pin]["rects"].append(values)
        elif pin and words == ["END", pin]:
            pin = None
    if size is None:
        raise EstimateError(f"{path} has no SIZE for {master}")

    width = int(re.search(r"_(\d+)x(\d+)$", master).group(2))
    wanted = [f"rd_out[{i}]" for i in range(width)] + [f"wd_in[{i}]" for i in range(width)] + CONTROL_PINS + ["clk"]
    missing = [name for name in wanted if name not in pins or not pins[name]["rects"]]
    if missing:
        raise EstimateError(f"{path}: {master} lacks pin shapes for {', '.join(missing[:5])}")
    signal = {name: data for name, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
    centres = {}
    for name, data in signal.items():
        x1 = min(rect[0] for rect in data["rects"])
        y1 = min(rect[1] for rect in data["rects"])
        x2 = max(rect[2] for rect in data["rects"])
        y2 = max(rect[3] for rect in data["rects"])
        centres[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    if any(x > 0.1 for x, y in centres.values()):
        raise EstimateError(f"{path}: the signal pins of {master} are not all on its west edge")
    return {"master": master, "size": size, "width": width, "pins": centres}


def read_tech(path, layers):
    text = read_text(path)
    result = {}
    for layer in layers:
        match = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\s*$", text, re.M | re.S)
        if not match:
            raise EstimateError(f"{path} has no LAYER {layer}")
        pitch = width = None
        spacing = []
        for words in lef_statements(match.group(1)):
            statement = " ".join(words)
            if words[0] == "PITCH" and len(words) >= 2:
                pitch = number(words[1], path, statement)
            elif words[0] == "WIDTH" and len(words) == 2:
                width = number(words[1], path, statement)
            elif words[0] == "SPACINGTABLE" and "PARALLELRUNLENGTH" in words:
                for row in statement.split("WIDTH")[1:]:
                    values = [number(value, path, statement) for value in row.split()]
                    if len(values) < 2:
                        raise EstimateError(f"{path}: unparsed spacing table of {layer}: {statement[:100]}")
                    spacing.append((values[0], values[-1]))
        if pitch is None or width is None or not spacing:
            raise EstimateError(f"{path}: LAYER {layer} lacks PITCH, WIDTH or a spacing table")
        result[layer] = {"pitch": pitch, "width": width, "spacing": sorted(spacing)}
    return result


def spacing_to(layer, wide):
    return max(space for width, space in layer["spacing"] if width <= wide)


# geometry

def column_orientation(column):
    return "FN" if column % 2 == 0 else "N"


def pin_position(sram, column, slot, pin):
    x, y = sram["pins"][pin]
    if column_orientation(column) == "FN":
        x = sram["size"][0] - x
    return COLUMN_X[column] + x, SLOT_Y[slot] + y


def centre(points):
    return sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)


def place_centre(place):
    return PLACE_LEFT + (place + 0.5) * PLACE_WIDTH


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def steiner(points):
    # exact for up to three terminals
    xs, ys = [x for x, y in points], [y for x, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def srams_of(name, sram):
    """(bank, first bit, column, slot) of every SRAM in an arrangement."""
    width = sram["width"]
    result = []
    for bank, locations in ARRANGEMENTS[name]["banks"].items():
        for part, (column, slot) in enumerate(locations):
            result.append((bank, part * width, column, slot))
    return result


def bit_source(name, sram, bank, bit):
    width = sram["width"]
    column, slot = ARRANGEMENTS[name]["banks"][bank][bit // width]
    return centre([pin_position(sram, column, slot, f"rd_out[{i}]") for i in range(width)])


def check_layout(name, sram):
    used = set()
    for bank, locations in ARRANGEMENTS[name]["banks"].items():
        if len(locations) * sram["width"] != 128:
            raise EstimateError(f"arrangement {name}: bank {bank} does not hold 128 bits")
        for location in locations:
            if location in used:
                raise EstimateError(f"arrangement {name}: column {location[0]} slot {location[1]} holds two SRAMs")
            used.add(location)
    for column, slot in used:
        top = SLOT_Y[slot] + sram["size"][1]
        if top > CORE_TOP or (column, slot + 1) in used and top > SLOT_Y[slot + 1]:
            raise EstimateError(f"arrangement {name}: the SRAM in column {column} slot {slot} overlaps")


# 1 and 2: response crossbar

def crossbar(name, sram):
    bits = []
    for bank in range(BANKS):
        for bit in range(128):
            source = bit_source(name, sram, bank, bit)
            place = bit // SLICE_BITS
            target = (place_centre(place), PLACE_Y)
            bits.append((bank, bit, place, source, target, manhattan(source, target)))
    return bits


def crossings(spans, x):
    return sum(1 for low, high in spans if low < x < high)


def busiest_cut(spans):
    edges = sorted({value for span in spans for value in span})
    best = (-1, None, None)
    for left, right in zip(edges, edges[1:]):
        count = crossings(spans, (left + right) / 2)
        if count > best[0]:
            best = (count, left, right)
        elif count == best[0] and best[2] == left:
            best = (count, best[1], right)
    return best


def lane_spans():
    spans = []
    for lane in range(LANES):
        lane_x = place_centre(lane)
        xs = [lane_x] + [place_centre(place) for place in range(PLACES)]
        spans.extend([(min(xs), max(xs))] * LANE_NETS)
    return spans


# 3: tracks

def band_tracks(layer, low, high, straps):
    tracks = (high - low) / layer["pitch"]
    if not straps:
        return tracks, 0.0
    keep_out = M6_STRAP_WIDTH + 2 * spacing_to(layer, M6_STRAP_WIDTH) + layer["width"]
    blocked = straps(low, high) * keep_out / layer["pitch"]
    return tracks - blocked, blocked


def straps_by_rule(low, high):
    return (high - low) / M6_STRAP_PITCH


def straps_as_built(low, high):
    # VDD and VSS alternate, so there is a strap every half pitch
    count, y = 0, M6_STRAP_FIRST
    while y < CORE_TOP:
        count += low <= y < high
        y += M6_STRAP_PITCH / 2
    return count


STRAP_RULES = {"plan's rule": straps_by_rule, "as built": straps_as_built}
STRAP_EVERY = {"plan's rule": M6_STRAP_PITCH, "as built": M6_STRAP_PITCH / 2}


# 4: address, enables and write data

def control_nets(name, sram):
    per_bank = []
    for bank, locations in ARRANGEMENTS[name]["banks"].items():
        groups = [centre([pin_position(sram, column, slot, pin) for pin in CONTROL_PINS]) for column, slot in locations]
        apart = manhattan(groups[0], groups[1]) if len(groups) == 2 else 0.0
        lengths = [steiner([SWITCH_DRIVER] + [pin_position(sram, column, slot, pin) for column, slot in locations])
                   for pin in CONTROL_PINS]
        per_bank.append((bank, apart, sum(lengths), max(lengths)))
    return per_bank


def write_windows(name, sram):
    width = sram["width"]
    windows = []
    for bank, locations in ARRANGEMENTS[name]["banks"].items():
        for part, (column, slot) in enumerate(locations):
            ys = [pin_position(sram, column, slot, f"wd_in[{i}]")[1] for i in range(width)]
            x = pin_position(sram, column, slot, "wd_in[0]")[0]
            windows.append((bank, part * width, part * width + width - 1, column, x, min(ys), max(ys)))
    return windows


# 5: read-back chain and forwarding

def bank_parts(name, sram, bank):
    locations = ARRANGEMENTS[name]["banks"][bank]
    low = pin_position(sram, *locations[0], "rd_out[0]")[0]
    high = pin_position(sram, *locations[-1], "rd_out[0]")[0]
    return {"low": low, "high": high, "shared": low}


def across(first, second):
    return (first - CENTRE_X) * (second - CENTRE_X) < 0


def bank_crossings(name, sram, read_back):
    """Per bank: nets within the bank crossing the centre, chain bits crossing, and both wires (um)."""
    per_bank = []
    for bank in range(BANKS):
        parts = bank_parts(name, sram, bank)
        nets = wire = 0
        for label, width, start, end in read_back["nets"]:
            nets += width * across(parts[start], parts[end])
            wire += width * abs(parts[start] - parts[end])
        chain = chain_wire = 0
        for part in read_back["chains"]:
            following = bank_parts(name, sram, bank - 1)[part] if bank else ENGINE_X
            chain += CHAIN_BITS * across(parts[part], following)
            chain_wire += CHAIN_BITS * abs(parts[part] - following)
        per_bank.append((bank, nets, chain, wire, chain_wire))
    return per_bank


# 6: pin access

def channel_pins(name, sram):
    kinds = {"read": 0, "write": 0, "other": 0}
    for pin in sram["pins"]:
        kinds["read" if pin.startswith("rd_out") else "write" if pin.startswith("wd_in") else "other"] += 1
    channels = []
    for channel in range(8):
        facing = [bank for bank, first, column, slot in srams_of(name, sram) if column // 2 == channel]
        channels.append((channel, len(facing), sorted(set(facing))))
    return kinds, channels


# sign-off timing

def read_slacks(folder):
    worst = {}
    for corner, kind in (("SS", "max"), ("FF", "min")):
        path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
        try:
            handle = open(path)
        except OSError as error:
            raise EstimateError(f"can't read {path}: {error.strerror}")
        with handle:
            for line in handle:
                if not line.startswith(f"slack\t{kind}\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise EstimateError(f"{path}: unparsed slack line: {line.strip()[:120]}")
                for label, endpoint, startpoint in TIMED_PATHS:
                    if not re.search(endpoint, fields[5]) or not re.search(startpoint, fields[6]):
                        continue
                    try:
                        slack = float(fields[4])
                    except ValueError:
                        raise EstimateError(f"{path}: unparsed slack value: {line.strip()[:120]}")
                    count, path_worst = worst.get((label, corner), (0, None))
                    if path_worst is None or slack < path_worst[0]:
                        path_worst = (slack, fields[6], fields[5])
                    worst[label, corner] = (count + 1, path_worst)
        for label, endpoint, startpoint in TIMED_PATHS:
            if (label, corner) not in worst:
                raise EstimateError(f"{path} has no {kind} slack for {label}")
    return [[label] + [(corner, *worst[label, corner]) for corner in ("SS", "FF")] for label, endpoint, startpoint in TIMED_PATHS]


def signoff_verdict(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            summary = json.load(handle)
    except (OSError, ValueError):
        return "no readable report.json"
    return f"{summary.get('name', 'unnamed')}, verdict {summary.get('verdict', 'missing')}"


# report

def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    lines = ["  ".join(cell.ljust(width) if i == 0 else cell.rjust(width) for i, (cell, width) in enumerate(zip(row, widths)))
             for row in cells]
    return "\n".join(lines[:1] + ["  ".join("-" * width for width in widths)] + lines[1:])


def report(args):
    lef_dir = args.lef_dir or os.path.join(args.flow_home, "platforms", "asap7", "lef")
    srams = {master: read_sram(os.path.join(lef_dir, f"{master}.lef"), master)
             for master in ("fakeram_256x128", "fakeram_256x64")}
    tech = read_tech(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"), ("M4", "M6"))
    for name in ARRANGEMENTS:
        check_layout(name, srams[ARRANGEMENTS[name]["master"]])
    slacks = read_slacks(args.signoff) if args.signoff else None
    verdict = signoff_verdict(args.signoff) if args.signoff else None

    names = list(ARRANGEMENTS)
    sram_of = {name: srams[ARRANGEMENTS[name]["master"]] for name in names}
    out = []
    say = out.append

    say("Written by scripts/sram_arrangement.py")
    say(f"LEFs from {lef_dir}")
    say(f"Sign-off timing from {args.signoff} ({verdict})" if args.signoff else "Sign-off timing not read (no --signoff folder)")
    say("")

    # arrangements
    say("Arrangements")
    say("")
    for name in names:
        sram = sram_of[name]
        say(f"  {name:3} {TITLES[name]}: {sram['master']} {sram['size'][0]:.2f} x {sram['size'][1]:.2f} um, "
            f"{len(sram['pins'])} signal pins on one edge")
    rows = []
    for column in range(16):
        row = [column, f"{COLUMN_X[column]:.3f}", column_orientation(column),
               f"{pin_position(srams['fakeram_256x64'], column, 0, 'rd_out[0]')[0]:.3f}"]
        for name in names:
            cells = []
            for bank, first, where, slot in srams_of(name, sram_of[name]):
                if where == column:
                    cells.append((slot, f"{bank}:{first}..{first + sram_of[name]['width'] - 1}"))
            row.append(" / ".join(text for slot, text in sorted(cells)))
        rows.append(row)
    say("")
    say(table(["column", "x", "orient", "pins x", "B0 bank:bits", "(a) lower / upper", "(b) lower / upper"], rows))
    say("")
    gap = SLOT_Y[1] - SLOT_Y[0] - srams["fakeram_256x64"]["size"][1]
    say(f"Slots at y {SLOT_Y[0]} and {SLOT_Y[1]} um, {gap:.3f} um between the stacked SRAMs. "
        f"Both slot heights are multiples of the {tech['M4']['pitch']} um M4 pitch: "
        f"{all(abs(y / tech['M4']['pitch'] - round(y / tech['M4']['pitch'])) < 1e-6 for y in SLOT_Y)}.")
    say("")

    # 1
    say("1. Response crossbar wire, read pins' centre of the SRAM to the place's centre at y = 8 um")
    say("")
    rows = []
    wires = {}
    for name in names:
        bits = crossbar(name, sram_of[name])
        wires[name] = bits
        total = sum(bit[5] for bit in bits)
        longest = max(bits, key=lambda bit: bit[5])
        vertical = sum(abs(bit[3][1] - bit[4][1]) for bit in bits)
        rows.append([name, len(bits), f"{total / 1000:.1f}", f"{vertical / 1000:.1f}", f"{(total - vertical) / 1000:.1f}",
                     f"{total / len(bits):.1f}", f"{longest[5]:.1f}", f"bank {longest[0]} bit {longest[1]} to place {longest[2]}"])
    say(table(["", "bits", "total mm", "vertical mm", "horizontal mm", "mean um", "longest um", "longest bit"], rows))
    say("")
    base = sum(bit[5] for bit in wires["B0"])
    say("Against B0: " + ", ".join(f"{name} {100 * (sum(bit[5] for bit in wires[name]) / base - 1):+.1f}%" for name in names[1:]) + ".")
    say("")

    # 2
    say(f"2. Crossings of vertical cuts (centre line x = {CENTRE_X:.2f} um)")
    say("")
    lanes = lane_spans()
    lane_at_centre = crossings(lanes, CENTRE_X)
    rows = []
    demand = {}
    for name in names:
        spans = [(min(bit[3][0], bit[4][0]), max(bit[3][0], bit[4][0])) for bit in wires[name]]
        at_centre = crossings(spans, CENTRE_X)
        count, left, right = busiest_cut(spans)
        both, both_left, both_right = busiest_cut(spans + lanes)
        demand[name] = (at_centre + lane_at_centre, both, both_left, both_right)
        rows.append([name, at_centre, lane_at_centre, at_centre + lane_at_centre,
                     count, f"{left:.1f}..{right:.1f}", both, f"{both_left:.1f}..{both_right:.1f}"])
    say(table(["", "crossbar at centre", "lane nets", "total at centre", "busiest crossbar cut", "x um",
               "busiest with lanes", "x um"], rows))
    say("")
    say(f"Lane nets: {LANE_NETS} from each of the {LANES} lanes to all {PLACES} places, lane p under pipe p's north pins.")
    say("")

    # 3
    say("3. Horizontal tracks at a vertical cut against the crossbar's demand")
    say("")
    say(f"Tech LEF pitches: M4 {tech['M4']['pitch']} um, M6 {tech['M6']['pitch']} um. "
        f"A {M6_STRAP_WIDTH} um M6 strap keeps out {M6_STRAP_WIDTH + 2 * spacing_to(tech['M6'], M6_STRAP_WIDTH) + tech['M6']['width']:.3f} um "
        f"(wide-metal spacing {spacing_to(tech['M6'], M6_STRAP_WIDTH)} um each side plus a wire).")
    say("")
    supply = {}
    rows = []
    for name in names:
        row_top = max(SLOT_Y[slot] + sram_of[name]["size"][1] for bank, first, column, slot in srams_of(name, sram_of[name]))
        for rule, straps in STRAP_RULES.items():
            m4 = band_tracks(tech["M4"], *SOUTH_BAND, None)[0]
            m6_south, south_blocked = band_tracks(tech["M6"], *SOUTH_BAND, straps)
            m6_row, row_blocked = band_tracks(tech["M6"], ROW_BOTTOM, row_top, straps)
            usable_south = m4 * (1 - HOLD_BACK["M4"]) + m6_south * (1 - HOLD_BACK["M6"])
            usable_row = m6_row * (1 - HOLD_BACK["M6"])
            supply[name, rule] = (usable_south, usable_row)
            rows.append([name, f"{rule}, {STRAP_EVERY[rule]:g} um apart", f"{row_top - ROW_BOTTOM:.3f}", f"{m4:.0f}", f"{m6_south:.0f}", f"{m6_row:.0f}",
                         f"{south_blocked + row_blocked:.0f}", f"{usable_south:.0f}", f"{usable_south + usable_row:.0f}"])
    say(table(["", "M6 straps", "row um", "M4 south", "M6 south", "M6 row", "M6 lost to straps", "usable south",
               "usable south+row"], rows))
    say("")
    say(f"Usable is after holding back {HOLD_BACK['M4']:.0%} of M4 and {HOLD_BACK['M6']:.0%} of M6. "
        f"The south band is {SOUTH_BAND[1] - SOUTH_BAND[0]:.2f} um high, and M4 is blocked over the row.")
    say("")
    rows = []
    for name in names:
        centre_demand, busiest, left, right = demand[name]
        for rule in STRAP_RULES:
            south, row = supply[name, rule]
            rows.append([name, rule, centre_demand, f"{100 * centre_demand / south:.0f}%",
                         f"{100 * centre_demand / (south + row):.0f}%", busiest, f"{left:.1f}..{right:.1f}",
                         f"{100 * busiest / south:.0f}%", f"{100 * busiest / (south + row):.0f}%"])
    say(table(["", "straps", "at centre", "of south", "of south+row", "busiest", "x um", "of south", "of south+row"], rows))
    say("")
    say("Demand is crossbar bits plus lane nets. The update buses and the clock trunk also use M6 over the row and are not counted.")
    say("")

    # 4
    say("4. Address, write enable and chip enable (10 nets a bank) from the bank switch "
        f"at ({SWITCH_DRIVER[0]:.2f}, {SWITCH_DRIVER[1]:.0f})")
    say("")
    controls = {name: control_nets(name, sram_of[name]) for name in names}
    rows = []
    for bank in range(BANKS):
        row = [bank]
        for name in names:
            entry = controls[name][bank]
            if name != "B0":
                row.append(f"{entry[1]:.1f}")
            row.extend([f"{entry[2]:.0f}", f"{entry[3]:.1f}"])
        rows.append(row)
    totals = ["all"]
    for name in names:
        if name != "B0":
            totals.append(f"{max(entry[1] for entry in controls[name]):.1f} max")
        totals.extend([f"{sum(entry[2] for entry in controls[name]):.0f}", f"{max(entry[3] for entry in controls[name]):.1f} max"])
    rows.append(totals)
    say(table(["bank", "B0 10 nets um", "B0 longest",
               "(a) apart um", "(a) 10 nets um", "(a) longest",
               "(b) apart um", "(b) 10 nets um", "(b) longest"], rows))
    say("")
    say("'apart' is the distance between the two SRAMs' control pin centres. A net's length is the Steiner tree of the "
        "driver and its one or two SRAM pins.")
    say("")
    say("Write data: the pending row (128 flops) sits beside the write data pins it drives, 64 flops a 256x64 SRAM.")
    say("")
    rows = []
    for name in names:
        windows = write_windows(name, sram_of[name])
        by_channel = {}
        for bank, first, last, column, x, low, high in windows:
            by_channel.setdefault(column // 2, 0)
            by_channel[column // 2] += last - first + 1
        bank0 = [window for window in windows if window[0] == 0]
        halves = "; ".join(f"bits {first}..{last} column {column} x {x:.1f} y {low:.1f}..{high:.1f}"
                           for bank, first, last, column, x, low, high in bank0)
        apart = manhattan((bank0[0][4], bank0[0][5]), (bank0[-1][4], bank0[-1][5])) if len(bank0) == 2 else 0.0
        rows.append([name, halves, f"{apart:.1f}", f"{min(by_channel.values())}..{max(by_channel.values())}"])
    say(table(["", "bank 0's pending row", "halves apart um", "flops a channel"], rows))
    say("")
    if slacks:
        say("C0's sign-off slacks (ns), setup at SS and hold at FF, worst endpoint of each kind:")
        say("")
        rows = []
        for label, *corners in slacks:
            for corner, count, (slack, start, end) in corners:
                rows.append([label, corner, count, f"{slack:+.4f}", f"{start} -> {end}"])
        say(table(["path", "corner", "endpoints", "worst", "start -> end"], rows))
        say("")
        say("Endpoints are those whose worst path starts at such a register.")
        say("")

    # 5
    say("5. Read-back chain and forwarding: nets crossing the centre line")
    say("")
    rows = []
    read_back_at_centre = {}
    for name in names:
        for option, read_back in READ_BACK.items():
            halves_apart = any(across(*[bank_parts(name, sram_of[name], bank)[part] for part in ("low", "high")])
                               for bank in range(BANKS))
            if option != "one chain" and not halves_apart:
                continue
            per_bank = bank_crossings(name, sram_of[name], read_back)
            bank_counts = sorted({entry[1] for entry in per_bank})
            within = sum(entry[1] for entry in per_bank)
            chain = sum(entry[2] for entry in per_bank)
            if option == "one chain":
                read_back_at_centre[name] = within + chain
            rows.append([name, option, "/".join(str(count) for count in bank_counts), within, chain, within + chain,
                         f"{sum(entry[3] for entry in per_bank) / 1000:.1f}", f"{sum(entry[4] for entry in per_bank) / 1000:.1f}"])
    say(table(["", "read-back", "per bank", "within banks", "chain", "all", "within banks mm", "chain mm"], rows))
    say("")
    say("Nets counted within a bank, from rtl/table_bank.sv, with the bank's single registers and the read-back OR "
        "beside its bits 0..63:")
    for label, width, start, end in READ_BACK_NETS + FORWARD_NETS:
        say(f"  {width:3}  {label} ({start} to {end})")
    say(f"The chain runs from bank 15 to bank 0 and on to the engine at x = {ENGINE_X:.0f} um. "
        "'A chain a half' is not C0's RTL: a 64-bit chain through each half, muxed at the engine, "
        "so the read-back mux nets stay in their half. Wire is the horizontal part only.")
    say("")
    rows = []
    for name in names:
        crossbar_and_lanes = demand[name][0]
        total = crossbar_and_lanes + read_back_at_centre[name]
        south, row = supply[name, "as built"]
        rows.append([name, crossbar_and_lanes, read_back_at_centre[name], total, f"{100 * total / (south + row):.0f}%"])
    say(table(["", "crossbar and lanes", "read-back and forwarding", "at centre", "of usable south+row, as built"], rows))
    say("")

    # 6
    say("6. Pin access, SRAM signal pins facing each channel")
    say("")
    rows = []
    for name in names:
        sram = sram_of[name]
        kinds, channels = channel_pins(name, sram)
        signal, edge = sum(kinds.values()), sram["size"][1]
        facing = {count for channel, count, banks in channels}
        if len(facing) != 1:
            raise EstimateError(f"arrangement {name}: channels face different numbers of SRAMs")
        facing = facing.pop()
        span = (SLOT_Y[-1] - SLOT_Y[0] + edge) if facing > 2 else edge
        rows.append([name, signal, f"{edge:.0f}", f"{signal / edge:.2f}", facing, signal * facing,
                     kinds["read"] * facing, kinds["write"] * facing, kinds["other"] * facing,
                     f"{span:.3f}", f"{signal * facing / span:.2f}",
                     "; ".join(f"{channel}: {','.join(map(str, banks))}" for channel, count, banks in channels[:2]) + "; ..."])
    say(table(["", "pins an SRAM", "edge um", "pins/um of edge", "SRAMs", "pins a channel", "read", "write",
               "address, enables, clock", "span um", "pins/um of channel", "banks by channel"], rows))
    say("")

    # 7
    say("7. Issue loop")
    say("")
    say("Neither arrangement moves a lane, its north pins or the switch cluster, so the loop from a lane head through "
        "the cluster and back keeps C0's length. The row's top rises by 0.288 um into the north band, where the loop runs.")

    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--lef-dir", help="folder of the SRAM and tech LEFs (default: the platform's lef folder)")
    parser.add_argument("--signoff", help="sign-off output folder of C0, to read its slacks")
    args = parser.parse_args()

    try:
        lines = report(args)
    except EstimateError as error:
        print(f"FAIL sram_arrangement: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
