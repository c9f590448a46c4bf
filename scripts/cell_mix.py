#!/usr/bin/env python3
"""Count a layout's standard cells by kind, from its DEF.

usage: cell_mix.py [--lef LEF ...] DEF [DEF ...]

With --lef (the cells' LEF files), a second line for each DEF gives each kind's area in um2.

Kinds: flops (DFF*, SDF*), clock gates (ICG*), delay cells (HB*), hold buffers (instances named hold*),
clock tree buffers (instances named clk*, clock_*, bank_clock_*, cts*), other buffers and inverters,
and the rest as logic. Taps, fillers, decaps and SRAMs are left out of the total. The SLVT count is over
the same total. Fails on a DEF without a COMPONENTS section or with no cells.
"""
import collections
import re
import sys

KINDS = ["cells", "flops", "clock_gates", "logic", "buffers_inverters", "hold_buffers", "delay_cells",
         "clock_buffers", "slvt"]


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


def count(path, sizes=None):
    counts = collections.Counter()
    areas = collections.Counter()
    inside = False
    seen = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = seen = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.groups()
            if master.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram")):
                continue
            kinds = ["cells"]
            if master.endswith("_SL"):
                kinds.append("slvt")
            if master.startswith(("DFF", "SDF")):
                kinds.append("flops")
            elif master.startswith("ICG"):
                kinds.append("clock_gates")
            elif master.startswith("HB"):
                kinds.append("delay_cells")
            elif master.startswith(("BUF", "INV")):
                if name.startswith("hold"):
                    kinds.append("hold_buffers")
                elif re.match(r"(clkbuf|clkload|clock_|bank_clock_|cts|clk)", name):
                    kinds.append("clock_buffers")
                else:
                    kinds.append("buffers_inverters")
            else:
                kinds.append("logic")
            for kind in kinds:
                counts[kind] += 1
                if sizes is not None:
                    if master not in sizes:
                        sys.exit(f"cell_mix: no size for {master}")
                    areas[kind] += sizes[master]
    if not seen:
        sys.exit(f"cell_mix: {path} has no COMPONENTS section")
    if counts["cells"] == 0:
        sys.exit(f"cell_mix: {path} has no standard cells")
    return counts, areas


def main(args):
    lefs = []
    paths = []
    while args:
        if args[0] == "--lef" and len(args) > 1:
            lefs.append(args[1])
            args = args[2:]
        else:
            paths.append(args[0])
            args = args[1:]
    if not paths:
        sys.exit(__doc__)
    sizes = read_sizes(lefs) if lefs else None
    print("def\t" + "\t".join(KINDS))
    for path in paths:
        counts, areas = count(path, sizes)
        print(path + "\t" + "\t".join(str(counts[kind]) for kind in KINDS))
        if sizes is not None:
            print("  area_um2\t" + "\t".join(f"{areas[kind]:.1f}" for kind in KINDS))


if __name__ == "__main__":
    main(sys.argv[1:])
