# Hold slack at FF of every output port, on a stage's database with the layout's own estimate or with a
# sign-off SPEF (OUTPUT_HOLD_STAGE, OUTPUT_HOLD_SPEF, OUTPUT_HOLD_REPORT)

source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/$::env(OUTPUT_HOLD_STAGE).odb
load_timing 1
if {[info exists ::env(OUTPUT_HOLD_SPEF)] && $::env(OUTPUT_HOLD_SPEF) ne ""} {
  read_spef -corner fast $::env(OUTPUT_HOLD_SPEF)
} elseif {$::env(OUTPUT_HOLD_STAGE) in {route final}} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -global_routing
}

set report [open $::env(OUTPUT_HOLD_REPORT) w]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match scan_* $name]} continue
  set path [find_timing_paths -corner fast -path_delay min -to $port]
  if {[llength $path] == 0} {
    error "no hold path to $name"
  }
  puts $report [format "%s %.2f" $name [expr {[get_property [lindex $path 0] slack] * 1e12}]]
}
close $report
