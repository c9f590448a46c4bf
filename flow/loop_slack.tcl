# Worst slack of the issue loop: lane head state through the bank switches and back

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(LOOP_STAGE)
read_db $build_dir/$stage.odb

# Before the clock tree the clock is ideal. From the tree on, the SDC propagates it, so the tree's skew across
# the loop is timed, and a routed stage is timed on its extracted wires.
set pre_tree_stages {floorplan scan_swap global_place scan_stitch place}
set tree_stages {cts global_route}
set routed_stages {route final}
if {$stage in $pre_tree_stages} {
  set ::clock_tree_built 0
} elseif {$stage in [concat $tree_stages $routed_stages]} {
  set ::clock_tree_built 1
} else {
  error "loop_slack: stage '$stage' is not one that the check knows"
}
load_timing 1
if {$stage in $routed_stages} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set clock [expr {$::clock_tree_built ? "propagated" : "ideal"}]

proc registers {} {
  set found {}
  foreach cell [get_cells *] {
    if {[get_property $cell is_sequential] && ![string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
      lappend found $cell
    }
  }
  return $found
}

# The loop starts and ends at the lanes' storage and head registers and the switches' pointers.
# Port registers of the lanes only start paths, so they are left out of this set.
set loop_registers {}
set switch_registers {}
foreach cell [registers] {
  set name [get_full_name $cell]
  if {[regexp {(^|\.)switch\.} $name]} {
    lappend switch_registers $cell
  }
  if {[regexp {^lane\[\d\]\.lane\.(arrival|issue|transit|result|lookup_credit)} $name]} {
    continue
  }
  if {[regexp {^lane\[\d\]\.lane\.} $name] || [regexp {switch.*\.pointer} $name]} {
    lappend loop_registers $cell
  }
}
if {[llength $loop_registers] == 0 || [llength $switch_registers] == 0} {
  error "loop_slack: no issue loop or switch registers found"
}

# The clock gate that clocks a register, through the buffers and inverters of the tree, or nothing
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 64 && $iterm ne "NULL"} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return $source
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set iterm [$source findITerm A]
  }
  return ""
}

# Every register that drives the switches' hold, request and grant logic starts the loop: the registers in
# the fan-in of the switch registers' data inputs and of the enables of the clock gates that clock them. The
# stepping's own state, such as the update engine's age, urgent flag or header, is found this way whatever
# its name.
set block [ord::get_db_block]
set targets {}
set gates {}
foreach cell $switch_registers {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  set pin [$inst findITerm D]
  if {$pin eq "NULL"} {
    error "loop_slack: switch register $name has no D pin"
  }
  lappend targets $pin
  set gate [clock_gate_of $inst]
  if {$gate ne "" && [lsearch -exact $gates [$gate getName]] < 0} {
    lappend gates [$gate getName]
    lappend targets [$gate findITerm ENA]
  }
}
# The fan-in is walked on the database, net by net back through combinational cells, and stops at registers,
# clock gates and ports.
set sequential {}
foreach cell [get_cells *] {
  if {[get_property $cell is_sequential]} {
    dict set sequential [get_full_name $cell] [string match ICG* [get_property [get_property $cell liberty_cell] name]]
  }
}
set drivers {}
set seen {}
set pending {}
foreach iterm $targets {
  lappend pending [$iterm getNet]
}
for {set next 0} {$next < [llength $pending]} {incr next} {
  set net [lindex $pending $next]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # the database escapes the brackets of bus bits, which the timer's names do not
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $sequential $name]} {
      if {![dict get $sequential $name]} {
        lappend drivers $name
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
}
set drivers [lsort -unique $drivers]

# The start set: the loop registers and every driver. LOOP_LEAVE_OUT, a pattern used only by the check's bad
# case, takes registers out of it, which the completeness test below must then report.
set starts {}
foreach cell $loop_registers {
  dict set starts [get_full_name $cell] 1
}
foreach name $drivers {
  dict set starts $name 1
}
set left_out {}
if {[info exists ::env(LOOP_LEAVE_OUT)] && $::env(LOOP_LEAVE_OUT) ne ""} {
  foreach name [dict keys $starts] {
    if {[regexp -- $::env(LOOP_LEAVE_OUT) $name]} {
      set starts [dict remove $starts $name]
      lappend left_out $name
    }
  }
  if {[llength $left_out] == 0} {
    error "loop_slack: LOOP_LEAVE_OUT '$::env(LOOP_LEAVE_OUT)' matches no start register"
  }
}
set hold_term {}
set loop_names {}
foreach cell $loop_registers {
  lappend loop_names [get_full_name $cell]
}
foreach name $drivers {
  if {[lsearch -exact $loop_names $name] < 0 && [dict exists $starts $name]} {
    lappend hold_term $name
  }
}

# Completeness: every driver of the switches must be in the start set.
set missing {}
foreach name $drivers {
  if {![dict exists $starts $name]} {
    lappend missing $name
  }
}

set start_cells [get_cells [dict keys $starts]]
set paths [find_timing_paths -from $start_cells -to $loop_registers -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  error "loop_slack: no path through the issue loop"
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set start [file dirname [get_full_name [get_property $path startpoint]]]
set end [file dirname [get_full_name [get_property $path endpoint]]]

set report $build_dir/reports/loop_slack.rpt
report_checks -from $start_cells -to $loop_registers -path_delay max -fields {fanout cap slew} -digits 1 > $report

# The hold term's registers by group, indices folded
set groups {}
foreach name $hold_term {
  dict incr groups [regsub -all {\[\d+\]} [regsub {\$.*$} $name ""] {[*]}]
}
set listing [open $build_dir/reports/loop_starts.txt w]
puts $listing "# registers that drive the bank switches, outside the loop's own set, by group"
dict for {group count} $groups {
  puts $listing "$count $group"
}
foreach name $missing {
  puts $listing "missing $name"
}
close $listing

set summary [open $build_dir/reports/loop_slack.txt w]
puts $summary "stage $stage"
puts $summary "clock $clock"
puts $summary "parasitics $parasitics"
puts $summary "loop_registers [llength $loop_registers]"
puts $summary "hold_term_registers [llength $hold_term]"
puts $summary "clock_gate_enables [llength $gates]"
puts $summary "missing_registers [llength $missing]"
foreach name $missing {
  puts $summary "missing [regsub {\$.*$} $name ""]"
}
puts $summary "worst_start [regsub {\$.*$} $start ""]"
puts $summary "worst_end [regsub {\$.*$} $end ""]"
puts $summary "loop_slack_ps [format %.1f $slack]"
close $summary
puts [exec cat $build_dir/reports/loop_slack.txt]
puts [exec cat $build_dir/reports/loop_starts.txt]
