# Layout settings of stepping B0's 1.0 GHz grade, where they differ from flow/settings.tcl, by stage

# floorplan: B0's outline, pins and SRAM row. The core is fixed at B0's size rather than derived from the
# grade's own cell area, so that the layout drops into B0's place.
set core_size {424.44 141.48}

# clock tree and global route: hold repair may use the kit's RVT delay cells, which the platform bars
# with the other xp sizes. One of them holds as much as three to five buffers at FF.
set hold_extra_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# clock tree: the trunk's two drivers are held in the row on the centre line. Left to legalization, the
# east one landed a row above it in the first run (off the line by 0.4 um, which make check-tree fails).
set trunk_drivers_fixed 1
