# Fill and detailed route

source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/global_route.odb
load_timing

# Fillers go in ahead of the router, so that the wires are drawn around them. Decaps take the larger gaps,
# and each threshold flavour gets fillers of its own implant.
set fillers {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/reports/route.drc.rpt -droute_time_limit 2400 -verbose 1 -spread_off_track

save_stage route
