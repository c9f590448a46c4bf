# Stepping B0 in the derivative outline: B0's RTL implemented in full at 900 MHz, in a strip 15% shorter at
# B0's height, with B0's ports in their order on each edge
include = "signoff/multicast_table_b0_compact.limits.toml"
# written by make b0-src from design.json and the ECO patches: B0's design, so B0's bench runs
design = "build/b0/src/design.json"

[files]
synth = "build/b0_compact/synth/multicast_table.v"
def = "build/b0_compact/pnr/final.def"
gds = "build/b0_compact/pnr/final.gds"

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

# The outline and pin positions change by design. The ports and their order along each edge stay B0's.
[frozen]
start = "build/b0/pnr/final.def"
keep = ["ports", "pin_order"]
reason = "the derivative die's neighbours keep B0's ports in B0's order on each edge"
