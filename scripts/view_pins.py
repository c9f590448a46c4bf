#!/usr/bin/env python3
"""Holds a block's hand-off views to one another: the same ports, edges, layers and directions."""

import argparse
import fnmatch
import re
import sys

EDGES = ("north", "west", "south", "east")
# pin shapes are placed to 1 nm
POSITION_TOLERANCE = 0.0015


class ReadError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReadError(f"can't read {path}: {error.strerror}")


def read_lef(path, top):
    """Pins of one macro: direction, layer, edge and centre of each, from their port shapes."""
    size = None
    pins = {}
    macro = None
    pin = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            try:
                box = [float(value) for value in words[1:5]]
            except ValueError:
                raise ReadError(f"{path} line {number}: unreadable RECT")
            pin["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            macro = None
    if size is None:
        raise ReadError(f"{path}: no macro {top} with a SIZE")
    result = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edges = set()
        for _, box in pin["shapes"]:
            for edge, touches in (("west", box[0] <= 0), ("south", box[1] <= 0),
                                  ("east", box[2] >= size[0]), ("north", box[3] >= size[1])):
                if touches:
                    edges.add(edge)
        layers = sorted({layer for layer, _ in pin["shapes"]})
        centre = None
        if pin["shapes"]:
            box = pin["shapes"][0][1]
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        result[name] = {"direction": pin["direction"], "edges": sorted(edges), "layers": layers,
                        "centre": centre}
    return size, result


def liberty_groups(text):
    """(open groups, attribute, value) for every simple attribute of a Liberty file. Each group is a
    (kind, name, serial) triple, since timing groups have no names."""
    stack = []
    serial = 0
    for line in text.splitlines():
        line = line.split("/*")[0].strip() if "*/" in line else line.strip()
        opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if opened:
            serial += 1
            stack.append((opened.group(1), opened.group(2), serial))
            continue
        if line == "}":
            if not stack:
                raise ReadError("a '}' closes no group")
            stack.pop()
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$', line)
        if attribute:
            yield tuple(stack), attribute.group(1), attribute.group(2).strip()
    if stack:
        raise ReadError(f"group {stack[-1][0]}({stack[-1][1]}) is not closed")


def read_liberty(path, top):
    """Pins of one cell: direction, and the kinds of timing arcs that end at each, by related pin."""
    types = {}
    pins = {}
    buses = {}
    clocks = set()
    try:
        for stack, attribute, value in liberty_groups(read_text(path)):
            kinds = [kind for kind, _, _ in stack]
            if kinds[:2] == ["library", "type"]:
                types.setdefault(stack[1][1], {})[attribute] = value
                continue
            if kinds[:2] != ["library", "cell"] or stack[1][1] != top or len(stack) < 3:
                continue
            if kinds[2] == "bus":
                bus = buses.setdefault(stack[2][1], {"type": None, "direction": None, "members": [], "arcs": set()})
                if len(stack) == 3 and attribute == "bus_type":
                    bus["type"] = value
                elif len(stack) == 3 and attribute == "direction":
                    bus["direction"] = value
                elif len(stack) == 4 and kinds[3] == "timing":
                    bus["arcs"].add((stack[3][2], attribute, value))
                if len(stack) >= 4 and kinds[3] == "pin":
                    name = stack[3][1]
                    if name not in bus["members"]:
                        bus["members"].append(name)
                    pin = pins.setdefault(name, {"direction": None, "arcs": set()})
                    if len(stack) == 4 and attribute == "direction":
                        pin["direction"] = value
                    elif len(stack) == 5 and kinds[4] == "timing":
                        pin["arcs"].add((stack[4][2], attribute, value))
                continue
            if kinds[2] != "pin":
                continue
            name = stack[2][1]
            pin = pins.setdefault(name, {"direction": None, "arcs": set()})
            if len(stack) == 3 and attribute == "direction":
                pin["direction"] = value
            elif len(stack) == 3 and attribute == "clock" and value == "true":
                clocks.add(name)
            elif len(stack) == 4 and kinds[3] == "timing":
                pin["arcs"].add((stack[3][2], attribute, value))
    except ReadError as error:
        raise ReadError(f"{path}: {error}")
    if not pins and not buses:
        raise ReadError(f"{path}: no cell {top} with pins")

    # A bus without member groups stands for all its bits, which take the bus's direction.
    for name, bus in buses.items():
        width = types.get(bus["type"], {})
        if not bus["members"]:
            if "bit_from" not in width or "bit_to" not in width:
                raise ReadError(f"{path}: bus {name} has no type {bus['type']} with its bits")
            low, high = sorted((int(width["bit_from"]), int(width["bit_to"])))
            bus["members"] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        # A timing group of the bus holds for each bit.
        for member in bus["members"]:
            pin = pins.setdefault(member, {"direction": None, "arcs": set()})
            pin["direction"] = pin["direction"] or bus["direction"]
            pin["arcs"] |= bus["arcs"]

    # Arcs by timing group: the related pin and timing type of each group
    result = {}
    for name, pin in pins.items():
        groups = {}
        for group, attribute, value in pin["arcs"]:
            groups.setdefault(group, {})[attribute] = value
        arcs = {(group.get("related_pin"), group.get("timing_type", "combinational")) for group in groups.values()}
        result[name] = {"direction": pin["direction"], "arcs": arcs, "clock": name in clocks}
    return result


def read_pin_order(path):
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[0] not in EDGES:
            raise ReadError(f"{path} line {number}: expected 'edge index pin layer x y'")
        try:
            pins[words[2]] = {"edge": words[0], "index": int(words[1]), "layer": words[3],
                              "centre": (float(words[4]), float(words[5]))}
        except ValueError:
            raise ReadError(f"{path} line {number}: unreadable index or position")
    if not pins:
        raise ReadError(f"{path}: no pins")
    return pins


def read_netlist_ports(path, top):
    """Ports of the top module, bit by bit, with their directions."""
    text = read_text(path)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise ReadError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    header = re.match(r"\s*\(([^;]*)\)\s*;", body)
    if not header:
        raise ReadError(f"{path}: unreadable port list of {top}")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    declared = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                             body):
        direction, bits, high, low = match.group(1), match.group(2), match.group(3), match.group(4)
        for name in match.group(5).split(","):
            name = name.strip()
            if bits:
                low_bit, high_bit = sorted((int(high), int(low)))
                for bit in range(low_bit, high_bit + 1):
                    declared[f"{name}[{bit}]"] = direction
            else:
                declared[name] = direction
    missing = [name for name in names if name not in declared and not any(
        key.startswith(name + "[") for key in declared)]
    if missing:
        raise ReadError(f"{path}: ports without a direction: {' '.join(missing[:5])}")
    return declared


