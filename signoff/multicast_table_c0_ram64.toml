# Stepping C0 with each bank in two 256x64 SRAMs: C0's RTL with the second SRAM wrapper, implemented in full at
# 900 MHz in B0's outline with B0's ports, pins and supply pins
include = "signoff/multicast_table_c0_ram64.limits.toml"
# written by make r64-src from C0's design.json with the wrapper and the macro swapped: C0's bench runs
design = "build/c0_ram64/src/design.json"

[files]
synth = "build/c0_ram64/synth/multicast_table.v"
def = "build/c0_ram64/pnr/final.def"
gds = "build/c0_ram64/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/multicast_table.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/multicast_table.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# Power over the part of the workload run that is B0's workload at the reset threshold, as for C0
[power]
to_ns = "workload_end_ns"

# The level drops into B0's and C0's place: the same ports, pin placement and order, and outline. Its cells,
# wires, SRAMs and clock tree are its own. The start is C0's final layout as an OpenROAD database with its
# masters inside, written by make from C0's final DEF (flow/def_to_db.tcl).
[frozen]
start = "build/c0_ram64/frozen_start.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative with two 256x64 SRAMs a bank must drop into C0's place unchanged"
