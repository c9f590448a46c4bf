# Register seeds: bank registers beside their SRAM pins, lane and egress registers under their ports

# free sites by row, fixed cells and earlier seeds taken out
proc seed_rows_init {} {
  set block [ord::get_db_block]
  set ::seed_rows [dict create]
  set ::seed_taken [dict create]
  set ::seed_orient [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::seed_rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set ::seed_orient [$box yMin] [$row getOrient]
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::seed_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # The channel rows at the die's horizontal centre line are left to the clock taps and the trunk's drivers,
  # which the seeds there pushed a row off the line.
  set die [$block getDieArea]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set channel_limit [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
  dict for {y spans} $::seed_rows {
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    if {$y + $height < $centre_y - $height || $y > $centre_y + $height} continue
    foreach span $spans {
      if {[lindex $span 1] - [lindex $span 0] < $channel_limit} {
        dict lappend ::seed_taken $y $span
      }
    }
  }
}

proc seed_free {y x0 x1} {
  set inside 0
  foreach span [dict get $::seed_rows $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::seed_taken $y]} {
    foreach span [dict get $::seed_taken $y] {
      if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
        return 0
      }
    }
  }
  return 1
}

# Puts a cell in the row at y, at the first free site from x in the direction given (1, -1, or 0 for both).
# A full row passes the cell on to the nearest rows above and below.
proc seed_cell {inst x y direction} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set step [$site getWidth]
  set width [[$inst getMaster] getWidth]
  if {![dict exists $::seed_rows $y]} {
    error "seed: no row at y $y for [$inst getName]"
  }
  set row_ys [lsort -integer [dict keys $::seed_rows]]
  set row [lsearch $row_ys $y]
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set row_y [lindex $row_ys [expr {$row + $offset}]]
    if {$row_y eq {}} continue
    set origin [lindex [lindex [dict get $::seed_rows $row_y] 0] 0]
    set start [expr {$origin + round(double($x - $origin) / $step) * $step}]
    for {set tries 0} {$tries < 200} {incr tries} {
      if {$direction == 0} {
        set x0 [expr {$start + (($tries % 2) ? -1 : 1) * (($tries + 1) / 2) * $step}]
      } elseif {$direction < 0} {
        set x0 [expr {$start - $tries * $step - $width}]
      } else {
        set x0 [expr {$start + $tries * $step}]
      }
      if {[seed_free $row_y $x0 [expr {$x0 + $width}]]} {
        $inst setOrient [dict get $::seed_orient $row_y]
        $inst setLocation $x0 $row_y
        $inst setPlacementStatus FIRM
        dict lappend ::seed_taken $row_y [list $x0 [expr {$x0 + $width}]]
        lappend ::seeded $inst
        return
      }
    }
  }
  error "seed: no free site near [$inst getName]"
}

# the row whose span holds y
proc seed_row {y} {
  set best {}
  foreach row_y [dict keys $::seed_rows] {
    if {$row_y <= $y && ($best eq {} || $row_y > $best)} {
      set best $row_y
    }
  }
  return $best
}

# the register behind an output port, through one inverter or buffer
proc port_register {bterm} {
  set driver {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne {} && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set driver {}
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq {} || ![[$driver getMaster] isSequential]} {
    error "seed: port [$bterm getName] is not driven by a register"
  }
  return $driver
}

