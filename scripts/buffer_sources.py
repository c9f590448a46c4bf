#!/usr/bin/env python3
"""Where a layout's repair buffers sit: each buffer or inverter is traced back through buffers and
inverters to the cell or port that drives its tree, and counted by that source's name with the indices
taken out.

usage: buffer_sources.py [--top N] DEF [LEF ...]

Clock tree cells (clkbuf*, clkload*, clock_*, bank_clock_*, cts*), hold cells (hold*, HB*) and port
buffers are left out. With LEF files, each source's buffer area is given too. Fails on a DEF without
COMPONENTS or NETS, or with a buffer whose input is not found.
"""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SKIP = re.compile(r"(clkbuf|clkload|clock_|bank_clock_|cts|hold|port_buffer)")


def read_def(path):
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
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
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
                    line = match.group(2)
                if current is not None:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        nets[current].append((inst, pin))
                    if ";" in line:
                        current = None
    if not masters or not nets:
        sys.exit(f"buffer_sources: {path} lacks COMPONENTS or NETS")
    return masters, nets


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def is_buffer(masters, inst):
    return inst in masters and masters[inst].startswith(("BUF", "INV"))


def main(argv):
    top = 25
    if len(argv) >= 2 and argv[0] == "--top":
        top = int(argv[1])
        argv = argv[2:]
    if not argv:
        sys.exit(__doc__)
    masters, nets = read_def(argv[0])
    sizes = read_sizes(argv[1:]) if len(argv) > 1 else {}
    driver_of = {}
    input_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver_of[net] = inst
            elif is_buffer(masters, inst) and pin == "A":
                input_net[inst] = net
    port_nets = {net for net, pins in nets.items() if any(inst == "PIN" for inst, _ in pins)}

    def source(inst):
        seen = 0
        while is_buffer(masters, inst) and seen < 100:
            net = input_net.get(inst)
            if net is None:
                sys.exit(f"buffer_sources: no input net for {inst}")
            if net not in driver_of:
                return "port " + net if net in port_nets else "undriven " + net
            inst = driver_of[net]
            seen += 1
        return inst

    counts = collections.Counter()
    areas = collections.Counter()
    total = 0
    for inst, master in masters.items():
        if not master.startswith(("BUF", "INV")) or SKIP.match(inst):
            continue
        name = re.sub(r"\\?\[\d+\\?\]", "[]", source(inst))
        name = re.sub(r"\$_\w+$", "", name)
        counts[name] += 1
        areas[name] += sizes.get(master, 0.0)
        total += 1
    print(f"buffers and inverters traced: {total}, area {sum(areas.values()):.1f} um2")
    print(f"{'count':>7} {'area_um2':>9}  source")
    for name, count in counts.most_common(top):
        print(f"{count:>7} {areas[name]:>9.1f}  {name}")


if __name__ == "__main__":
    main(sys.argv[1:])
