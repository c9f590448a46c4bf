# Stepping B0: the aging ECO on A0's routed layout
include = "signoff/multicast_table.limits.toml"
# written by make b0-src from design.json and the ECO patches
design = "build/b0/src/design.json"

[files]
synth = "build/b0/synth/multicast_table.v"
def = "build/b0/pnr/final.def"
gds = "build/b0/pnr/final.gds"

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

# ECO bounds
[[goal]]
figure = "cells_moved"
max = 533

[[goal]]
figure = "bench_max_update_latency_max"
max = 16

# The ECO changes gates only: A0's pins, outline and clock tree stay as they were, but for the age
# counter's three new flops, which join the tree as sinks of an existing leaf net.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["engine.age*"]
reason = "the B0 age counter's three flops are new registers and hang on the engine's existing clock leaf net"
