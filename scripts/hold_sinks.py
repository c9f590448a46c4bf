#!/usr/bin/env python3
"""Where a layout's hold cells end: the pins that the last cell of each chain of hold cells drives.

usage: hold_sinks.py DEF

A hold cell is a delay cell (HB*) or a buffer whose instance is named hold*. For every hold cell whose
output drives something other than hold cells, each such load is counted by kind: a flop's SI or D pin,
a clock gate's enable, an SRAM input, an output port or other logic. Fails on a DEF without COMPONENTS
or NETS, or with no hold cells.
"""
import collections
import re
import sys


def read(path):
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)(.*)", line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                    rest = match.group(2)
                elif current is not None:
                    rest = line
                else:
                    continue
                # connections come before the first '+' of a net's statement
                if current is not None and nets.get(current) is not None:
                    head = rest.split("+")[0]
                    nets[current].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    if "+" in rest or rest.strip().endswith(";"):
                        current = None
    if not masters or not nets:
        sys.exit(f"hold_sinks: {path} has no COMPONENTS or no NETS")
    return masters, nets


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    masters, nets = read(argv[1])

    def is_hold(inst):
        return masters.get(inst, "").startswith("HB") or inst.startswith("hold")

    holds = [inst for inst in masters if is_hold(inst)]
    if not holds:
        sys.exit(f"hold_sinks: {argv[1]} has no hold cells")
    kinds = collections.Counter()
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if pin == "Y" and is_hold(inst)]
        if not drivers:
            continue
        for inst, pin in pins:
            if inst in drivers or is_hold(inst):
                continue
            master = masters.get(inst, "")
            if inst == "PIN":
                kind = "output port"
            elif master.startswith(("SDF", "DFF")):
                kind = f"flop {pin}"
            elif master.startswith("ICG"):
                kind = f"clock gate {pin}"
            elif master.startswith("fakeram"):
                kind = "SRAM input"
            else:
                kind = "other logic"
            kinds[kind] += 1
    print(f"hold cells\t{len(holds)}")
    for kind, count in kinds.most_common():
        print(f"{kind}\t{count}")


if __name__ == "__main__":
    main(sys.argv)
