# Stepping B0 laid out again for lower power and cell area: B0's RTL implemented in full at 900 MHz, in
# B0's outline with B0's ports, pins and supply pins
include = "signoff/multicast_table_b0_lp.limits.toml"
# written by make b0-src from design.json and the ECO patches: B0's design, so B0's bench runs
design = "build/b0/src/design.json"

[files]
synth = "build/b0_lp/synth/multicast_table.v"
def = "build/b0_lp/pnr/final.def"
gds = "build/b0_lp/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/multicast_table.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/multicast_table.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# The new layout drops into B0's place: the same ports, pin placement and order, and outline. Its cells,
# wires and clock tree are its own.
[frozen]
start = "build/b0/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the new layout of stepping B0 must drop into B0's place unchanged"
