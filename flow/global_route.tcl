# Global route, then timing repair on the routes at both corners

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $build_dir/cts.odb
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# M4 tracks on the SRAM pins
# The SRAM row stands at a y that is a multiple of the row height but not of the M4 pitch, so every SRAM
# pin lies a quarter pitch off the kit's M4 tracks and the router finds no access to it. The tracks are
# moved by 12 nm onto the pins, and the west ports on M4 move with them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M4"} continue
      set x [expr {double([$box xCenter]) / $dbu}]
      set y [expr {double([$box yCenter] + 12) / $dbu}]
      set size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
      place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] -pin_size $size
    }
  }
}

# Capacity kept back for pin access and the detailed router. The crossbar runs long and straight on M5 to M7
# over the SRAM row, with few pins to reach there, so those layers keep back less.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.1

global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_first

# repair on the routes
global_route -start_incremental
repair_timing -setup -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 20
load_timing
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route.congestion.rpt

estimate_parasitics -global_routing
check_stage
report_stage global_route
report_clocks global_route

save_stage global_route
