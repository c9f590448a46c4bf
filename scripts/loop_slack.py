#!/usr/bin/env python3
"""Issue loop slack from the layout's loop report, held to a margin."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="loop_slack.txt of a layout stage")
    parser.add_argument("--min-slack", type=float, default=30.0, help="smallest loop slack, ps")
    args = parser.parse_args()

    values = {}
    try:
        with open(args.report) as handle:
            for line in handle:
                if not line.strip():
                    continue
                match = re.match(r"^(loop_registers|hold_term_registers|loop_slack_ps)\s+([-+]?\d+(?:\.\d+)?)$", line.strip())
                if not match:
                    print(f"FAIL loop: unparsed line in {args.report}: {line.strip()}")
                    return 1
                values[match.group(1)] = float(match.group(2))
    except OSError as error:
        print(f"FAIL loop: can't read {args.report}: {error.strerror}")
        return 1
    if set(values) != {"loop_registers", "hold_term_registers", "loop_slack_ps"}:
        print(f"FAIL loop: {args.report} lacks a register count or the slack")
        return 1

    slack = values["loop_slack_ps"]
    print(f"{'registers':>9} {'hold term':>9} {'slack ps':>9} {'limit ps':>9}")
    print(f"{int(values['loop_registers']):>9} {int(values['hold_term_registers']):>9} {slack:>+9.1f} {args.min_slack:>+9.1f}")
    if slack < args.min_slack:
        print(f"FAIL loop: slack {slack:+.1f} ps is under {args.min_slack:+g} ps")
        return 1
    print(f"PASS loop: slack {slack:+.1f} ps, limit {args.min_slack:+g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
