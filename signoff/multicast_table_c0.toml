# Stepping C0: the update age threshold register, by ECO on B0's routed layout
include = "signoff/multicast_table.limits.toml"
# written by make c0-src from design.json and the B0 and C0 patches
design = "build/c0/src/design.json"

[files]
synth = "build/c0/synth/multicast_table.v"
def = "build/c0/pnr/final.def"
gds = "build/c0/pnr/final.gds"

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

# Power over the part of the workload run that is B0's workload at the reset threshold; the run then plays
# the same load at thresholds 1 and 7 for their own figures.
[power]
to_ns = "workload_end_ns"

# ECO bounds: 1% of B0's 53,883 cells, and the update bound at the reset threshold
[[goal]]
figure = "cells_moved"
max = 538

[[goal]]
figure = "bench_max_update_latency_max"
max = 16

# The ECO changes gates only: B0's pins, outline and clock tree stay as they were, but for the four new flops
# (threshold and urgent registers), which join the tree as sinks of the engine's existing leaf net.
[frozen]
start = "build/b0/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["engine.threshold*", "engine.urgent*"]
reason = "the C0 threshold and urgent registers are new and hang on the engine's existing clock leaf net"
