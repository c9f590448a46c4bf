#!/usr/bin/env python3
"""Standard cells of a layout DEF or netlist by threshold flavour, with the SLVT share held to a limit."""

import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class ReadError(Exception):
    pass


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ReadError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+\S+\s+(\S+)", entry)
        if not match:
            raise ReadError(f"unparsed component: {entry[:80]}")
        masters.append(match.group(1))
    if len(masters) != declared:
        raise ReadError(f"COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


def verilog_masters(text):
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise ReadError("no module")
    masters = []
    for statement in re.split(r";", body.group(1)):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match:
            raise ReadError(f"unparsed statement: {statement[:80]}")
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF, or a netlist (.v)")
    parser.add_argument("--macros", default=r"^fakeram_", help="pattern of the macro masters to leave out")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.layout) as handle:
            text = handle.read()
        masters = verilog_masters(text) if args.layout.endswith(".v") else def_masters(text)
    except (OSError, ReadError) as error:
        print(f"FAIL vt mix: {args.layout}: {error}")
        return 1

    flavours = Counter()
    physical = 0
    macros = Counter()
    unknown = Counter()
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[match.group(1)] += 1
        elif re.search(args.macros, master):
            macros[master] += 1
        else:
            unknown[master] += 1

    total = sum(flavours.values())
    print(f"{args.layout}: {len(masters)} instances, {physical} taps, fill and decap, "
          f"{sum(macros.values())} macros ({', '.join(sorted(macros)) or 'none'}) left out")
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for suffix in ("L", "R", "SL"):
        share = 100.0 * flavours[suffix] / total if total else 0.0
        print(f"{NAMES[suffix]:<8} {flavours[suffix]:>8} {share:>7.1f}%")
    print(f"{'all':<8} {total:>8}")
    if unknown:
        print(f"FAIL vt mix: {sum(unknown.values())} instances of masters with no flavour: {', '.join(sorted(unknown))}")
        return 1
    if total == 0:
        print("FAIL vt mix: no standard cells found")
        return 1
    slvt = 100.0 * flavours["SL"] / total
    if slvt > args.max_slvt:
        print(f"FAIL vt mix: SLVT {slvt:.1f}% of cells, limit {args.max_slvt:g}%")
        return 1
    print(f"PASS vt mix: SLVT {slvt:.1f}% of cells, limit {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
