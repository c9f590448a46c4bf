#!/usr/bin/env python3
"""Compares two DEFs' outlines and pins: the die area and every pin with its net, direction, use, layer,
shape and placement must be the same, and the pins must stand in the same order on each edge.

usage: frame_compare.py REFERENCE.def LAYOUT.def

Stands in for sign-off's frozen check where that check cannot read the reference DEF with the layout's
views (a reference built from another SRAM). Fails on any difference, or on a DEF without a DIEAREA or a
PINS section.
"""
import re
import sys


def frame(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not match or not section:
        sys.exit(f"frame_compare: FAIL {path} has no DIEAREA or PINS section")
    die = " ".join(match.group(1).split())
    # each pin's entry starts with '- ' at the start of a line
    pins = {}
    for block in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
        block = " ".join(block.split())
        if not block:
            continue
        name, _, rest = block.partition(" ")
        pins[name] = rest
    return die, pins


def main(args):
    if len(args) != 2:
        sys.exit(__doc__)
    reference, layout = (frame(path) for path in args)
    problems = []
    if reference[0] != layout[0]:
        problems.append(f"die area {layout[0]} against {reference[0]}")
    missing = sorted(set(reference[1]) - set(layout[1]))
    extra = sorted(set(layout[1]) - set(reference[1]))
    if missing:
        problems.append(f"{len(missing)} pins missing, first {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} pins added, first {extra[0]}")
    changed = [name for name in reference[1] if name in layout[1] and reference[1][name] != layout[1][name]]
    if changed:
        problems.append(f"{len(changed)} pins changed, first {changed[0]}: ...{layout[1][changed[0]][-60:]} "
                        f"against ...{reference[1][changed[0]][-60:]}")
    if problems:
        print(f"frame_compare: FAIL {args[1]} against {args[0]}: " + "; ".join(problems))
        return 1
    print(f"frame_compare: PASS die {layout[0]} and {len(layout[1])} pins of {args[1]} "
          f"equal to {args[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
