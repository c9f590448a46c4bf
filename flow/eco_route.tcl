# Stepping B0: fillers and detailed routing of the patched database

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

read_db $build_dir/eco.odb
load_timing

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
  -output_drc $build_dir/reports/route.drc.rpt -droute_time_limit $eco_route_time_limit -verbose 1 -spread_off_track

save_stage route