class Report:
    def __init__(self):
        self.passed_count = 0
        self.failed = 0

    def passed(self, name, detail):
        print(f"PASS {name}: {detail}")
        self.passed_count += 1

    def fail(self, name, detail):
        print(f"FAIL {name}: {detail}")
        self.failed += 1


def sorted_names(names):
    def key(name):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)
    return sorted(names, key=key)


def check(args):
    size, lef = read_lef(args.lef, args.top)
    libraries = {path: read_liberty(path, args.top) for path in args.lib}
    order = read_pin_order(args.pins)
    views = {"LEF": lef, "pin order": order}
    for path, pins in libraries.items():
        views[f"Liberty {path}"] = pins
    if args.netlist:
        views["netlist"] = {name: {"direction": direction}
                            for name, direction in read_netlist_ports(args.netlist, args.top).items()}
    report = Report()

    # the same ports in every view
    everything = set()
    for pins in views.values():
        everything |= set(pins)
    missing_any = False
    for name in sorted_names(everything):
        absent = [view for view, pins in views.items() if name not in pins]
        if absent:
            report.fail(f"ports {name}", "missing from " + ", ".join(absent))
            missing_any = True
    if not missing_any:
        report.passed("ports", f"{len(everything)} in each of " + ", ".join(views))

    # edge and layer: LEF shapes against the pin order
    bad_edge = bad_layer = bad_position = 0
    for name in sorted_names(set(lef) & set(order)):
        edges = lef[name]["edges"]
        if edges != [order[name]["edge"]]:
            found = " and ".join(edges) if edges else "no edge"
            report.fail(f"edge {name}", f"pin order {order[name]['edge']}, LEF shape on {found}")
            bad_edge += 1
        if lef[name]["layers"] != [order[name]["layer"]]:
            report.fail(f"layer {name}", f"pin order {order[name]['layer']}, LEF {' '.join(lef[name]['layers']) or 'none'}")
            bad_layer += 1
        centre = lef[name]["centre"]
        if centre and max(abs(a - b) for a, b in zip(centre, order[name]["centre"])) > POSITION_TOLERANCE:
            report.fail(f"position {name}", "pin order ({:.3f}, {:.3f}), LEF ({:.3f}, {:.3f})".format(
                *order[name]["centre"], *centre))
            bad_position += 1
    if not bad_edge:
        counts = {edge: sum(1 for pin in order.values() if pin["edge"] == edge) for edge in EDGES}
        report.passed("edge", ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    if not bad_layer:
        layers = sorted({pin["layer"] for pin in order.values()})
        report.passed("layer", "LEF and pin order agree, on " + " ".join(layers))
    if not bad_position:
        report.passed("position", f"pin order within {POSITION_TOLERANCE * 1000:.1f} nm of the LEF shapes")

    # directions: LEF against each Liberty and the netlist
    bad_direction = 0
    for name in sorted_names(set(lef)):
        directions = {view: pins[name]["direction"] for view, pins in views.items()
                      if view != "pin order" and name in pins}
        if len(set(directions.values())) > 1:
            report.fail(f"direction {name}", ", ".join(f"{view} {value}" for view, value in directions.items()))
            bad_direction += 1
    if not bad_direction:
        report.passed("direction", "LEF, Liberty" + (" and netlist" if args.netlist else "") + " agree")

    # Timing arcs of each Liberty: inputs checked against the clock, outputs launched by it
    for path, pins in libraries.items():
        clock_pins = [name for name, pin in pins.items() if pin["clock"]]
        if clock_pins != [args.clock]:
            report.fail(f"clock {path}", f"clock pins {' '.join(clock_pins) or 'none'}, expected {args.clock}")
            continue
        untimed = []
        for name in sorted_names(pins):
            if name == args.clock or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.untimed):
                continue
            pin = pins[name]
            kinds = {kind for related, kind in pin["arcs"] if related == args.clock}
            if pin["direction"] == "input" and not {"setup_rising", "hold_rising"} <= kinds:
                untimed.append(name)
                report.fail(f"arcs {name}", f"{path}: no setup and hold check against {args.clock}")
            elif pin["direction"] == "output" and "rising_edge" not in kinds:
                untimed.append(name)
                report.fail(f"arcs {name}", f"{path}: no arc from {args.clock}")
        if not untimed:
            report.passed(f"arcs {path}", f"every port timed against {args.clock}"
                          + (f", but {' '.join(args.untimed)}" if args.untimed else ""))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="once for each corner")
    parser.add_argument("--pins", required=True, help="pin order: edge index pin layer x y")
    parser.add_argument("--netlist")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--untimed", action="append", default=[],
                        help="ports that a Liberty may leave without arcs (pattern)")
    args = parser.parse_args()
    try:
        report = check(args)
    except ReadError as error:
        print(f"FAIL read: {error}")
        return 2
    print(f"{report.passed_count} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
