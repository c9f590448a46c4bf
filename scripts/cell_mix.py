#!/usr/bin/env python3
"""Count a layout's standard cells by kind, from its DEF.

usage: cell_mix.py DEF [DEF ...]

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


def count(path):
    counts = collections.Counter()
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
            counts["cells"] += 1
            if master.endswith("_SL"):
                counts["slvt"] += 1
            if master.startswith(("DFF", "SDF")):
                counts["flops"] += 1
            elif master.startswith("ICG"):
                counts["clock_gates"] += 1
            elif master.startswith("HB"):
                counts["delay_cells"] += 1
            elif master.startswith(("BUF", "INV")):
                if name.startswith("hold"):
                    counts["hold_buffers"] += 1
                elif re.match(r"(clkbuf|clkload|clock_|bank_clock_|cts|clk)", name):
                    counts["clock_buffers"] += 1
                else:
                    counts["buffers_inverters"] += 1
            else:
                counts["logic"] += 1
    if not seen:
        sys.exit(f"cell_mix: {path} has no COMPONENTS section")
    if counts["cells"] == 0:
        sys.exit(f"cell_mix: {path} has no standard cells")
    return counts


def main(paths):
    if not paths:
        sys.exit(__doc__)
    print("def\t" + "\t".join(KINDS))
    for path in paths:
        counts = count(path)
        print(path + "\t" + "\t".join(str(counts[kind]) for kind in KINDS))


if __name__ == "__main__":
    main(sys.argv[1:])
