# Multicast group table, stepping B0 laid out again for lower power and area: the specification's limits
# for sign-off, with goals on power at the workload and standard-cell area.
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

# each SRAM at 4 mW for one read every cycle: its view gives 2.55 mW with the
# clock running at 900 MHz, and this is added to that
[power]
macro_mw = { fakeram_256x128 = 1.5 }

[[goal]]
figure = "bench_lookups_per_cycle"
min = 5.5

# outline fixed at RTL freeze: 428.76 x 145.80 um between the fixed neighbours
[[goal]]
figure = "die_area_um2"
max = 62514

# every update within 16 cycles with lookups saturating its bank, over every run
[[goal]]
figure = "bench_max_update_latency_max"
max = 16

# B0 as released (run 15) has 7,612 um2 of standard cells, about 600 um2 of them in hold cells whose
# loads are mostly scan inputs, and draws 80.96 mW at the workload, 64.8 mW of it in the SRAMs
[[goal]]
figure = "cell_area_um2"
max = 7150

[[goal]]
figure = "power_mw"
max = 79.5
