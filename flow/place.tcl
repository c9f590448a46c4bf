# Placement after the scan stitch: incremental global placement, repair, legalization

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/scan_stitch.odb
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer

if {$seed_units} {
  source [file join [file dirname [info script]] seed.tcl]
  seed_registers 0
  hold_seeds FIRM
}
global_placement -incremental -timing_driven -routability_driven -density $place_density
if {$seed_units} {
  hold_seeds PLACED
}
estimate_parasitics -placement

# Case analysis on scan_en keeps repair off its net, so it is lifted for the repair and the SDC read again.
# A tenth of each slew and load limit is kept in hand, because legalization moved cells past them.
catch {unset_case_analysis [get_ports scan_en]}
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(PNR_SDC)

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
check_stage
report_stage place

# scan enable tree
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set tree_report [open $build_dir/reports/place.scan_en.rpt w]
set level 0
set nets [list $scan_enable]
while {[llength $nets] > 0} {
  set next {}
  set loads 0
  set widest 0
  foreach net $nets {
    set fanout [llength [$net getITerms]]
    set loads [expr {$loads + $fanout}]
    set widest [expr {max($widest, $fanout)}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
  }
  puts $tree_report "level $level: [llength $nets] nets, $loads pins, widest fanout $widest"
  set nets $next
  incr level
}
close $tree_report
puts [exec cat $build_dir/reports/place.scan_en.rpt]

save_stage place
