# Layout settings of stepping B0 laid out again for lower power and cell area at 900 MHz, where they differ
# from flow/settings.tcl, by stage (doc/plan.rst, B0 laid out again for power and area; runs/08_b0_power_area.rst)

# floorplan: B0's outline, pins and SRAM row, so that the layout drops into B0's place
set core_size {424.44 141.48}

# global placement and repair: setup slack beyond the target is given back for area and power
set opt_config {-spend_slack 1}

# clock tree: smaller cells below the taps. With BUFx12f and BUFx16f alone each leaf buffer is a BUFx12f for
# 16 registers on average, and the tree's own power is a third of the logic's.
set cts_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# clock tree: a BUFx8 drives each SRAM and its two write data gates, which A0 gives a BUFx24
set bank_leaf_buffer BUFx8_ASAP7_75t_L

# clock tree: the scan chains are stitched again along the leaf nets once the tree is built
set scan_order_by_leaf 1

# clock tree and global route: hold repair may use the kit's RVT delay cells, as in the 1.0 GHz grade
set hold_extra_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route: a scan link within one leaf net reads about 25 ps of hold at FF on its own and loses only 6 to
# 9 ps to sign-off, so such links are repaired to 20 ps; every other end keeps 30 ps
set hold_margin_scan 20

# clock tree: the trunk's two drivers are held in the row on the centre line
set trunk_drivers_fixed 1
