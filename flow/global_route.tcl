# Global route, then timing repair on the routes at both corners

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $build_dir/cts.odb
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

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
repair_hold 30
load_timing
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route.congestion.rpt

estimate_parasitics -global_routing
check_stage
report_stage global_route
report_clocks global_route

save_stage global_route
