#!/usr/bin/env python3
"""Pin table for doc/integration.rst from a pin order, by ingress pipe, egress pipe and west interface."""

import argparse
import re
import sys

BEGIN = ".. pin table begin"
END = ".. pin table end"


def group_of(edge, name):
    """The row of a pin: ingress pipe on the north edge, egress pipe on the south, interface on the west."""
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    if edge == "north" and base.startswith("lookup_"):
        width = {"lookup_valid": 1, "lookup_group": 12, "lookup_tag": 8, "lookup_credit": 1}[base]
        return f"ingress pipe {bit // width}"
    if edge == "south" and base.startswith("egress_"):
        width = {"egress_valid": 1, "egress_tag": 8, "egress_ports": 16}[base]
        return f"egress pipe {bit // width // 8}"
    if edge == "west":
        for prefix, group in (("config_in_", "configuration in"), ("config_out_", "configuration out"),
                              ("rst_n", "reset"), ("scan_", "scan")):
            if base.startswith(prefix):
                return group
    return base


def bus_ranges(names):
    """lookup_group[0] ... lookup_group[11] as lookup_group[0:11]: first and last bit in pin order."""
    order = []
    bits = {}
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        if base not in bits:
            order.append(base)
            bits[base] = []
        if match:
            bits[base].append(int(match.group(2)))
    parts = []
    for base in order:
        if not bits[base]:
            parts.append(base)
        elif len(bits[base]) == 1:
            parts.append(f"{base}[{bits[base][0]}]")
        else:
            parts.append(f"{base}[{bits[base][0]}:{bits[base][-1]}]")
    return parts


def table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            edge, _, name, layer, x, y = line.split()
            key = (edge, group_of(edge, name))
            if not rows or rows[-1]["key"] != key:
                rows.append({"key": key, "names": [], "layers": set(), "places": []})
            rows[-1]["names"].append(name)
            rows[-1]["layers"].add(layer)
            rows[-1]["places"].append(float(x) if edge in ("north", "south") else float(y))
    if not rows:
        sys.exit(f"pin_table: no pins in {path}")

    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Group",
        "     - Ports, in order",
        "     - Pins",
        "     - Layer",
        "     - First (um)",
        "     - Last (um)",
    ]
    for row in rows:
        edge, group = row["key"]
        lines += [
            f"   * - {edge}",
            f"     - {group}",
            "     - " + ", ".join(f"``{part}``" for part in bus_ranges(row["names"])),
            f"     - {len(row['names'])}",
            f"     - {' '.join(sorted(row['layers']))}",
            f"     - {row['places'][0]:.3f}",
            f"     - {row['places'][-1]:.3f}",
        ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pins", help="pin order: edge index pin layer x y")
    parser.add_argument("--check", metavar="RST", help="fail unless the table in this document is the same")
    parser.add_argument("--level", default="", help="the level whose table is marked with its name")
    args = parser.parse_args()
    begin = f"{BEGIN} {args.level}".rstrip()
    end = f"{END} {args.level}".rstrip()
    lines = table(args.pins)
    if not args.check:
        print("\n".join(lines))
        return 0
    with open(args.check) as handle:
        text = handle.read().splitlines()
    if begin not in text or end not in text:
        print(f"FAIL pin table: no '{begin}' and '{end}' in {args.check}")
        return 1
    found = [line for line in text[text.index(begin) + 1:text.index(end)]]
    while found and not found[0].strip():
        found.pop(0)
    while found and not found[-1].strip():
        found.pop()
    if found != lines:
        print(f"FAIL pin table: {args.check} differs from {args.pins} (make handoff-pin-table prints the new one)")
        return 1
    print(f"PASS pin table: {args.check} lists the {len([l for l in lines if l.startswith('   * - ')]) - 1} "
          f"groups of {args.pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
