#!/usr/bin/env python3
"""Clock tree figures from the layout's clock report, and utilization from its DEF."""

import argparse
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d+)?"
CORNER_ROW = re.compile(rf"^(slow|fast)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
KNOWN_LINES = [
    re.compile(r"^corner\s+mean \(ps\)"),
    re.compile(r"^Clock \w+$"),
    re.compile(r"^(rise -> rise|fall -> fall)$"),
    re.compile(r"^min\s+max$"),
    re.compile(rf"^{NUMBER}\s+{NUMBER}\s+source latency$"),
    re.compile(rf"^({NUMBER}\s+)?network latency \S+$"),
    re.compile(rf"^{NUMBER}\s+(source|target) latency \S+ [\^v]$"),
    re.compile(rf"^{NUMBER}\s+(clock uncertainty|CRPR|setup skew|hold skew)$"),
    re.compile(r"^-+$"),
    re.compile(r"^\[INFO "),
]


class ReadError(Exception):
    pass


def read_clock_report(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise ReadError(f"can't read {path}: {error.strerror}")
    registers = None
    corners = {}
    latencies = []
    edge = None
    for line in lines:
        if not line:
            continue
        match = re.match(r"^port registers: (\d+)$", line)
        if match:
            registers = int(match.group(1))
            continue
        match = CORNER_ROW.match(line)
        if match:
            name, mean, low, high, worst, pin = match.groups()
            corners[name] = {"mean": float(mean), "min": float(low), "max": float(high),
                             "worst": float(worst), "pin": pin}
            continue
        if line in ("rise -> rise", "fall -> fall"):
            edge = line
            continue
        match = re.match(rf"^({NUMBER})\s+({NUMBER}) latency$", line)
        if match:
            if edge == "rise -> rise":
                latencies.append([float(match.group(1)), float(match.group(2))])
            continue
        match = re.match(rf"^({NUMBER}) skew$", line)
        if match:
            if edge == "rise -> rise":
                latencies[-1].append(float(match.group(1)))
            edge = None
            continue
        if not any(pattern.match(line) for pattern in KNOWN_LINES):
            raise ReadError(f"unparsed line in {path}: {line}")
    if registers is None:
        raise ReadError(f"{path} has no count of port registers")
    if set(corners) != {"slow", "fast"}:
        raise ReadError(f"{path} lacks a port register row for {' and '.join(sorted({'slow', 'fast'} - set(corners)))}")
    if len(latencies) != 2 or any(len(entry) != 3 for entry in latencies):
        raise ReadError(f"{path} has {len(latencies)} complete rising-edge latency reports, not one a corner")
    for name, entry in zip(("slow", "fast"), latencies):
        corners[name]["insertion_min"], corners[name]["insertion_max"], corners[name]["skew"] = entry
    return registers, corners


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_utilization(def_path, sizes):
    try:
        with open(def_path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"can't read {def_path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ReadError(f"{def_path} has no UNITS line")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ReadError(f"{def_path} has no rows")
    site_height = None
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for _, x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x), int(y)
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high = max(x_high, x + int(count_x) * int(step_x))
        y_top = y + (int(count_y) - 1) * int(step_y)
        y_high = max(y_high, y_top)
    row_pitch = sorted({int(y) for _, _, y, *_ in rows})
    if len(row_pitch) < 2:
        raise ReadError(f"{def_path} has a single row height")
    site_height = row_pitch[1] - row_pitch[0]
    core_area = (x_high - x_low) * (y_high + site_height - y_low) / scale / scale

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ReadError(f"{def_path} has no COMPONENTS section")
    cells = macros = 0.0
    count = 0
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+\S+\s+(\S+)", entry)
        if not match:
            raise ReadError(f"unparsed component in {def_path}: {entry[:80]}")
        master = match.group(1)
        if master not in sizes:
            raise ReadError(f"no LEF size for {master}")
        count += 1
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        if master.startswith("fakeram"):
            macros += sizes[master]
        else:
            cells += sizes[master]
    if count != int(section.group(1)):
        raise ReadError(f"{def_path} declares {section.group(1)} components and lists {count}")
    return cells, macros, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="clock report of the stage")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same stage")
    parser.add_argument("--placed-def", help="placed DEF, for the utilization before the tree")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-deviation", type=float, default=55.0,
                        help="largest distance of a port register's clock from the mean, ps")
    args = parser.parse_args()

    try:
        registers, corners = read_clock_report(args.report)
        sizes = read_lef_sizes(args.lef)
        layouts = [("placed", args.placed_def)] if args.placed_def else []
        layouts.append(("this stage", args.def_path))
        utilization = [(name, *read_utilization(path, sizes)) for name, path in layouts]
    except (ReadError, OSError) as error:
        print(f"FAIL clock: {error}")
        return 1

    print(f"{args.report}: {registers} port registers")
    print(f"{'corner':<6} {'mean':>7} {'tree min':>8} {'tree max':>8} {'skew':>7} {'port min':>8} {'port max':>8} "
          f"{'worst':>7}  worst port register")
    failures = 0
    for name in ("slow", "fast"):
        entry = corners[name]
        print(f"{name:<6} {entry['mean']:>7.1f} {entry['insertion_min']:>8.1f} {entry['insertion_max']:>8.1f} "
              f"{entry['skew']:>7.1f} {entry['min']:>8.1f} {entry['max']:>8.1f} {entry['worst']:>+7.1f}  {entry['pin']}")
        spread = max(abs(entry["max"] - entry["mean"]), abs(entry["min"] - entry["mean"]), abs(entry["worst"]))
        if spread > args.max_deviation:
            failures += 1
            print(f"FAIL {name}: a port register lies {spread:.1f} ps from the mean, limit {args.max_deviation:g} ps")
    print("figures in ps")

    print(f"{'layout':<11} {'cells um2':>10} {'macros um2':>11} {'core um2':>10} {'utilization':>11}")
    for name, cells, macros, core in utilization:
        print(f"{name:<11} {cells:>10.1f} {macros:>11.1f} {core:>10.1f} {100 * (cells + macros) / core:>10.2f}%")

    if failures:
        print(f"FAIL clock: {failures} corners over the port register limit of {args.max_deviation:g} ps")
        return 1
    print(f"PASS clock: every port register within {args.max_deviation:g} ps of the mean at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
