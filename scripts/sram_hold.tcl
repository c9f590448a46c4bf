# Worst hold slack at the fast corner into each SRAM's input pins of a routed netlist, func mode
#
# Run by OpenSTA from the project's root: sta -no_splash -exit scripts/sram_hold.tcl, with
#   SRAM_HOLD_NETLIST  the routed netlist          SRAM_HOLD_SPEF   its parasitics at FF
#   SRAM_HOLD_MACRO    the SRAM's cell name        SRAM_HOLD_OUT    the table to write
# The table has one row for each SRAM instance: the worst hold slack over its inputs, the pin and the
# number of inputs timed; slacks are in the library's time unit, ps for the kit. It fails when the
# design has no such SRAM or an SRAM input has no hold check.

set platform $::env(FLOW_HOME)/platforms/asap7
set macro $::env(SRAM_HOLD_MACRO)
foreach vt {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_FF_nldm_2\[12\]*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/$macro.lib
read_verilog $::env(SRAM_HOLD_NETLIST)
link_design multicast_table
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc sdc/multicast_table.sdc
read_spef $::env(SRAM_HOLD_SPEF)

set out [open $::env(SRAM_HOLD_OUT) w]
puts $out "# worst hold slack at FF (func) into each $macro's inputs but its clock, written by scripts/sram_hold.tcl"
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
  lappend srams [get_full_name $cell]
}
set srams [lsort -dictionary $srams]
if {[llength $srams] == 0} {
  puts "sram_hold: FAIL no instance of $macro"
  exit 1
}
set missing 0
foreach name $srams {
  set worst ""
  set worst_pin ""
  set timed 0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[string match *clk* [get_property $pin lib_pin_name]]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e30} {
      incr missing
      puts "sram_hold: no hold check at $pin_name"
      continue
    }
    incr timed
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_property $pin lib_pin_name]
    }
  }
  puts $out [format "%-28s %8.1f ps  %-12s %d inputs" $name $worst $worst_pin $timed]
}
close $out
if {$missing > 0} {
  puts "sram_hold: FAIL $missing SRAM inputs without a hold check"
  exit 1
}
puts "sram_hold: [llength $srams] SRAMs written to $::env(SRAM_HOLD_OUT)"
