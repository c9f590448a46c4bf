#!/usr/bin/env python3
"""Wire of the response crossbar: every net from the banks' read registers forward to the next registers.

The nets include the scan links out of the read registers. Routed lengths are the DEF's wire centre lines.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
STOP = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram)")
SOURCE = re.compile(r"^bank\\?\[(\d+)\\?\]\.bank\.read_data\\?\[(\d+)\\?\]")


class ReadError(Exception):
    pass


def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        raise ReadError(f"no {section} section")
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    for part in body.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    places = {}
    masters = {}
    for part in statements(text, "COMPONENTS"):
        words = part.split()
        name, master = words[1], words[2]
        masters[name] = master
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", part)
        if match:
            places[name] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
    nets = {}
    for part in statements(text, "NETS"):
        header = part.split("\n", 1)[0]
        name = header.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", part.split("+ ROUTED", 1)[0].split("+ USE", 1)[0])
        length = 0.0
        if "+ ROUTED" in part:
            wiring = part.split("+ ROUTED", 1)[1]
            for segment in re.split(r"\bNEW\b", wiring):
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
                previous = None
                for x, y in points:
                    if previous is None:
                        current = (int(x), int(y))
                    else:
                        current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        length += (abs(current[0] - previous[0]) + abs(current[1] - previous[1])) / scale
                    previous = current
        nets[name] = {"pins": pins, "routed": length}
    return die, places, masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="placed or routed DEF")
    args = parser.parse_args()
    try:
        die, places, masters, nets = read_def(args.def_path)
    except (OSError, ReadError, ValueError) as error:
        print(f"crossbar_wire: FAIL {error}")
        return 1

    driver_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst != "PIN" and pin in OUTPUT_PINS:
                driver_net[inst] = name
    loads = defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst != "PIN" and pin not in OUTPUT_PINS:
                loads[name].append(inst)

    sources = [inst for inst in masters if SOURCE.match(inst)]
    if len(sources) != 16 * 128:
        print(f"crossbar_wire: FAIL {len(sources)} read register bits, expected 2048")
        return 1
    seen = set()
    frontier = [driver_net[inst] for inst in sources if inst in driver_net]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst in loads[net]:
            if STOP.match(masters.get(inst, "")) or inst not in driver_net:
                continue
            frontier.append(driver_net[inst])

    centre = (die[0] + die[2]) / 2
    half_perimeter = 0.0
    routed = 0.0
    crossing = 0
    for net in seen:
        points = [places[inst] for inst, _ in nets[net]["pins"] if inst in places]
        if len(points) < 2:
            continue
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        half_perimeter += max(xs) - min(xs) + max(ys) - min(ys)
        routed += nets[net]["routed"]
        if min(xs) < centre < max(xs):
            crossing += 1
    total = sum(net["routed"] for net in nets.values())
    print(f"crossbar nets {len(seen)}, half-perimeter {half_perimeter / 1000:.1f} mm, "
          f"routed {routed / 1000:.1f} mm, nets across the vertical centre line {crossing}; "
          f"all signal nets routed {total / 1000:.1f} mm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
