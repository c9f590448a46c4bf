# Clock tree: register tree, SRAM clocks on its leaves, timing repair at both corners

source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/place.odb
load_timing 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer behind each input port that meets logic
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || $net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_net
}

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers,
# so their pins are left open here and joined to the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# register tree
# The trunk runs on the upper layers, so estimates take M5 for clock wires.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 40 -apply_ndr none

# double width and spacing on the nets between tree buffers
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets {}
set clock_nets [list [[$block findBTerm clk] getNet]]
while {[llength $clock_nets] > 0} {
  set next {}
  foreach net $clock_nets {
    set feeds_buffer 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gate [string match ICG* $master]
      if {![regexp {^(BUF|CKINV|INV)} $master] && !$gate} continue
      if {!$gate} { set feeds_buffer 1 }
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} { lappend next $output }
    }
    if {$feeds_buffer} { lappend trunk_nets $net }
  }
  set clock_nets $next
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk rule on [llength $trunk_nets] nets"

# SRAM clocks on the register tree
# Each SRAM joins the leaf net of most of the registers that launch into it. For a register behind a clock
# gate that is the net at the gate's clock input, because the SRAM clocks are never gated. The SRAM pin
# takes 25 fF, and several SRAMs can share one leaf net, so each gets a buffer of its own in the channel.
proc ungated_net {iterm} {
  set leaf [$iterm getNet]
  set net $leaf
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $leaf
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [[$inst findITerm CLK] getNet]
    }
    set input NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set input $candidate }
    }
    if {$input eq "NULL"} {
      return $leaf
    }
    set net [$input getNet]
  }
}

set sram_report [open $build_dir/reports/cts.sram_clock.rpt w]
puts $sram_report [format "%-28s %-40s %s" SRAM "clock net" "launching registers on it"]
foreach sram $srams {
  set name [$sram getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set votes {}
  set launches 0
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL" || ![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    dict incr votes [ungated_net $iterm]
    incr launches
  }
  if {$launches == 0} {
    error "no register launches into $name"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set clock_pin [$sram findITerm clk]
  $clock_pin connect $best
  set pin_box [$clock_pin getBBox]
  set sram_box [$sram getBBox]
  set side [expr {[$pin_box xCenter] < [$sram_box xCenter] ? -1 : 1}]
  set x [expr {double([$pin_box xCenter]) / $dbu + $side * 1.5}]
  set y [expr {double([$pin_box yCenter]) / $dbu}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name/clk] -location [list $x $y] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts $sram_report [format "%-28s %-40s %d of %d" $name [$best getName] [dict get $votes $best] $launches]
}
close $sram_report
puts [exec cat $build_dir/reports/cts.sram_clock.rpt]

# propagated clock and port budgets at the mean arrival
load_timing 1
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]
report_stage cts_tree
report_clocks cts_tree

# Repair runs at both corners. Case analysis on scan_en is lifted for hold repair, so that the chains'
# short paths are padded too, and for the slew repair of its own tree, which setup repair thins out.
# The SDC is read again after each.
repair_timing -setup -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
load_timing 1
repair_timing -setup -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
load_timing 1

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
check_stage
report_stage cts
report_clocks cts

save_stage cts
