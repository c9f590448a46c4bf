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

# Clock sinks below a cell of the tree, as pairs of pin name and kind: register, gated (behind a clock gate)
# or sram
proc tree_sinks {inst} {
  set sinks {}
  set nets [list [list [[$inst getFirstOutput] getNet] register]]
  while {[llength $nets] > 0} {
    set next {}
    foreach item $nets {
      lassign $item net kind
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
          set output [[$load getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {[string match ICG* $master] ? "gated" : $kind}]]
          }
        } elseif {[$iterm isClocked]} {
          set pin "[$load getName]/[[$iterm getMTerm] getName]"
          lappend sinks $pin [expr {[[$load getMaster] isBlock] ? "sram" : $kind}]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# arrival at the sinks of each tap at both corners, by kind of sink
proc report_taps {name taps} {
  set report [open $::build_dir/reports/$name.taps.rpt w]
  puts $report [format "%-18s %-6s %-9s %6s %9s %9s %9s" tap corner kind sinks "mean" "min" "max"]
  foreach tap $taps {
    set sinks [tree_sinks $tap]
    foreach corner {slow fast} {
      set arrivals {register {} gated {} sram {}}
      foreach {pin kind} $sinks {
        dict lappend arrivals $kind [clock_arrival [get_pins $pin] $corner]
      }
      dict for {kind values} $arrivals {
        if {[llength $values] == 0} continue
        puts $report [format "%-18s %-6s %-9s %6d %9.1f %9.1f %9.1f" [$tap getName] $corner $kind [llength $values] \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
          [tcl::mathfunc::max {*}$values]]
      }
    }
  }
  close $report
  puts [exec cat $::build_dir/reports/$name.taps.rpt]
}
