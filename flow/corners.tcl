# Libraries at the slow and fast corners, and shared steps for the stages after placement

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(PNR_DIR)
file mkdir $build_dir/reports
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : $thread_count}]

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# The SRAM has one view, which serves both corners. The FF folder also holds a SIMPLE RVT view of 2025,
# which the platform leaves out, so only the 2021 and 2022 views are read.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $vt_flavors {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2\[12\]*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
}
set_dont_use $dont_use_cells

# clock routing
set min_clock_layer M4

# Scan inputs fed from a flop on the same leaf net, through buffers and delay cells at most
proc scan_inputs_within_leaf {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[string match SDFH* [[$source getMaster] getName]]} {
        if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
          lappend pins "[$inst getName]/SI"
        }
        break
      }
      if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
  }
  return $pins
}

# Hold repair, with the cells that settings free for it alone
# Where the settings give scan links within one leaf net a margin of their own, the other ends are repaired
# first with those links left out, and then the links alone to their smaller margin. Such a link has no skew
# beyond its wire, so it keeps its hold at sign-off where paths between leaves and ports lose some.
proc repair_hold {margin} {
  if {[llength $::hold_extra_cells] > 0} {
    unset_dont_use $::hold_extra_cells
  }
  if {$::hold_margin_scan ne "" && $::hold_margin_scan < $margin} {
    set scan_inputs [get_pins [scan_inputs_within_leaf]]
    puts "hold repair: [llength $scan_inputs] scan inputs within one leaf net at $::hold_margin_scan ps"
    set_false_path -hold -to $scan_inputs
    repair_timing -hold -hold_margin $margin
    unset_path_exceptions -hold -to $scan_inputs
    repair_timing -hold -hold_margin $::hold_margin_scan
  } else {
    repair_timing -hold -hold_margin $margin
  }
  if {[llength $::hold_extra_cells] > 0} {
    set_dont_use $::hold_extra_cells
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# The SDC moves the port budgets to the registers' mean arrival once the tree is built. The layout stages
# leave the SRAMs' check derate out, as the SDC says; a stage that repairs what sign-off timed passes 1.
proc load_timing {{tree_built 1} {sram_check_derate 0}} {
  set ::clock_tree_built $tree_built
  set ::sram_check_derate $sram_check_derate
  read_sdc $::env(PNR_SDC)
  source $::platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops power grid analysis.
  set_layer_rc -layer M8 -resistance $::resistance_m8
  set_layer_rc -layer M9 -resistance $::resistance_m9
}

# The stage stops on an unconstrained endpoint or a supply pin off its net. Scan inputs are left out of the
# check, since the router's timer may list them unconstrained; sign-off times them in both modes.
proc check_stage {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set findings [sta::redirect_string_end]
  set missing {}
  foreach line [split $findings \n] {
    set item [string trim $line]
    if {$item eq "" || [string match */SI $item] || [string match "Warning: There are*unconstrained*" $item]} {
      continue
    }
    lappend missing $item
  }
  if {[llength $missing] > 0} {
    puts [join $missing \n]
    error "timing constraints are incomplete"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# cells by threshold voltage, fillers, taps and macros left out
proc report_cells {file} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]
        || [string match DECAP* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
    incr total
  }
  set report [open $file w]
  puts $report "cells $total"
  dict for {vt count} $counts {
    puts $report [format "vt_%-2s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  close $report
}

# setup at the slow corner, hold at the fast one
proc corner_slack {corner side} {
  set ends [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst [get_property [lindex [find_timing_paths -corner $corner -path_delay $side] 0] slack]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  return [list $worst $total [llength $ends]]
}

proc report_stage {name} {
  set path $::build_dir/reports/$name
  set summary [open $path.slack.rpt w]
  foreach {corner side} {slow max fast min slow min fast max} {
    lassign [corner_slack $corner $side] worst total count
    puts $summary [format "%-4s %-3s worst %8.1f ps  tns %10.1f ps  failing %d" $corner $side $worst $total $count]
  }
  close $summary
  report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $path.setup.rpt
  report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $path.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.drv.rpt
  report_design_area > $path.area.rpt
  report_cells $path.cells.rpt
  puts [exec cat $path.slack.rpt $path.area.rpt $path.cells.rpt]
}
