# Stand-alone SDC of one mode for chip integration, from the final database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set build_dir $::env(PNR_DIR)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)
set corners {SS TT FF}
file mkdir $out_dir $work_dir
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : $thread_count}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# The three corners share one session so that the reference register is chosen against all of them.
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vt_flavors {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2\[12\]*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
}

# Parasitics come before the SDC, as at sign-off, because the SDC picks its reference register when it is read.
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

# The constraints as the timer holds them
set written $work_dir/written_$mode.sdc
write_sdc -digits 4 $written

# Each line of the written file runs in a child interpreter whose commands only record their arguments.
# A command that is not listed here stops the script, so nothing that the timer holds is dropped unseen.
set recorder [interp create -safe]
foreach command {get_ports get_pins get_clocks get_lib_cells} {
  $recorder eval [list proc $command {names} "return \[list [string range $command 4 end] \$names\]"]
}
set records {}
proc record {args} {
  lappend ::records $args
}
foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_input_delay
                 set_output_delay set_driving_cell set_case_analysis set_timing_derate set_load} {
  interp alias $recorder $command {} record $command
}
set sdc_file [open $written]
$recorder eval [read $sdc_file]
close $sdc_file
interp delete $recorder

# edge of each port, from its pin shape
set block [ord::get_db_block]
set die [$block getDieArea]
set port_edge {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set gaps [dict create \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  dict set port_edge [$bterm getName] [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

# object: a {kind names} pair from the recorder, written back as an SDC query
proc query {object} {
  lassign $object kind names
  if {$kind eq "lib_cells"} {
    set names [lmap name $names { regsub {^[^/]*/} $name {*/} }]
  }
  set names [join $names " "]
  if {[regexp {[][$ ]} $names]} {
    return "\[get_$kind {$names}\]"
  }
  return "\[get_$kind $names\]"
}

# Whole buses are written as NAME[*]
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[(\d+)\]$} [get_full_name $port] -> base index]} {
    dict incr bus_width $base
  }
}
proc port_query {names} {
  set bits {}
  set patterns {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend bits $base $name
    } else {
      lappend patterns $name
    }
  }
  dict for {base members} $bits {
    if {[llength $members] == [dict get $::bus_width $base]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$members
    }
  }
  return [query [list ports [lsort -dictionary $patterns]]]
}

# Records by kind
set clock_lines {}
set case_lines {}
set derate_lines {}
set load_groups {}
set delay_groups {}
set references {}
set undriven {}
foreach item $records {
  set args [lassign $item command]
  switch $command {
    current_design {}
    create_clock {
      set options [dict create {*}[lrange $args 0 end-1]]
      if {[dict keys $options] ne {-name -period}} {
        error "handoff_sdc: create_clock [dict keys $options] is not written out"
      }
      set period [format %g [dict get $options -period]]
      lappend clock_lines "create_clock -name [dict get $options -name] -period $period [query [lindex $args end]]"
    }
    set_clock_uncertainty {
      lassign $args side value clock
      lappend clock_lines "set_clock_uncertainty $side [format %g $value] [query [list clocks $clock]]"
    }
    set_propagated_clock {
      lappend clock_lines "set_propagated_clock [query [lindex $args 0]]"
    }
    set_case_analysis {
      lassign $args value object
      lappend case_lines "set_case_analysis $value [query $object]"
    }
    set_timing_derate {
      set objects ""
      if {[lindex $args end 0] in {lib_cells cells nets} && [llength [lindex $args end]] == 2} {
        set objects [lindex $args end]
        set args [lrange $args 0 end-1]
      }
      set value [format %g [lindex $args end]]
      set flags [lrange $args 0 end-1]
      # Without a type the timer derates cell and net delays alike, which is spelled out here.
      if {$objects eq "" && ![llength [lsearch -all -inline -regexp $flags {^-(cell_delay|net_delay|cell_check)$}]]} {
        lappend flags -cell_delay -net_delay
      }
      set line "set_timing_derate [join $flags] $value"
      if {$objects ne ""} {
        append line " [query $objects]"
      }
      # The timer writes a cell's derate once for each corner's library.
      if {$line ni $derate_lines} {
        lappend derate_lines $line
      }
    }
    set_load {
      dict lappend load_groups [list [lrange $args 0 end-2] [format %g [lindex $args end-1]]] {*}[lindex $args end 1]
    }
    set_input_delay -
    set_output_delay {
      set value [format %g [lindex $args 0]]
      set side ""
      set clock ""
      set reference_pin ""
      set rest [lrange $args 1 end-1]
      while {[llength $rest]} {
        set rest [lassign $rest option]
        switch -- $option {
          -clock { set rest [lassign $rest object]; set clock [lindex $object 1] }
          -reference_pin { set rest [lassign $rest object]; set reference_pin [lindex $object 1] }
          -min - -max { set side $option }
          -add_delay {}
          default { error "handoff_sdc: $command $option is not written out" }
        }
      }
      if {$side eq "" || $clock eq ""} {
        error "handoff_sdc: $command without -min or -max, or without a clock"
      }
      dict set references $reference_pin 1
      foreach port [lindex $args end 1] {
        dict lappend delay_groups [list [dict get $port_edge $port] $command $side $value $clock $reference_pin] $port
      }
    }
    set_driving_cell {
      dict lappend undriven [lindex $args [expr {[lsearch -exact $args -lib_cell] + 1}]] {*}[lindex $args end 1]
    }
  }
}

