#!/usr/bin/env python3
"""Issue loop slack from the layout's loop report, held to a margin.

The report must name a start set that holds every register driving the bank switches: a register that the
timing script found in their fan-in and left out of the start set fails the check, whatever the slack.
"""

import argparse
import re
import sys

NUMBERS = ("loop_registers", "hold_term_registers", "clock_gate_enables", "missing_registers", "loop_slack_ps")
WORDS = {"stage": r"\w+", "clock": r"propagated|ideal", "parasitics": r"extracted|placement",
         "worst_start": r"\S+", "worst_end": r"\S+"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="loop_slack.txt of a layout stage")
    parser.add_argument("--min-slack", type=float, default=30.0, help="smallest loop slack, ps")
    args = parser.parse_args()

    values = {}
    missing = []
    try:
        with open(args.report) as handle:
            for line in handle:
                item = line.strip()
                if not item:
                    continue
                key, _, value = item.partition(" ")
                if key in NUMBERS and re.fullmatch(r"[-+]?\d+(?:\.\d+)?", value):
                    values[key] = float(value)
                elif key in WORDS and re.fullmatch(WORDS[key], value):
                    values[key] = value
                elif key == "missing" and value:
                    missing.append(value)
                else:
                    print(f"FAIL loop: unparsed line in {args.report}: {item}")
                    return 1
    except OSError as error:
        print(f"FAIL loop: can't read {args.report}: {error.strerror}")
        return 1
    lacking = [key for key in (*NUMBERS, *WORDS) if key not in values]
    if lacking:
        print(f"FAIL loop: {args.report} lacks {', '.join(lacking)}")
        return 1
    if int(values["missing_registers"]) != len(missing):
        print(f"FAIL loop: {args.report} counts {int(values['missing_registers'])} missing registers and names "
              f"{len(missing)}")
        return 1

    slack = values["loop_slack_ps"]
    print(f"{'stage':>8} {'clock':>10} {'wires':>10} {'registers':>9} {'hold term':>9} {'gates':>5} "
          f"{'slack ps':>9} {'limit ps':>9}")
    print(f"{values['stage']:>8} {values['clock']:>10} {values['parasitics']:>10} {int(values['loop_registers']):>9} "
          f"{int(values['hold_term_registers']):>9} {int(values['clock_gate_enables']):>5} {slack:>+9.1f} "
          f"{args.min_slack:>+9.1f}")
    print(f"worst path {values['worst_start']} -> {values['worst_end']}")
    status = 0
    for name in missing:
        print(f"FAIL loop: register {name} drives the bank switches and is not in the start set")
        status = 1
    if slack < args.min_slack:
        print(f"FAIL loop: slack {slack:+.1f} ps is under {args.min_slack:+g} ps")
        status = 1
    if status == 0:
        print(f"PASS loop: slack {slack:+.1f} ps, limit {args.min_slack:+g} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
