# Layout settings of stepping B0 in the derivative outline, where they differ from flow/settings.tcl, by stage

# floorplan: the strip keeps B0's height and loses 15% of its length, 6,669 sites by 524 rows
set core_size {360.126 141.48}

# floorplan: pairs of SRAMs stand back to back, 0.216 um apart so that their M4 blockages keep the wide
# metal spacing, and each channel keeps 8.4 um of rows between the halos
set pair_gap        0.216
set channel_min     8.0
set west_column     15.2
set west_column_min 15.0

# floorplan check: the die height and the SRAMs' x (um) as doc/plan.rst gives them
set die_height_plan 145.80
set sram_x_plan {17.334 43.524 60.480 86.670 103.626 129.816 146.772 172.962
                 189.918 216.108 233.064 259.254 276.210 302.400 319.356 345.546}

# global placement: bank, lane and egress registers are seeded beside their SRAM pins and under their ports,
# egress registers in the bottom 12 rows and lane registers in the top 6
set seed_units 1
set seed_egress_rows 12
set seed_lane_rows 6

# global placement and repair: setup slack beyond the target is given back for area and power
set opt_config {-spend_slack 1}

# clock tree: smaller cells below the taps, and a BUFx8 for each SRAM and its two write data gates
set cts_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set bank_leaf_buffer BUFx8_ASAP7_75t_L

# clock tree: the egress registers are clocked after the mean arrival that the output budgets count from,
# so that their outputs need little hold padding
set egress_clock_offset {30 18}

# clock tree: the scan chains are stitched again along the leaf nets once the tree is built
set scan_order_by_leaf 1

# clock tree and global route: hold repair may use the kit's RVT delay cells
set hold_extra_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route: scan links within one leaf net are repaired to 20 ps of hold, every other end to 30 ps
set hold_margin_scan 20

# clock tree: the trunk's two drivers and the taps are held in the row on the centre line, because the
# narrow channels leave legalization no room for them there
set trunk_drivers_fixed 1
set clock_taps_fixed 1
