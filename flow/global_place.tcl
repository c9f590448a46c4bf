# First global placement, which the scan stitch orders the chains by

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/scan_swap.odb
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The placer draws logic to the middle of the die, away from the outer pairs and egress places, so
# the bank and egress registers are put beside their pins first and held there while it runs.
source [file join [file dirname [info script]] seed.tcl]
seed_registers
global_placement -timing_driven -routability_driven -density $place_density
hold_seeds PLACED

estimate_parasitics -placement
check_stage 0
report_stage global_place
save_stage global_place
