#!/usr/bin/env python3
"""Shape of the clock tree in a placed or routed DEF, against the plan.

root      the clock port drives one buffer and nothing else
taps      the trunk (the root's net and the nets below it that carry the trunk's rule, through
          buffers) ends in one tap buffer for each SRAM pair, and drives nothing else
tap_place each tap lies in its pair's channel on the die's horizontal centre line, and each
          buffer that drives part of the trunk lies on that line too
trunk_ndr the root's net carries the trunk's non-default rule
trunk_layers
          the trunk is drawn on the trunk layers; lower layers only reach pins
sram_leaf each SRAM clock pin sits on a net driven by a buffer, together with the clock
          pins of its bank's write data gates
tap_column
          each SRAM's leaf buffer hangs below the tap of its own pair
"""

import argparse
import re
import sys
from collections import defaultdict


class ReadError(Exception):
    pass


def read_lef(paths):
    sizes = {}
    for path in paths:
        name = None
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"can't read {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path} has no {name} section")
    entries = [entry.strip() for entry in match.group(2).split(";")]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(match.group(1)):
        raise ReadError(f"{path} declares {match.group(1)} {name} and lists {len(entries)}")
    return entries


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"can't read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ReadError(f"{path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if len(rows) < 2:
        raise ReadError(f"{path} has fewer than two row heights")
    row_height = (rows[1] - rows[0]) / scale

    components = {}
    for entry in section(text, "COMPONENTS", path):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ReadError(f"unparsed component in {path}: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components[name] = (master, location)

    pins = {}
    for entry in section(text, "PINS", path):
        match = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            raise ReadError(f"unparsed pin in {path}: {entry[:80]}")
        pins[match.group(1)] = match.group(2)

    nets = {}
    for entry in section(text, "NETS", path):
        match = re.match(r"^-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ReadError(f"unparsed net in {path}: {entry[:80]}")
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", rest)
        nets[name] = {"pins": connections, "rule": rule.group(1) if rule else None, "wiring": rest}
    return {"scale": scale, "die": die, "row_height": row_height, "components": components,
            "pins": pins, "nets": nets}


def wire_lengths(wiring, scale):
    """Length of each routed piece by layer; a TAPER rectangle counts by its longer side."""
    pieces = []
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER)", wiring, maxsplit=1)
    if len(body) < 2:
        return pieces
    for segment in re.split(r"\bNEW\b", body[1]):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", segment)
        if rect:
            x1, y1, x2, y2 = (int(value) for value in rect.groups())
            pieces.append((layer, max(abs(x2 - x1), abs(y2 - y1)) / scale))
            continue
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        last = None
        length = 0.0
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last:
                length += (abs(x - last[0]) + abs(y - last[1])) / scale
            last = (x, y)
        if length > 0:
            pieces.append((layer, length))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_path", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the SRAM's size")
    parser.add_argument("--macro", default="fakeram_256x128", help="SRAM master")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--rule", default="clock_trunk", help="non-default rule of the trunk")
    parser.add_argument("--trunk-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--access", type=float, default=2.0,
                        help="longest piece of trunk wire below the trunk layers, um")
    parser.add_argument("--gates", nargs="+", default=["low_gate", "high_gate"],
                        help="names of each bank's write data clock gates, beside its SRAM")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed: check the trunk's wires")
    args = parser.parse_args()

    try:
        sizes = read_lef(args.lef)
        if args.macro not in sizes:
            raise ReadError(f"no LEF size for {args.macro}")
        design = read_def(args.def_path)
    except ReadError as error:
        print(f"FAIL tree: {error}")
        return 1

    components = design["components"]
    nets = design["nets"]
    failures = []

    def fail(item, text):
        failures.append(item)
        print(f"FAIL {item}: {text}")

    def loads(net):
        return [(inst, pin) for inst, pin in nets[net]["pins"] if inst != "PIN" and not is_output(inst, pin)]

    def is_output(inst, pin):
        master = components.get(inst, ("", None))[0]
        return pin in ("Y", "GCLK", "Q", "QN") and (master.startswith("BUF") or master.startswith("ICG")
                                                   or master.startswith("INV") or master.startswith("CKINV"))

    # net each instance's output drives and net each input sits on, for walking the tree
    output_net = {}
    input_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            if is_output(inst, pin):
                output_net[inst] = name
            else:
                input_net[(inst, pin)] = name

    # SRAM columns west to east, one SRAM or a stack of them each, taken in pairs around a channel
    columns = defaultdict(list)
    for name, (master, location) in components.items():
        if master == args.macro and location:
            columns[location[0]].append(name)
    if len(columns) < 2 or len(columns) % 2:
        print(f"FAIL tree: {args.macro} instances in {len(columns)} columns, expected an even count")
        return 1
    width, height = sizes[args.macro]
    pairs = []
    column_xs = sorted(columns)
    for index in range(0, len(column_xs), 2):
        left_x, right_x = column_xs[index], column_xs[index + 1]
        pairs.append({"srams": tuple(sorted(columns[left_x]) + sorted(columns[right_x])),
                      "channel": (left_x + width, right_x)})
    centre_y = (design["die"][1] + design["die"][3]) / 2

    # root
    clock_net = design["pins"].get(args.clock)
    if clock_net is None or clock_net not in nets:
        print(f"FAIL tree: no net on the clock port {args.clock}")
        return 1
    clock_loads = loads(clock_net)
    root = None
    if len(clock_loads) == 1 and components[clock_loads[0][0]][0].startswith("BUF"):
        root = clock_loads[0][0]
        print(f"root: {root} ({components[root][0]}) at ({components[root][1][0]:.2f}, {components[root][1][1]:.2f})")
    else:
        fail("root", f"the clock port drives {len(clock_loads)} pins, not one buffer")

    # Trunk: the root's net and every net below it that carries the trunk's rule, through buffers. Buffers on
    # the trunk whose output has no rule are the taps; those whose output has it drive part of the trunk.
    trunk_nets = []
    drivers = []
    tap_list = []
    others = []
    if root and output_net.get(root):
        frontier = [output_net[root]]
        while frontier:
            net = frontier.pop(0)
            trunk_nets.append(net)
            for inst, _ in loads(net):
                if not components[inst][0].startswith("BUF"):
                    others.append(inst)
                    continue
                below = output_net.get(inst)
                if below and nets[below]["rule"] == args.rule:
                    drivers.append(inst)
                    frontier.append(below)
                else:
                    tap_list.append(inst)
    elif root:
        fail("taps", f"the root {root} drives nothing")
    taps = {}
    if trunk_nets:
        if others or len(tap_list) != len(pairs):
            fail("taps", f"the trunk drives {len(tap_list)} tap buffers and {len(others)} other cells; "
                         f"expected {len(pairs)} taps and nothing else")
        for inst in drivers:
            master, location = components[inst]
            y = location[1] + design["row_height"] / 2
            if abs(y - centre_y) > design["row_height"]:
                fail("tap_place", f"trunk driver {inst} at ({location[0]:.2f}, {location[1]:.2f}) is off the centre "
                                  f"line y = {centre_y:.2f}")
            else:
                print(f"trunk driver: {inst} ({master}) at ({location[0]:.2f}, {location[1]:.2f})")
        for inst in tap_list:
            master, location = components[inst]
            x, y = location[0] + 0.5, location[1] + design["row_height"] / 2
            column = [index for index, pair in enumerate(pairs) if pair["channel"][0] <= x <= pair["channel"][1]]
            if column and abs(y - centre_y) <= design["row_height"]:
                if column[0] in taps:
                    fail("tap_place", f"taps {taps[column[0]]} and {inst} share the channel of pair {column[0]}")
                taps[column[0]] = inst
                print(f"tap {column[0]}: {inst} ({master}) at ({location[0]:.2f}, {location[1]:.2f})")
            else:
                fail("tap_place", f"{inst} at ({location[0]:.2f}, {location[1]:.2f}) lies in no pair's channel "
                                  f"on the centre line y = {centre_y:.2f}")
        missing = [index for index in range(len(pairs)) if index not in taps]
        if missing and "taps" not in failures:
            fail("taps", f"no tap in the channel of pairs {missing}")

        # trunk rule and layers
        for net in trunk_nets:
            if nets[net]["rule"] != args.rule:
                fail("trunk_ndr", f"{net} has rule {nets[net]['rule']}, not {args.rule}")
            else:
                print(f"trunk net: {net} with rule {args.rule}")
            if args.routed:
                pieces = wire_lengths(nets[net]["wiring"], design["scale"])
                upper = sum(length for layer, length in pieces if layer in args.trunk_layers)
                lower = [(layer, length) for layer, length in pieces if layer not in args.trunk_layers]
                longest = max((length for _, length in lower), default=0.0)
                print(f"  wire: {upper:.1f} um on {'/'.join(args.trunk_layers)}, "
                      f"{sum(length for _, length in lower):.1f} um below in {len(lower)} pieces, "
                      f"longest {longest:.2f} um")
                if upper == 0 or longest > args.access:
                    fail("trunk_layers", f"{net} has {upper:.1f} um on the trunk layers and a piece of {longest:.2f} um "
                                         f"below them, limit {args.access:g} um")

    # SRAM leaf nets, and the tap above each
    driver_inputs = {}
    for (inst, pin), net in input_net.items():
        driver_inputs.setdefault(inst, []).append(net)

    def tap_of(net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            drivers = [inst for inst, pin in nets[net]["pins"] if inst != "PIN" and is_output(inst, pin)]
            if len(drivers) != 1:
                return None
            if drivers[0] in taps.values():
                return drivers[0]
            inputs = driver_inputs.get(drivers[0], [])
            net = inputs[0] if len(inputs) == 1 else None
        return None

    for index, pair in enumerate(pairs):
        for sram in pair["srams"]:
            net = input_net.get((sram, "clk"))
            if net is None:
                fail("sram_leaf", f"{sram} has no clock net")
                continue
            drivers = [inst for inst, pin in nets[net]["pins"] if inst != "PIN" and is_output(inst, pin)]
            prefix = sram.rsplit(".sram", 1)[0] if ".sram" in sram else sram.rsplit(".", 1)[0]
            # an SRAM of half a row shares its leaf with the gate of its half alone
            half = sram.rsplit(".", 1)[-1]
            wanted = [gate for gate in args.gates if gate.startswith(half + "_")] or args.gates
            gates = [inst for inst, pin in nets[net]["pins"]
                     if pin == "CLK" and components.get(inst, ("",))[0].startswith("ICG") and inst.startswith(prefix)
                     and any(gate in inst for gate in wanted)]
            if len(drivers) != 1 or not components[drivers[0]][0].startswith("BUF") or len(gates) != len(wanted):
                fail("sram_leaf", f"{sram} is on {net}, driven by {drivers or 'nothing'}, with {len(gates)} of its "
                                  f"{len(wanted)} write data gates")
                continue
            tap = tap_of(net)
            expected = taps.get(index)
            if tap is None or tap != expected:
                fail("tap_column", f"the leaf buffer {drivers[0]} of {sram} hangs below {tap}, not the tap of pair {index}")
                continue
            print(f"sram {sram}: leaf {drivers[0]} with {', '.join(gates)}, below {tap}")

    if failures:
        print(f"FAIL tree: {len(failures)} findings in {', '.join(sorted(set(failures)))}")
        return 1
    print(f"PASS tree: root, {len(pairs)} taps on the centre line, trunk rule"
          f"{' and layers' if args.routed else ''}, every SRAM on its gates' leaf buffer below its pair's tap")
    return 0


if __name__ == "__main__":
    sys.exit(main())
