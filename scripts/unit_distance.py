#!/usr/bin/env python3
"""Distance of each unit's registers from the SRAM or edge pins it serves, in a placed or routed DEF."""

import argparse
import csv
import os
import re
import sys
import time

SRAM_MASTER = "fakeram_256x128"
# a bank's 128-bit row takes 128 / width SRAMs
ROW_BITS = 128
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
REGISTER_PREFIXES = ("DFF", "SDF")
BANKS, LANES, EGRESS_PLACES, SLICES_PER_PLACE = 16, 8, 8, 8
# a reference pin further than this from its die edge is taken as misplaced
EDGE_TOLERANCE = 1.0

ORIENTATIONS = {
    "N": "N", "R0": "N", "S": "S", "R180": "S", "FN": "FN", "MY": "FN", "FS": "FS", "MX": "FS",
    "W": "W", "R90": "W", "E": "E", "R270": "E",
    "FW": "FW", "MXR90": "FW", "FE": "FE", "MYR90": "FE",
}
ROTATED = {"W", "E", "FW", "FE"}
UNIT_NAME = re.compile(r"^(?:(bank|lane|egress)\[(\d+)\]|(engine|switches))\.")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PLACEMENT_KEYWORD = re.compile(r"\+\s*(?:PLACED|FIXED|COVER|UNPLACED)\b")
COMMENT = re.compile(r"(?:^|\s)#.*")


class MeasureError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF reading

def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        in_properties = False
        try:
            handle = open(path)
        except OSError as error:
            raise MeasureError(f"can't read {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_sram_pin_side(path, master):
    """West or east, from where the signal pins of the macro lie in its own frame."""
    try:
        handle = open(path)
    except OSError as error:
        raise MeasureError(f"can't read {path}: {error.strerror}")
    size = None
    origin = (0.0, 0.0)
    rects = []
    in_macro = in_obs = False
    pin = None
    pin_use = "SIGNAL"
    pin_rects = []
    with handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if not in_macro:
                in_macro = words[:2] == ["MACRO", master]
                continue
            if words[:2] == ["END", master]:
                break
            if in_obs:
                in_obs = words != ["END"]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin, pin_use, pin_rects = words[1], "SIGNAL", []
            elif pin and words[0] == "USE":
                pin_use = words[1]
            elif pin and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[-4:])
                pin_rects.append((x1 + origin[0], x2 + origin[0]))
            elif pin and words[:2] == ["END", pin]:
                if pin_use not in ("POWER", "GROUND"):
                    rects.extend(pin_rects)
                pin = None
    if size is None:
        raise MeasureError(f"{path} has no SIZE for {master}")
    if not rects:
        raise MeasureError(f"{path} has no signal pin shapes for {master}")
    epsilon = 1e-6
    if all(left <= epsilon for left, right in rects):
        return size, "west"
    if all(right >= size[0] - epsilon for left, right in rects):
        return size, "east"
    raise MeasureError(f"the signal pins of {master} in {path} do not lie on one vertical edge")


# DEF reading

def statements(handle, path, section):
    text = ""
    for line in handle:
        if "#" in line:
            line = COMMENT.sub("", line)
        words = line.split()
        if words[:2] == ["END", section]:
            if text.strip():
                raise MeasureError(f"{path}: unterminated statement at END {section}: {text.strip()[:100]}")
            return
        if ";" not in line:
            text += line
            continue
        parts = (text + line).split(";")
        for part in parts[:-1]:
            if part.strip():
                yield part.strip()
        text = parts[-1]
    raise MeasureError(f"{path} ends inside its {section} section")


