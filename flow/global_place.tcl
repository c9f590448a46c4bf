# First global placement, which the scan stitch orders the chains by

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/scan_swap.odb
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[llength $opt_config] > 0} {
  set_opt_config {*}$opt_config
}

# The placer draws the logic to the middle of the die, so seeded registers are held while it runs.
if {$seed_units} {
  source [file join [file dirname [info script]] seed.tcl]
  seed_registers
}
global_placement -timing_driven -routability_driven -density $place_density
if {$seed_units} {
  hold_seeds PLACED
}

estimate_parasitics -placement
check_stage 0
report_stage global_place
save_stage global_place
