# Layout settings of the multicast table, by stage

# design and kit
set design_name   multicast_table
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set vt_flavors    {R L SL}
set thread_count  6
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR*}

# floorplan
set site_name      asap7sc7p5t
# A core size in um, width and height, fixes the outline; empty derives it from the utilization.
set core_size      {}
set utilization    0.46
set aspect_ratio   3.0
set die_margin     2.16
set north_band     18.0
set west_column    20.0
set west_column_min 15.0
set pair_gap       2.0
set channel_min    14.0
set macro_halo_x   0.54
set macro_halo_y   1.08
set macro_master   fakeram_256x128
set bank_count     16
# Each bank's SRAM is one macro, or two stacked in a column with bits 0 to 63 in the lower (stacked), or two
# with bits 0 to 63 in the west half of the row and 64 to 127 in the east (split).
set sram_arrangement single
set sram_stack_gap   0.288

# pins
set pin_layer_north M5
set pin_layer_south M5
set pin_layer_west  M4
set pin_pipe_count  8

# routing
set min_routing_layer M2
set max_routing_layer M7

# taps
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set supply_pin_layer M9
set strap_pitch_m5   5.4
set strap_pitch_m6   21.6
set strap_pitch_m7   10.8
set strap_pitch_top  16.2
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114
set resistance_m8    8.4e-3
set resistance_m9    8.9e-3

# scan
set scan_chain_count 16
set scan_strip_width 10.8

# placement
set place_density   0.62
# global placement: seed bank, lane and egress registers beside their SRAM pins and ports (flow/seed.tcl)
set seed_units      0
# placement and repair: settings that steer sizing and buffering, stored in the design (empty: as A0)
set opt_config {}

# hold repair: cells barred above that hold repair alone may use (none here)
set hold_extra_cells {}
# hold repair: a smaller margin for scan links within one leaf net, in ps (empty: the stage's margin for every end)
set hold_margin_scan {}

# clock tree: the builder's cells below the taps and at the root of each branch behind a clock gate, and its
# sink clusters (empty: the builder's own)
set cts_root_buffer BUFx16f_ASAP7_75t_L
# clock tree: the buffer of each bank leaf net, which drives the SRAM and its two write data gates
set bank_leaf_buffer BUFx24_ASAP7_75t_L
set cts_buffers    {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_clustering {}
set cts_max_skew   40

# clock tree: the egress registers' mean clock arrival above the mean of all registers, in ps at SS and FF,
# set by a buffer on each leaf net's egress registers (empty: as the tree builds it)
set egress_clock_offset {}

# clock tree: stitch the scan chains again along the tree's leaf nets once it is built (flow/scan_leaf.tcl)
set scan_order_by_leaf 0

# clock tree: hold the trunk's two drivers in the row on the centre line (A0 lets legalization place them)
set trunk_drivers_fixed 0
# clock tree: hold each tap in the row on the centre line, in its channel's middle
set clock_taps_fixed 0

# A variant's settings where they differ from these, named by the environment
if {[info exists ::env(PNR_EXTRA_SETTINGS)] && $::env(PNR_EXTRA_SETTINGS) ne ""} {
  source $::env(PNR_EXTRA_SETTINGS)
}
