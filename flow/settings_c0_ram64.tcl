# Layout settings of stepping C0 with each bank in two 256x64 SRAMs, where they differ from flow/settings.tcl,
# by stage (doc/plan.rst, C0 with two 256x64 SRAMs a bank)

# floorplan: B0's outline, pins and SRAM columns, each column holding two 256x64 SRAMs
set core_size {424.44 141.48}
set macro_master fakeram_256x64
set sram_arrangement stacked

# floorplan check: bank, half, x and y (um) of each SRAM as doc/plan.rst places them
set sram_plan {0 low 22.086 41.040 0 high 22.086 83.328 1 low 54.162 41.040 1 high 54.162 83.328
                2 low 72.900 41.040 2 high 72.900 83.328 3 low 104.976 41.040 3 high 104.976 83.328
                4 low 123.714 41.040 4 high 123.714 83.328 5 low 155.790 41.040 5 high 155.790 83.328
                6 low 174.528 41.040 6 high 174.528 83.328 7 low 206.604 41.040 7 high 206.604 83.328
                8 low 225.342 41.040 8 high 225.342 83.328 9 low 257.418 41.040 9 high 257.418 83.328
                10 low 276.156 41.040 10 high 276.156 83.328 11 low 308.232 41.040 11 high 308.232 83.328
                12 low 326.970 41.040 12 high 326.970 83.328 13 low 359.046 41.040 13 high 359.046 83.328
                14 low 377.784 41.040 14 high 377.784 83.328 15 low 409.860 41.040 15 high 409.860 83.328}

# global placement and repair: setup slack beyond the target is given back for area and power
set opt_config {-spend_slack 1}

# clock tree: smaller cells below the taps, and a BUFx8 for each SRAM and its write data gate
set cts_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set bank_leaf_buffer BUFx8_ASAP7_75t_L

# clock tree: the scan chains are stitched again along the leaf nets once the tree is built
set scan_order_by_leaf 1

# clock tree and global route: hold repair may use the kit's RVT delay cells
set hold_extra_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route: scan links within one leaf net are repaired to 20 ps of hold, every other end to 30 ps
set hold_margin_scan 20

# clock tree: the trunk's two drivers and the taps are held in the row on the centre line, because
# legalization put the taps of pairs 2 and 3 a row above it in run 67
set trunk_drivers_fixed 1
set clock_taps_fixed 1
