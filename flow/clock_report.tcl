# Clock report: insertion delay, skew, and port registers against the mean arrival at each corner

# rising-edge arrival at a register clock pin, midway between early and late
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] in corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_sequential] || [get_property [get_lib_cells -of_objects $cell] is_macro]} {
    return ""
  }
  return [get_pins -of_objects $cell -filter "is_clock == 1"]
}

proc report_clocks {name} {
  # registers on port paths, scan ports and the clock left out
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} { lappend outputs $port }
  }
  set port_pins {}
  foreach end [get_fanout -from $inputs -endpoints_only] {
    if {[get_property $end direction] ne "input"} continue
    foreach pin [register_clock_pin $end] { dict set port_pins [get_full_name $pin] $pin }
  }
  foreach start [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $start direction] ne "input"} continue
    foreach pin [register_clock_pin $start] { dict set port_pins [get_full_name $pin] $pin }
  }

  set report [open $::build_dir/reports/$name.clock.rpt w]
  puts $report "port registers: [dict size $port_pins]"
  puts $report [format "%-6s %10s %10s %10s %10s  %s" corner "mean (ps)" "min (ps)" "max (ps)" "worst dev" "worst port register"]
  # The mean is the one that the SDC's port budgets count from, by the sign-off command's SDC script that it sources.
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set low 1e9
    set high -1e9
    set worst 0.0
    set worst_name ""
    dict for {pin_name pin} $port_pins {
      set arrival [clock_arrival $pin $corner]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      if {abs($arrival - $mean) > abs($worst)} {
        set worst [expr {$arrival - $mean}]
        set worst_name $pin_name
      }
    }
    puts $report [format "%-6s %10.1f %10.1f %10.1f %+10.1f  %s" $corner $mean $low $high $worst $worst_name]
  }
  close $report

  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 >> $::build_dir/reports/$name.clock.rpt
    report_clock_skew -corner $corner -digits 1 >> $::build_dir/reports/$name.clock.rpt
  }
  puts [exec cat $::build_dir/reports/$name.clock.rpt]
}
