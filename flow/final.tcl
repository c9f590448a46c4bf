# Final database, DEF and netlist, then timing on extracted parasitics

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $build_dir/route.odb
load_timing
connect_supplies
check_placement -verbose

# Extraction drops the router's patches, so the database and DEF are written before it.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

detailed_route -check_only -output_drc $build_dir/reports/final.drc.rpt
check_wiring

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
check_stage
report_stage final
report_clocks final

# The scan_en tree is constant under case analysis and has no slew there, so its limits are read without it.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/final.drv_scan_en.rpt
puts [exec cat $build_dir/reports/final.drv_scan_en.rpt]
