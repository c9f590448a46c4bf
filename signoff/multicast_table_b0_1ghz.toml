# Stepping B0 at the 1.0 GHz speed grade: B0's RTL implemented in full at a 1.0 ns functional clock,
# in B0's outline with B0's ports, pins and supply pins
include = "signoff/multicast_table_b0_1ghz.limits.toml"
# written by make g1-design from B0's design.json, with only the clock changed to 1.0 ns
design = "build/b0_1ghz/design.json"

[files]
synth = "build/b0_1ghz/synth/multicast_table.v"
def = "build/b0_1ghz/pnr/final.def"
gds = "build/b0_1ghz/pnr/final.gds"

# The SDC takes the functional period from FUNC_PERIOD_PS; shift stays at 10 ns.
[[mode]]
name = "func"
sdc = ["sdc/multicast_table.sdc"]
vars = { SIGNOFF_MODE = "func", FUNC_PERIOD_PS = "1000" }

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

# The grade drops into B0's place: the same ports, pin placement and order, and outline. Its cells,
# wires and clock tree are its own.
[frozen]
start = "build/b0/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz grade must drop into stepping B0's place unchanged"
