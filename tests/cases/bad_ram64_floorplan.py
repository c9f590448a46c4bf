#!/usr/bin/env python3
"""Writes bad_ram64_floorplan.def from a floorplan DEF of multicast_table_c0_ram64, broken on purpose."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# rows, SRAMs, blockages and pins only
keep = []
section = None
for line in text.splitlines():
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["PINS"], ["BLOCKAGES"]):
        section = words[0]
    if words[:1] == ["END"] and len(words) > 1 and words[1] == section:
        keep.append(line)
        section = None
        continue
    if section == "COMPONENTS" and line.startswith("    - ") and "fakeram_256x64" not in line:
        continue
    if section == "COMPONENTS" and line.startswith("COMPONENTS"):
        count = text.count("fakeram_256x64 +")
        line = f"COMPONENTS {count} ;"
    if section or words[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"], ["DESIGN"], ["UNITS"], ["DIEAREA"],
                                ["ROW"], ["END"]):
        keep.append(line)
out = "\n".join(keep) + "\n"

# the die 5.13 um too wide
out, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                     lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 5130} {m.group(2)} )", out)
assert count == 1
# bank 5's upper SRAM one M4 pitch low, into the stack gap
out, count = re.subn(r"(bank\\\[5\\\]\.bank\.sram\.high fakeram_256x64 \+ FIXED \( \d+ )(\d+)",
                     lambda m: m.group(1) + str(int(m.group(2)) - 48), out)
assert count == 1
# banks 9 and 10 swap their lower SRAMs
low9 = re.search(r"bank\\\[9\\\]\.bank\.sram\.low fakeram_256x64 \+ FIXED (\( \d+ \d+ \) \w+)", out).group(1)
low10 = re.search(r"bank\\\[10\\\]\.bank\.sram\.low fakeram_256x64 \+ FIXED (\( \d+ \d+ \) \w+)", out).group(1)
out = out.replace(f"bank\\[9\\].bank.sram.low fakeram_256x64 + FIXED {low9}", "@9@")
out = out.replace(f"bank\\[10\\].bank.sram.low fakeram_256x64 + FIXED {low10}",
                  f"bank\\[10\\].bank.sram.low fakeram_256x64 + FIXED {low9}")
out = out.replace("@9@", f"bank\\[9\\].bank.sram.low fakeram_256x64 + FIXED {low10}")
# lookup_group[3] and [4] swap places
pins = {}
for name in ("lookup_group[3]", "lookup_group[4]"):
    pins[name] = re.search(r"- " + re.escape(name) + r" \+ NET .*?FIXED \( (\d+ \d+) \)", out, re.S).group(1)
out = re.sub(r"(- lookup_group\[3\] \+ NET .*?FIXED \( )(\d+ \d+)", lambda m: m.group(1) + pins["lookup_group[4]"],
             out, count=1, flags=re.S)
out = re.sub(r"(- lookup_group\[4\] \+ NET .*?FIXED \( )(\d+ \d+)", lambda m: m.group(1) + pins["lookup_group[3]"],
             out, count=1, flags=re.S)

header = ("# A broken copy of a multicast_table_c0_ram64 floorplan, cut down to its rows, SRAMs, blockages and pins\n"
          "# by tests/cases/bad_ram64_floorplan.py. The die is 5.13 um too wide, bank 5's upper SRAM sits one M4\n"
          "# pitch low, banks 9 and 10 have swapped their lower SRAMs, and lookup_group[3] and [4] have swapped places.\n")
open(target, "w").write(header + out)
