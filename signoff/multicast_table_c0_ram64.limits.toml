# Multicast group table, stepping C0 with each bank built from two 256x64 SRAMs: the specification's limits
# for sign-off, in B0's outline and place, without giving back standard-cell area.
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-cell estimate
cells = 100000

# core clock 900 MHz at SS 0.63 V 100 C; scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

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

# each SRAM at 4 mW for one read every cycle, the figure that the specification takes for its SRAM, since
# none is given for the narrower one: its view gives 2.55 mW with the clock running at 900 MHz, as the
# wider one's does, and this is added to that
[power]
macro_mw = { fakeram_256x64 = 1.5 }

[[goal]]
figure = "bench_lookups_per_cycle"
min = 5.5

# B0's outline, 428.76 x 145.80 um between the fixed neighbours
[[goal]]
figure = "die_area_um2"
max = 62514

# every update within 16 cycles with lookups saturating its bank, over every run at the reset threshold
[[goal]]
figure = "bench_max_update_latency_max"
max = 16

# the standard-cell area goal of B0 laid out again for power and area (multicast_table_b0_lp), which met
# it at 6,941 um2
[[goal]]
figure = "cell_area_um2"
max = 7150