def parse_component(statement, path, units):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        raise MeasureError(f"{path}: unparsed line in COMPONENTS: {statement[:100]}")
    name, master = unescape(words[1]), words[2]
    places = PLACEMENT.findall(statement)
    keywords = PLACEMENT_KEYWORD.findall(statement)
    if len(keywords) > 1 or len(places) != len([word for word in keywords if "UNPLACED" not in word]):
        raise MeasureError(f"{path}: unparsed placement in COMPONENTS: {statement[:100]}")
    if not places:
        return name, master, None
    status, x, y, orient = places[0]
    if orient not in ORIENTATIONS:
        raise MeasureError(f"{path}: unknown orientation {orient} in COMPONENTS: {statement[:100]}")
    return name, master, (int(x) / units, int(y) / units, ORIENTATIONS[orient])


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def parse_pin(statement, path, units):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise MeasureError(f"{path}: unparsed line in PINS: {statement[:100]}")
    centres = []
    for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
        place = PLACEMENT.search(port)
        if not place:
            continue
        boxes = re.findall(r"\+\s*LAYER\s+\S+(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                           r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if not boxes:
            raise MeasureError(f"{path}: pin {words[1]} is placed but has no LAYER rectangle")
        x1 = min(int(box[0]) for box in boxes)
        y1 = min(int(box[1]) for box in boxes)
        x2 = max(int(box[2]) for box in boxes)
        y2 = max(int(box[3]) for box in boxes)
        orient = ORIENTATIONS.get(place.group(4))
        if orient is None:
            raise MeasureError(f"{path}: unknown orientation {place.group(4)} on pin {words[1]}")
        dx, dy = transform((x1 + x2) / 2, (y1 + y2) / 2, orient)
        centres.append(((int(place.group(2)) + dx) / units, (int(place.group(3)) + dy) / units))
    return unescape(words[1]), centres


def read_def(path, sizes):
    layout = {"units": None, "die": None, "registers": [], "srams": [], "pins": None, "components": 0}
    try:
        handle = open(path)
    except OSError as error:
        raise MeasureError(f"can't read {path}: {error.strerror}")
    declared = None
    with handle:
        for line in handle:
            if "#" in line:
                line = COMMENT.sub("", line)
            words = line.split()
            if not words:
                continue

            if words[0] == "UNITS":
                if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise MeasureError(f"{path}: unparsed UNITS line: {line.strip()}")
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                if layout["units"] is None:
                    raise MeasureError(f"{path}: DIEAREA comes before UNITS")
                points = [int(value) / layout["units"] for value in re.findall(r"-?\d+", line)]
                if len(points) < 4 or len(points) % 2:
                    raise MeasureError(f"{path}: unparsed DIEAREA line: {line.strip()}")
                xs, ys = points[0::2], points[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))

            elif words[0] == "COMPONENTS":
                if layout["units"] is None:
                    raise MeasureError(f"{path}: COMPONENTS comes before UNITS")
                declared = int(words[1])
                for statement in statements(handle, path, "COMPONENTS"):
                    name, master, place = parse_component(statement, path, layout["units"])
                    layout["components"] += 1
                    if master not in sizes:
                        raise MeasureError(f"{path}: component {name} has unknown master {master}")
                    if place is None:
                        raise MeasureError(f"{path}: component {name} has no placement")
                    if master.startswith(REGISTER_PREFIXES):
                        layout["registers"].append((name, master, place))
                    elif master == SRAM_MASTER:
                        layout["srams"].append((name, place))

            elif words[0] == "PINS":
                if layout["units"] is None:
                    raise MeasureError(f"{path}: PINS comes before UNITS")
                layout["pins"] = dict(parse_pin(statement, path, layout["units"])
                                      for statement in statements(handle, path, "PINS"))
                # everything after PINS is wiring, which this measurement never needs
                break

    # skip the wiring, but still catch a file cut short
    with open(path, "rb") as raw:
        raw.seek(0, os.SEEK_END)
        raw.seek(max(0, raw.tell() - 4096))
        tail = raw.read().decode("ascii", "replace")
    if not re.search(r"^\s*END\s+DESIGN\b", tail, re.M):
        raise MeasureError(f"{path} does not end in END DESIGN, so it is cut short")

    if layout["units"] is None or layout["die"] is None:
        raise MeasureError(f"{path} has no UNITS or DIEAREA line")
    if declared is None:
        raise MeasureError(f"{path} has no COMPONENTS section")
    if layout["components"] != declared:
        raise MeasureError(f"{path} declares {declared} components and lists {layout['components']}")
    if layout["pins"] is None:
        raise MeasureError(f"{path} has no PINS section")
    return layout


# references

def cell_centre(place, size):
    x, y, orient = place
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def segment_distance(value, low, high):
    return max(0.0, low - value, value - high)


def pin_set(pins, names, label, problems):
    missing = [name for name in names if name not in pins]
    unplaced = [name for name in names if name in pins and not pins[name]]
    for kind, found in (("missing", missing), ("not placed", unplaced)):
        if found:
            shown = ", ".join(found[:4]) + (", ..." if len(found) > 4 else "")
            problems.append(f"{label}: {len(found)} of {len(names)} reference pins {kind} ({shown})")
    if not names or missing or unplaced:
        return None
    return [point for name in names for point in pins[name]]


def edge_reference(points, edge, die, label, problems):
    left, bottom, right, top = die
    offsets = {"north": lambda x, y: top - y, "south": lambda x, y: y - bottom,
               "west": lambda x, y: x - left}[edge]
    for x, y in points:
        if abs(offsets(x, y)) > EDGE_TOLERANCE:
            problems.append(f"{label}: a reference pin at ({x:.3f}, {y:.3f}) is not on the {edge} edge")
            break
    if edge == "west":
        low, high = min(y for x, y in points), max(y for x, y in points)
        return lambda x, y: (x - left) + segment_distance(y, low, high)
    low, high = min(x for x, y in points), max(x for x, y in points)
    return lambda x, y: offsets(x, y) + segment_distance(x, low, high)


