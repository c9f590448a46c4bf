# Multicast group table, stepping B0 at the 1 GHz speed grade: the specification's limits for sign-off.
# Every limit is that of the 900 MHz part but the functional clock and the SRAM power that follows it.
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-cell estimate
cells = 100000

# core clock 1.0 GHz at SS 0.63 V 100 C; scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# The neighbours' shares of the port paths stay as at 900 MHz, so the block keeps what the shorter period leaves.

# north: lookup requests in, credits out
[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# south: egress slices out
[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# west: configuration stream, its source across the die
[[timing.port]]
name = "config_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# reset, clock and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# An SRAM read every cycle is 4 mW at 900 MHz, so 4.44 mW at 1 GHz. The view gives 2.55 mW at 900 MHz,
# 2.83 mW at 1 GHz, and this is added to that.
[power]
macro_mw = { fakeram_256x128 = 1.62 }

[[goal]]
figure = "bench_lookups_per_cycle"
min = 5.5

# every update within 16 cycles with lookups saturating its bank, over every run
[[goal]]
figure = "bench_max_update_latency_max"
max = 16

# the outline of steppings A0 and B0, between the fixed neighbours
[[goal]]
figure = "die_area_um2"
max = 62514