# With place 0, only the list of seeded registers is rebuilt.
proc seed_registers {{place 1}} {
  set block [ord::get_db_block]
  set ::seeded {}
  seed_rows_init
  set row_ys [lsort -integer [dict keys $::seed_rows]]
  set halo [expr {round($::macro_halo_x * [$block getDbUnitsPerMicron])}]

  # Bank registers go beside the channel edge of their SRAM, each data register in the row of its pin.
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set bank [string range [$macro getName] 0 [expr {[string first .sram.macro [$macro getName]] - 1}]]
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MY"} {
      set edge [expr {[$box xMax] + $halo}]
      set direction 1
    } else {
      set edge [expr {[$box xMin] - $halo}]
      set direction -1
    }
    set pin_y [dict create]
    foreach iterm [$macro getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regexp {^(rd_out|wd_in|addr_in)\[(\d+)\]$} $name -> bus bit]} {
        dict set pin_y $bus$bit [lindex [$iterm getAvgXY] 2]
      }
    }
    set top_row [seed_row [dict get $pin_y addr_in0]]
    set others 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string first "$bank." $name] != 0 || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
        continue
      }
      if {[regexp {\.read_data\\?\[(\d+)} $name -> bit]} {
        set y [seed_row [dict get $pin_y rd_out$bit]]
      } elseif {[regexp {\.pending_low\\?\[(\d+)} $name -> bit]} {
        set y [seed_row [dict get $pin_y wd_in$bit]]
      } elseif {[regexp {\.pending_high\\?\[(\d+)} $name -> bit]} {
        set y [seed_row [dict get $pin_y wd_in[expr {$bit + 64}]]]
      } elseif {[regexp {\.(pending_row|read_row)\\?\[(\d+)} $name -> bus bit]} {
        set y [seed_row [dict get $pin_y addr_in$bit]]
      } else {
        set y [lindex $row_ys [expr {[lsearch $row_ys $top_row] + $others % 16}]]
        incr others
      }
      if {$place} {
        seed_cell $inst $edge $y $direction
      } else {
        lappend ::seeded $inst
      }
    }
  }

  # Egress registers go in the bottom rows under their pins, in pin order.
  set core [$block getCoreArea]
  set ports {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getIoType] ne "OUTPUT" || [$box yMin] > [$core yMin]} {
      continue
    }
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] [port_register $bterm]]
  }
  set rank 0
  foreach port [lsort -integer -index 0 $ports] {
    lassign $port x driver
    set y [lindex $row_ys [expr {$rank % $::seed_egress_rows}]]
    if {$place} {
      seed_cell $driver [expr {$x - [[$driver getMaster] getWidth] / 2}] $y 0
    } else {
      lappend ::seeded $driver
    }
    incr rank
  }

  # Each lane's arrival and queue entry registers go in the top rows under its pipe's pins. Its head,
  # prefetch and queue pointers stay free, because they close the issue loop through the switches.
  set top_rows [lrange [lreverse $row_ys] 0 [expr {$::seed_lane_rows - 1}]]
  for {set pipe 0} {$pipe < $::pin_pipe_count} {incr pipe} {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^lookup_(valid|credit)\\\\?\\\[$pipe\\\\?\\\]\$" [$bterm getName]]} {
        set box [$bterm getBBox]
        set low [expr {$low eq {} ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq {} ? [$box xMax] : max($high, [$box xMax])}]
      }
    }
    set lane_regs {}
    foreach inst [$block getInsts] {
      if {[regexp "^lane\\\\?\\\[$pipe\\\\?\\\]\\.lane\\.(arrival|entry)" [$inst getName]]} {
        lappend lane_regs [list [$inst getName] $inst]
      }
    }
    if {$low eq {} || [llength $lane_regs] == 0} {
      error "seed: lane $pipe has no pins or no registers"
    }
    set columns [expr {([llength $lane_regs] + $::seed_lane_rows - 1) / $::seed_lane_rows}]
    set rank 0
    foreach entry [lsort -dictionary -index 0 $lane_regs] {
      set inst [lindex $entry 1]
      set column [expr {$rank / $::seed_lane_rows}]
      set x [expr {round($low + ($column + 0.5) * double($high - $low) / $columns)}]
      set y [lindex $top_rows [expr {$rank % $::seed_lane_rows}]]
      if {$place} {
        seed_cell $inst $x $y 0
      } else {
        lappend ::seeded $inst
      }
      incr rank
    }
  }
  puts "seed: [llength $::seeded] registers placed beside their pins"
}

# FIRM seeds stay put in global placement, PLACED ones may move in repair and legalization.
proc hold_seeds {status} {
  foreach inst $::seeded {
    $inst setPlacementStatus $status
  }
}
