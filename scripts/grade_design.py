#!/usr/bin/env python3
"""Write a speed grade's design.json: the stepping's own with only the clock period changed.

usage: grade_design.py SOURCE_JSON PERIOD_PS OUT_JSON

The clock entry of port clk gets period_ns and target_ns of PERIOD_PS; every other key stays as it is.
Fails if the source has no single clk entry or the period is not a positive number.
"""
import json
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, period, out = argv[1], argv[2], argv[3]
    try:
        period_ns = float(period) / 1000.0
    except ValueError:
        sys.exit(f"grade_design: period '{period}' is not a number of ps")
    if period_ns <= 0:
        sys.exit(f"grade_design: period '{period}' is not positive")
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {source} has {len(clocks)} clk entries, expected one")
    clocks[0]["period_ns"] = round(period_ns, 6)
    clocks[0]["target_ns"] = round(period_ns, 6)
    with open(out + ".part", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    import os
    os.replace(out + ".part", out)
    print(f"grade_design: {out} from {source}, clk at {period_ns} ns")


if __name__ == "__main__":
    main(sys.argv)