# Every budget must count from the one register that the sign-off helper chose.
if {[dict size $references] != 1 || [dict keys $references] eq ""} {
  error "handoff_sdc: the port delays name the reference pins {[dict keys $references]}, expected exactly one"
}
set reference_name [lindex [dict keys $references] 0]
set reference [get_pins $reference_name]

# Port registers, as the clock report finds them, but with the scan chains' ends, which the budgets cover too
set port_pins {}
foreach end [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  if {[get_property $end direction] ne "input"} continue
  foreach pin [register_clock_pin $end] { dict set port_pins [get_full_name $pin] $pin }
}
foreach start [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $start direction] ne "input"} continue
  foreach pin [register_clock_pin $start] { dict set port_pins [get_full_name $pin] $pin }
}

# Clock arrivals at each corner
set table {}
foreach corner $corners {
  set arrivals [lmap pin [dict values $port_pins] { clock_arrival $pin $corner }]
  lappend table [list $corner [mean_clock_arrival clk $corner] [clock_arrival $reference $corner] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set report [open $work_dir/sdc_$mode.rpt w]
puts $report "reference $reference_name"
puts $report "port_registers [dict size $port_pins]"
puts $report [format "%-6s %8s %9s %8s %8s" corner mean reference port_min port_max]
foreach row $table {
  puts $report [format "%-6s %8.1f %9.1f %8.1f %8.1f" {*}$row]
}
close $report
puts [exec cat $work_dir/sdc_$mode.rpt]

# The file
set sdc_name [file join $out_dir multicast_table.$mode.sdc]
set out [open $sdc_name w]
puts $out "# multicast_table, mode $mode: stand-alone constraints for chip integration"
puts $out "#"
puts $out "# Generated by flow/handoff_sdc.tcl from $build_dir/final.odb and $::env(PNR_SDC)"
puts $out "# (mode $mode), through the timer's write_sdc. Edits are lost at the next make handoff."
puts $out "# Times are in ps and loads in fF, the units of the kit's Liberty."
puts $out "#"
puts $out "# The port budgets count from the mean clock arrival at the block's registers, as at sign-off. Every delay"
puts $out "# names as its reference pin the clock pin of the register nearest that mean at all three corners:"
puts $out "#   $reference_name"
puts $out "# With the block's Liberty model in place of its netlist, count them from the clk pin plus the insertion."
puts $out "#"
puts $out [format "# %-6s %12s %14s %24s" corner insertion "reference pin" "port registers"]
foreach row $table {
  lassign $row corner mean at_reference low high
  puts $out [format "# %-6s %9.1f ps %11.1f ps %10.1f to %6.1f ps" $corner $mean $at_reference $low $high]
}
puts $out "#"
puts $out "# Insertion is the mean clock arrival over the rising-edge registers, clock gates and SRAMs left out."
puts $out "# The port registers are the [dict size $port_pins] registers that a path from or to a port starts or ends at,"
puts $out "# the scan chains' ends among them. Arrivals are midway between early and late, on the layout's own"
puts $out "# extraction."
if {[dict size $undriven] > 0} {
  set driven [llength [lsort -unique [concat {*}[dict values $undriven]]]]
  set which [expr {$driven == [llength [all_inputs]] ? "all $driven inputs, clk among them," : "$driven inputs"}]
  puts $out "#"
  puts $out "# At sign-off $which are driven from [join [dict keys $undriven] { or }], and the arrivals above"
  puts $out "# are with that driver. It is left out of this file, because the chip's own drivers take its place."
}
puts $out ""
puts $out "set_units -time ps -capacitance fF"
puts $out ""
puts $out "# Clock clk"
puts $out [join $clock_lines \n]
if {[llength $case_lines]} {
  puts $out ""
  puts $out "# Case analysis"
  puts $out [join $case_lines \n]
}
puts $out ""
puts $out "# On-chip variation"
puts $out [join $derate_lines \n]
puts $out ""
puts $out "# Loads"
dict for {key ports} $load_groups {
  lassign $key flags value
  puts $out "set_load [join [concat $flags $value]] [port_query $ports]"
}
foreach edge {north west south east} {
  set lines {}
  foreach command {set_input_delay set_output_delay} {
    foreach side {-max -min} {
      dict for {key ports} $delay_groups {
        lassign $key key_edge key_command key_side value clock reference_pin
        if {$key_edge ne $edge || $key_command ne $command || $key_side ne $side} continue
        set reference [query [list pins $reference_pin]]
        lappend lines "$command $value $side -clock [query [list clocks $clock]] -reference_pin $reference [port_query $ports]"
      }
    }
  }
  if {[llength $lines]} {
    puts $out ""
    puts $out "# Ports on the $edge edge"
    puts $out [join $lines \n]
  }
}
close $out
puts "handoff_sdc: wrote $sdc_name"
