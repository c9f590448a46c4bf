#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates that a GDS writer stamps.

usage: gds_compare.py A.gds B.gds

BGNLIB and BGNSTR records carry the time of writing; their dates are left out, and every other record
must be the same, byte for byte. Prints SAME or DIFFERENT with the record counts and exits 0 or 1;
exits 2 on a file that is not a well-formed stream of GDS records.
"""
import hashlib
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position = records = dated = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(2)
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            print(f"gds_compare: {path}: bad record at byte {position}")
            sys.exit(2)
        kind = data[position + 2]
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4]
            dated += 1
        sha.update(record)
        records += 1
        position += length
        if kind == 0x04:  # ENDLIB
            break
    if records == 0:
        print(f"gds_compare: {path}: no records")
        sys.exit(2)
    return sha.hexdigest(), records, dated


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    first, second = digest(argv[1]), digest(argv[2])
    same = first[0] == second[0]
    print(f"{'SAME' if same else 'DIFFERENT'}: {argv[1]} ({first[1]} records, {first[2]} dated) "
          f"and {argv[2]} ({second[1]} records, {second[2]} dated), dates left out")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main(sys.argv)
