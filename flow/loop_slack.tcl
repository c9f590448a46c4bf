# Worst slack of the issue loop: lane head state through the bank switches and back

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/$::env(LOOP_STAGE).odb
load_timing
estimate_parasitics -placement

# The loop starts and ends at the lanes' storage and head registers and the switches' pointers.
# Port registers of the lanes only start paths, so they are left out of the start set.
set loop_registers {}
foreach cell [get_cells *] {
  if {![get_property $cell is_sequential]} {
    continue
  }
  set name [get_full_name $cell]
  if {[regexp {^lane\[\d\]\.lane\.(arrival|issue|transit|result|lookup_credit)} $name]} {
    continue
  }
  if {[regexp {^lane\[\d\]\.lane\.} $name] || [regexp {switch.*\.pointer} $name]} {
    lappend loop_registers $cell
  }
}
if {[llength $loop_registers] == 0} {
  error "no issue loop registers found"
}

# In B0 the hold term joins the loop: the update age, the header's bank and each bank's update grant.
set hold_registers {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[get_property $cell is_sequential]
      && ([regexp {^engine\.(age|header_group)\[} $name] || [regexp {switch\.grant_update} $name])} {
    lappend hold_registers $cell
  }
}

set report $build_dir/reports/loop_slack.rpt
set paths [find_timing_paths -from [concat $loop_registers $hold_registers] -to $loop_registers -path_delay max \
  -group_path_count 1]
if {[llength $paths] == 0} {
  error "no path through the issue loop"
}
set slack [get_property [lindex $paths 0] slack]
report_checks -from [concat $loop_registers $hold_registers] -to $loop_registers -path_delay max -fields {fanout cap slew} -digits 1 > $report
set summary [open $build_dir/reports/loop_slack.txt w]
puts $summary "loop_registers [llength $loop_registers]"
puts $summary "hold_term_registers [llength $hold_registers]"
puts $summary "loop_slack_ps [format %.1f $slack]"
close $summary
puts [exec cat $build_dir/reports/loop_slack.txt]