def bus_complete(pins, prefix, label, problems):
    buses = {}
    for name in pins:
        if name.startswith(prefix):
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            base, index = (match.group(1), int(match.group(2))) if match else (name, None)
            buses.setdefault(base, set()).add(index)
    if not buses:
        problems.append(f"{label}: no pins named {prefix}*")
    for base, indices in sorted(buses.items()):
        if None not in indices and indices != set(range(max(indices) + 1)):
            problems.append(f"{label}: bus {base} has gaps in its bits 0 to {max(indices)}")
    return sorted(name for name in pins if name.startswith(prefix))


def build_references(layout, sram_size, pin_side, problems):
    die, pins = layout["die"], layout["pins"]
    references = {}

    # SRAM pin edges
    srams = {}
    for name, place in layout["srams"]:
        match = UNIT_NAME.match(name)
        if match and match.group(1) == "bank" and int(match.group(2)) < BANKS:
            srams.setdefault(int(match.group(2)), []).append((name, place))
    width, height = sram_size
    without = [str(bank) for bank in range(BANKS) if bank not in srams]
    if without:
        problems.append(f"no {SRAM_MASTER} named bank[k].* for bank {', '.join(without)}")
    per_bank = ROW_BITS // int(re.search(r"x(\d+)$", SRAM_MASTER).group(1))
    for bank in range(BANKS):
        found = srams.get(bank, [])
        if found and len(found) != per_bank:
            problems.append(f"bank{bank}: {len(found)} SRAMs ({', '.join(name for name, place in found)}), "
                            f"expected {per_bank}")
        if len(found) != per_bank:
            continue
        # A bank of two SRAMs is measured to the nearer of their pin edges.
        edges = []
        for name, (x, y, orient) in found:
            if orient in ROTATED:
                problems.append(f"bank{bank}: {name} is rotated ({orient}), so its pin edge is not vertical")
                continue
            mirrored = orient in ("FN", "S")
            side = pin_side if not mirrored else {"west": "east", "east": "west"}[pin_side]
            edges.append((x if side == "west" else x + width, y, y + height))
        if len(edges) != per_bank:
            continue
        references[f"bank{bank}"] = (lambda cx, cy, edges=tuple(edges):
                                     min(abs(cx - edge_x) + segment_distance(cy, low, high)
                                         for edge_x, low, high in edges))

    # lookup lanes, north edge
    for lane in range(LANES):
        names = ([f"lookup_valid[{lane}]", f"lookup_credit[{lane}]"]
                 + [f"lookup_group[{bit}]" for bit in range(12 * lane, 12 * lane + 12)]
                 + [f"lookup_tag[{bit}]" for bit in range(8 * lane, 8 * lane + 8)])
        points = pin_set(pins, names, f"lane{lane}", problems)
        if points:
            references[f"lane{lane}"] = edge_reference(points, "north", die, f"lane{lane}", problems)

    # egress places, south edge
    for place in range(EGRESS_PLACES):
        names = []
        for slice_index in range(SLICES_PER_PLACE * place, SLICES_PER_PLACE * (place + 1)):
            names.append(f"egress_valid[{slice_index}]")
            names += [f"egress_tag[{bit}]" for bit in range(8 * slice_index, 8 * slice_index + 8)]
            names += [f"egress_ports[{bit}]" for bit in range(16 * slice_index, 16 * slice_index + 16)]
        points = pin_set(pins, names, f"egress{place}", problems)
        if points:
            references[f"egress{place}"] = edge_reference(points, "south", die, f"egress{place}", problems)

    # update engine, west edge config pins
    names = bus_complete(pins, "config_", "engine", problems)
    points = pin_set(pins, names, "engine", problems)
    if points:
        references["engine"] = edge_reference(points, "west", die, "engine", problems)

    # switch cluster, vertical centre line
    centre = (die[0] + die[2]) / 2
    references["switches"] = lambda cx, cy: abs(cx - centre)
    return references


# measurement

def unit_of(name):
    match = UNIT_NAME.match(name)
    if not match:
        return None
    if match.group(3):
        return match.group(3)
    kind, index = match.group(1), int(match.group(2))
    limit = {"bank": BANKS, "lane": LANES, "egress": EGRESS_PLACES}[kind]
    return f"{kind}{index}" if index < limit else None


def measure(layout, sizes, references):
    units = ([f"bank{k}" for k in range(BANKS)] + [f"lane{p}" for p in range(LANES)]
             + [f"egress{e}" for e in range(EGRESS_PLACES)] + ["engine", "switches"])
    distances = {unit: [] for unit in units}
    counts = dict.fromkeys(units, 0)
    outside = []
    for name, master, place in layout["registers"]:
        unit = unit_of(name)
        if unit is None:
            outside.append(name)
            continue
        counts[unit] += 1
        if unit in references:
            cx, cy = cell_centre(place, sizes[master])
            distances[unit].append((references[unit](cx, cy), name))
    return units, counts, distances, outside


