#!/usr/bin/env python3
"""Writes a DEF's frame: everything but its components, nets and special nets.

usage: def_frame.py IN.def OUT.def

The frame keeps the units, die area, rows, tracks, vias and pins exactly, so that a level built from other
macros can be held to another level's outline and pins. Fails unless the input has a DIEAREA and a PINS
section.
"""
import sys

DROPPED = ("COMPONENTS", "NETS", "SPECIALNETS")


def main(args):
    if len(args) != 2:
        sys.exit(__doc__)
    source, target = args
    kept = []
    section = None
    seen = set()
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if section is None and words and words[0] in DROPPED:
                section = words[0]
                continue
            if section is not None:
                if words[:2] == ["END", section]:
                    section = None
                continue
            if words:
                seen.add(words[0])
            kept.append(line)
    missing = [word for word in ("DIEAREA", "PINS") if word not in seen]
    if missing or section is not None:
        print(f"def_frame: FAIL {source} has no {' or '.join(missing) or 'end of ' + section}")
        return 1
    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"def_frame: {target} from {source}, components and nets left out")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
