# Libraries, paths and shared steps for every layout stage

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(PNR_DIR)
file mkdir $build_dir/reports
set_thread_count $thread_count

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# slow corner
foreach vt $vt_flavors {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*]] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
set_dont_use $dont_use_cells

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# The layout stages leave the SRAMs' check derate out, as the SDC says; a check that only times passes 1.
proc load_timing {{sram_check_derate 0}} {
  set ::sram_check_derate $sram_check_derate
  read_sdc $::env(PNR_SDC)
  source $::platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops power grid analysis.
  set_layer_rc -layer M8 -resistance $::resistance_m8
  set_layer_rc -layer M9 -resistance $::resistance_m9
}

# The stage stops on an unconstrained endpoint, an illegal macro or a supply pin off its net.
proc check_stage {{grid_check 1}} {
  # Scan inputs are left out, since the router's timer may list them unconstrained; sign-off times them.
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

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  # Cells reach the rails only once they are legal.
  if {$grid_check} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc report_stage {name} {
  set path $::build_dir/reports/$name
  report_worst_slack -max > $path.slack.rpt
  report_tns >> $path.slack.rpt
  report_worst_slack -min >> $path.slack.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $path.setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.drv.rpt
  report_design_area > $path.area.rpt
  puts [exec cat $path.slack.rpt $path.area.rpt]
}