def unit_rows(units, distances):
    rows = []
    for unit in units:
        values = distances[unit]
        worst = max(values)
        rows.append({"name": unit, "registers": len(values),
                     "mean": sum(value for value, name in values) / len(values),
                     "worst": worst[0], "worst_register": worst[1]})
    return rows


def kind_rows(rows, distances):
    summary = []
    for kind, prefix in (("banks", "bank"), ("lanes", "lane"), ("egress", "egress")):
        members = [row for row in rows if re.fullmatch(rf"{prefix}\d+", row["name"])]
        values = [item for row in members for item in distances[row["name"]]]
        worst_unit = max(members, key=lambda row: row["mean"])
        worst = max(values)
        summary.append({"name": kind, "registers": len(values),
                        "mean": sum(value for value, name in values) / len(values),
                        "worst_unit": worst_unit["name"], "worst_unit_mean": worst_unit["mean"],
                        "worst": worst[0], "worst_register": worst[1]})
    return summary


# report

def print_report(path, rows, summary, outside, registers):
    print(f"register distance from unit reference, {path}")
    print()
    print(f"{'unit':<10} {'registers':>9} {'mean_um':>8} {'worst_um':>9}")
    for row in rows:
        print(f"{row['name']:<10} {row['registers']:>9} {row['mean']:>8.1f} {row['worst']:>9.1f}")
    print()
    print(f"{'kind':<10} {'registers':>9} {'mean_um':>8} {'worst_unit':>10} {'unit_mean_um':>12} "
          f"{'worst_um':>9}  worst_register")
    for row in summary:
        print(f"{row['name']:<10} {row['registers']:>9} {row['mean']:>8.1f} {row['worst_unit']:>10} "
              f"{row['worst_unit_mean']:>12.1f} {row['worst']:>9.1f}  {row['worst_register']}")
    print()
    print(f"registers: {registers}, in units: {registers - len(outside)}, outside every unit: {len(outside)}")
    for name in sorted(outside)[:20]:
        print(f"  outside: {name}")
    if len(outside) > 20:
        print(f"  outside: {len(outside) - 20} more")


def write_csv(path, rows, summary):
    fields = ["name", "registers", "mean_um", "worst_um", "worst_unit", "worst_unit_mean_um", "worst_register"]
    try:
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(fields)
            for row in rows + summary:
                writer.writerow([row["name"], row["registers"], f"{row['mean']:.1f}", f"{row['worst']:.1f}",
                                 row.get("worst_unit", ""),
                                 f"{row['worst_unit_mean']:.1f}" if "worst_unit_mean" in row else "",
                                 row["worst_register"]])
    except OSError as error:
        raise MeasureError(f"can't write {path}: {error.strerror}")


def run(args):
    lef_dir = args.lef_dir or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sram_lef = os.path.join(lef_dir, f"{SRAM_MASTER}.lef")
    sizes = read_cell_sizes([os.path.join(lef_dir, name) for name in CELL_LEFS] + [sram_lef])
    sram_size, pin_side = read_sram_pin_side(sram_lef, SRAM_MASTER)

    layout = read_def(args.def_path, sizes)
    problems = []
    references = build_references(layout, sram_size, pin_side, problems)
    units, counts, distances, outside = measure(layout, sizes, references)
    empty = [unit for unit in units if counts[unit] == 0]
    if empty:
        problems.append(f"no registers in {', '.join(empty)}")
    if problems:
        raise MeasureError(f"{args.def_path} can't be measured:\n  " + "\n  ".join(problems))

    rows = unit_rows(units, distances)
    summary = kind_rows(rows, distances)
    if args.csv:
        write_csv(args.csv, rows, summary)
    print_report(args.def_path, rows, summary, outside, len(layout["registers"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--csv", help="also write the rows here")
    parser.add_argument("--lef-dir", help="ASAP7 LEF folder, by default from FLOW_HOME")
    parser.add_argument("--macro", default="fakeram_256x128", help="the table's SRAM master")
    args = parser.parse_args()
    global SRAM_MASTER
    SRAM_MASTER = args.macro
    start = time.monotonic()
    try:
        run(args)
    except (ValueError, UnicodeDecodeError) as error:
        print(f"unit_distance: FAIL unparsed input: {error}", file=sys.stderr)
        return 1
    except MeasureError as error:
        print(f"unit_distance: FAIL {error}", file=sys.stderr)
        return 1
    print(f"read and measured in {time.monotonic() - start:.1f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
