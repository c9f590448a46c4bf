#!/usr/bin/env python3
"""Power at the workload and standard-cell area of a signed-off layout, by group.

usage: power_groups.py SIGNOFF_DIR DEF LIMITS [LEF ...]

SIGNOFF_DIR is a sign-off run's folder: power/instances.tsv gives each instance's internal, switching and
leakage power at the workload (in W), and report.json the run's power_mw, which the groups must add up to.
The limits file's [power] macro_mw is the read power that sign-off adds to each SRAM. DEF gives the
instance names and masters, and the LEF files the cells' sizes.

Groups: SRAMs; clock tree (buffers and inverters on the clock, named clkbuf*, clkload*, clock_*,
bank_clock_*, cts*); clock gates (ICG*); registers (DFF*, SDF*); hold cells (delay cells HB*, buffers
named hold*); buffers and inverters (the rest of BUF*, INV*, of which those named rebuffer* are also
counted on a line of their own); combinational logic (the rest); taps, fillers and decaps.
Fails if a file is missing, an instance has no master or size, or the groups miss power_mw by 0.1%.
"""
import collections
import json
import re
import sys
import tomllib

GROUPS = ["srams", "clock_tree", "clock_gates", "registers", "hold_cells", "buffers_inverters",
          "logic", "physical"]
CLOCK_NAMES = re.compile(r"(clkbuf|clkload|clock_|bank_clock_|cts)")


def group_of(name, master):
    if master.startswith("fakeram"):
        return "srams"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if master.startswith("ICG"):
        return "clock_gates"
    if master.startswith(("DFF", "SDF")):
        return "registers"
    if master.startswith("HB") or (master.startswith(("BUF", "INV")) and name.startswith("hold")):
        return "hold_cells"
    if master.startswith(("BUF", "INV")):
        return "clock_tree" if CLOCK_NAMES.match(name) else "buffers_inverters"
    return "logic"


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


def read_masters(path):
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
    if not masters:
        sys.exit(f"power_groups: {path} has no components")
    return masters


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    run, def_path, limits_path, lefs = argv[0], argv[1], argv[2], argv[3:]
    report = json.load(open(f"{run}/report.json"))
    power_mw = report["figures"]["power_mw"]
    with open(limits_path, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    sizes = read_sizes(lefs)
    masters = read_masters(def_path)
    power = collections.Counter()
    area = collections.Counter()
    count = collections.Counter()
    rebuffer = collections.Counter()
    with open(f"{run}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"] or header[-1] != "total_w":
            sys.exit("power_groups: instances.tsv has an unknown header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name, cell, total = fields[0], fields[1], float(fields[-1])
            group = group_of(name, cell)
            power[group] += total * 1e3
            count[group] += 1
            if group == "srams":
                power[group] += macro_mw.get(cell, 0.0)
                continue
            if cell not in sizes:
                sys.exit(f"power_groups: no size for {cell}")
            area[group] += sizes[cell]
            if group == "buffers_inverters" and name.startswith("rebuffer"):
                rebuffer["power"] += total * 1e3
                rebuffer["area"] += sizes[cell]
                rebuffer["count"] += 1
    missing = [name for name in masters if group_of(name, masters[name]) != "physical"
               and not masters[name].startswith("fakeram") and masters[name] not in sizes]
    if missing:
        sys.exit(f"power_groups: {len(missing)} DEF instances without a size, e.g. {missing[0]}")
    total = sum(power.values())
    if abs(total - power_mw) > 1e-3 * power_mw:
        sys.exit(f"power_groups: groups add up to {total:.3f} mW, sign-off gives {power_mw:.3f} mW")
    cells = sum(count[group] for group in GROUPS if group not in ("srams", "physical"))
    cell_area = sum(area[group] for group in GROUPS if group != "physical")
    print(f"{'group':<22} {'cells':>8} {'area_um2':>10} {'power_mw':>10}")
    for group in GROUPS:
        print(f"{group:<22} {count[group]:>8} {area[group]:>10.1f} {power[group]:>10.3f}")
        if group == "buffers_inverters":
            print(f"{'  of which rebuffer*':<22} {rebuffer['count']:>8} {rebuffer['area']:>10.1f} "
                  f"{rebuffer['power']:>10.3f}")
    print(f"{'standard cells':<22} {cells:>8} {cell_area:>10.1f} {total - power['srams'] - power['physical']:>10.3f}")
    print(f"{'total':<22} {'':>8} {'':>10} {total:>10.3f}")
    print(f"sign-off: power_mw {power_mw:.3f}, cell_area_um2 {report['figures'].get('cell_area_um2', float('nan')):.1f}")


if __name__ == "__main__":
    main(sys.argv[1:])
