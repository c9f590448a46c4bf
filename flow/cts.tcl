# Clock tree: own trunk over the SRAM row, a tap for each SRAM pair column, bank leaf nets, the tree builder
# below the taps, the columns balanced at their taps, timing repair at both corners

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

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the database cell of what insert_buffer returns
proc new_inst {value} {
  if {[string match *dbInst* $value]} {
    return $value
  }
  return [sta::sta_to_db_inst $value]
}

set clock_net [[$block findBTerm clk] getNet]
# SRAMs by bank, and the columns of the row west to east with the box of each
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    if {![regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      error "no bank number in [$inst getName]"
    }
    lappend srams [list $bank [$inst getName] $inst]
  }
}
set per_bank [expr {$sram_arrangement eq "single" ? 1 : 2}]
if {[llength $srams] != $bank_count * $per_bank} {
  error "found [llength $srams] SRAMs, expected [expr {$bank_count * $per_bank}]"
}
set srams [lsort -integer -index 0 [lsort -index 1 $srams]]
set column_box {}
foreach entry $srams {
  set box [[lindex $entry 2] getBBox]
  dict lappend column_box [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set column_boxes {}
foreach x [lsort -integer [dict keys $column_box]] {
  set boxes [dict get $column_box $x]
  lappend column_boxes [list $x [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
}
if {[llength $column_boxes] != $bank_count} {
  error "the SRAMs stand in [llength $column_boxes] columns, expected $bank_count"
}

proc sram_column {inst} {
  set x [[$inst getBBox] xMin]
  set column 0
  foreach box $::column_boxes {
    if {[lindex $box 0] == $x} {
      return $column
    }
    incr column
  }
  error "[$inst getName] is in no column"
}

# The clock net reaches every ungated register, every clock gate and every SRAM before the tree is built.
set ungated {}
foreach iterm [$clock_net getITerms] {
  dict set ungated [pin_name $iterm] 1
}

# Bank leaf nets
# Each SRAM shares one leaf buffer with the registers that launch its write data, through their two clock
# gates, whose clock pins sit on the leaf net. The SRAM clock is never gated. The other launching registers
# (row, valid and write of the bank's grant, ungated) stay on the tree: they end the issue loop, and on the
# leaf net they would be clocked a gate and a branch ahead of the registers that they are timed against.
set bank_leaf_report [open $build_dir/reports/cts.bank_leaf.rpt w]
puts $bank_leaf_report [format "%-28s %-24s %6s %10s %10s" SRAM "leaf buffer" gates "gated" "ungated"]
set bank_leaf_buffers {}
set leaf_loads {}
set leaf_column {}
foreach entry $srams {
  lassign $entry bank name sram
  set leaf_name bank_clock_$bank
  if {$per_bank == 2} {
    append leaf_name _[lindex [split $name .] end]
  }
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set loads [dict create [pin_name [$sram findITerm clk]] 1]
  set gates 0
  set registers 0
  set gated 0
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL" || ![$iterm isClocked]} continue
    set pin [pin_name $iterm]
    if {[dict exists $ungated $pin]} {
      incr registers
      continue
    }
    incr gated
    # behind a clock gate: the gate's clock pin joins the leaf net
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "launching register $pin of $name is neither on the clock nor behind a clock gate"
    }
    set gate_pin [pin_name [[$driver getInst] findITerm CLK]]
    if {![dict exists $ungated $gate_pin]} {
      error "clock gate of $pin is not on the clock net"
    }
    if {![dict exists $loads $gate_pin]} { incr gates }
    dict set loads $gate_pin 1
  }
  # the buffer sits at the middle of its loads
  set xs {}
  set ys {}
  foreach pin [dict keys $loads] {
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set x [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
  set y [microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set leaf [new_inst [insert_buffer -buffer_cell $bank_leaf_buffer -load_pins [get_pins [dict keys $loads]] \
    -load_pins_on_diff_nets -location [list $x $y] -buffer_name $leaf_name -net_name $leaf_name]]
  lappend bank_leaf_buffers $leaf
  dict set leaf_column [$leaf getName] [expr {[sram_column $sram] / 2}]
  dict set leaf_loads [$leaf getName] [dict keys $loads]
  puts $bank_leaf_report [format "%-28s %-24s %6d %10d %10d" $name [$leaf getName] $gates $gated $registers]
}
puts $bank_leaf_report "launching registers of each SRAM: gated ones behind the leaf net's gates, ungated ones on the tree"
close $bank_leaf_report
puts [exec cat $build_dir/reports/cts.bank_leaf.rpt]

# Trunk
# The root sits under the clock pin in the north band, midway between the outer taps. Its net drops on M7 to
# the die's horizontal centre line, which crosses the SRAM row, and runs along it on M6 to the drivers of the
# trunk's two halves, which carry it on to a tap in each pair's channel. Every sink goes to the tap of its
# column.
set pairs [expr {$bank_count / 2}]
set tap_x {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set left [lindex $column_boxes [expr {2 * $pair}]]
  set right [lindex $column_boxes [expr {2 * $pair + 1}]]
  lappend tap_x [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
}
set die [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_top [tcl::mathfunc::max {*}[lmap box $column_boxes {lindex $box 3}]]
set root_x [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}]
set root_y [expr {($row_top + [$die yMax]) / 2}]

set root [new_inst [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [$clock_net getName] \
  -location [list [microns $root_x] [microns $root_y]] -buffer_name clock_root -net_name clock_trunk]]
set trunk_net [[$root getFirstOutput] getNet]

# Columns split halfway between taps. A bank leaf buffer goes to the tap of its SRAM's pair, wherever its
# registers were placed.
set column_sinks [lrepeat $pairs {}]
foreach iterm [$trunk_net getITerms] {
  if {[$iterm getInst] eq $root} continue
  set name [[$iterm getInst] getName]
  if {[dict exists $leaf_column $name]} {
    set column [dict get $leaf_column $name]
  } else {
    set x [[$iterm getBBox] xCenter]
    set column 0
    while {$column < $pairs - 1 && $x > ([lindex $tap_x $column] + [lindex $tap_x [expr {$column + 1}]]) / 2} {
      incr column
    }
  }
  lset column_sinks $column [concat [lindex $column_sinks $column] [list [pin_name $iterm]]]
}
set taps {}
set tap_nets {}
set tap_report [open $build_dir/reports/cts.taps.rpt w]
puts $tap_report [format "%-6s %10s %10s %8s" column "x (um)" "y (um)" sinks]
for {set column 0} {$column < $pairs} {incr column} {
  set sinks [lindex $column_sinks $column]
  if {[llength $sinks] == 0} {
    error "column $column has no clock sinks"
  }
  set tap [new_inst [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins $sinks] \
    -load_pins_on_diff_nets -location [list [microns [lindex $tap_x $column]] [microns $centre_y]] \
    -buffer_name clock_tap_$column -net_name clock_tap_$column]]
  lappend taps $tap
  lappend tap_nets [[$tap getFirstOutput] getNet]
  puts $tap_report [format "%-6d %10.2f %10.2f %8d" $column [microns [lindex $tap_x $column]] [microns $centre_y] [llength $sinks]]
}
close $tap_report
puts [exec cat $build_dir/reports/cts.taps.rpt]
if {[llength [$trunk_net getITerms]] != $pairs + 1} {
  error "the trunk has [expr {[llength [$trunk_net getITerms]] - 1}] loads, expected $pairs taps"
}

# Each half of the trunk has a driver of its own on the centre line, at the inner edges of the two channels
# next to the middle, so that no stretch of the trunk is longer than half the row: one driver over the whole
# row left the outer taps about 50 ps behind the middle ones at SS.
set half [expr {$pairs / 2}]
set drivers {}
set west_x [expr {[lindex $column_boxes [expr {2 * $half - 1}] 0] - [to_dbu 1.0]}]
set east_x [expr {[lindex $column_boxes [expr {2 * $half}] 2] + [to_dbu 1.0]}]
foreach side {west east} columns [list [lrange $taps 0 $half-1] [lrange $taps $half end]] x [list $west_x $east_x] {
  set loads [lmap tap $columns {string cat [$tap getName] /A}]
  lappend drivers [new_inst [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins $loads] \
    -location [list [microns $x] [microns $centre_y]] -buffer_name clock_trunk_$side -net_name clock_trunk_$side]]
}
if {[llength [$trunk_net getITerms]] != 3} {
  error "the trunk root drives [expr {[llength [$trunk_net getITerms]] - 1}] cells, expected the two half drivers"
}
set trunk_nets [concat [list $trunk_net] [lmap driver $drivers {[$driver getFirstOutput] getNet}]]

# Where the settings ask for it, the two drivers are put in the row that starts on the centre line, on the
# site grid, clear of the middle SRAMs, and held there, so that legalization cannot move them a row off it.
if {$trunk_drivers_fixed} {
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_step [$site getWidth]
  set row_step [$site getHeight]
  set row_y [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_step) * $row_step}]
  # The west driver ends at west_x, left of the middle pair's west SRAM, and the east one starts at east_x.
  foreach driver $drivers side {west east} {
    set width [[$driver getMaster] getWidth]
    if {$side eq "west"} {
      set x [expr {[$core xMin] + (($west_x - $width - [$core xMin]) / $site_step) * $site_step}]
    } else {
      set x [expr {[$core xMin] + (($east_x - [$core xMin] + $site_step - 1) / $site_step) * $site_step}]
    }
    $driver setLocation $x $row_y
    $driver setPlacementStatus FIRM
    puts "trunk driver [$driver getName] held at ([microns $x], [microns $row_y])"
  }
}

# The trunk keeps to M6 and M7, double spaced there, and neither it nor its cells are touched by the tree
# builder or by repair. A wider trunk was tried: sign-off's extraction gave the wide wire the resistance of a
# narrow one while the layout tool's did not, so the two timed the path to a far tap 50 ps apart at FF.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
set_dont_touch [concat [list [$root getName]] [lmap net $trunk_nets {$net getName}] \
                  [lmap driver $drivers {$driver getName}] [lmap tap $taps {$tap getName}] \
                  [lmap leaf $bank_leaf_buffers {$leaf getName}]]

# Tree below the taps and behind the clock gates
# The builder starts from the clock. It keeps the cells and nets that are marked here as they stand, builds
# each column's tree below its tap and the branches behind the clock gates, and balances all of them together.
set_dont_touch [list [$clock_net getName]]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew -apply_ndr none \
  {*}$cts_clustering

# SRAMs back onto their leaf buffers
# The builder balances the SRAM clock pins with the registers, through buffers of its own on the bank leaf
# nets. Those buffers come out again: each SRAM and its write data gates go back onto the very leaf buffer
# they were given above, so that the SRAM is clocked one gate and one branch ahead of its launching
# registers, which gives its inputs most of their hold time.
proc drives_nothing {inst} {
  set net [[$inst getFirstOutput] getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 1}]
}
set removed 0
foreach leaf $bank_leaf_buffers {
  set leaf_net [[$leaf getFirstOutput] getNet]
  set builder_cells {}
  foreach pin [dict get $leaf_loads [$leaf getName]] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    if {$net eq $leaf_net} continue
    # the builder's buffers between the leaf net and this pin
    while {$net ne $leaf_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "$pin does not hang below [$leaf getName]"
      }
      lappend builder_cells [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    $iterm disconnect
    $iterm connect $leaf_net
  }
  # buffers left driving nothing go, from the pins up
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell [lsort -unique $builder_cells] {
      if {[lsearch -exact $builder_cells $cell] < 0} continue
      if {![drives_nothing $cell]} continue
      set output [[$cell getFirstOutput] getNet]
      odb::dbInst_destroy $cell
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      set builder_cells [lsearch -all -inline -exact -not $builder_cells $cell]
      incr removed
      set changed 1
    }
  }
  if {[llength [$leaf_net getITerms]] != [llength [dict get $leaf_loads [$leaf getName]]] + 1} {
    error "the leaf net of [$leaf getName] has [llength [$leaf_net getITerms]] pins after the builder's buffers came out"
  }
}
puts "removed $removed builder buffers from the bank leaf nets"
set_dont_touch [lmap leaf $bank_leaf_buffers {[[$leaf getFirstOutput] getNet] getName}]

# Scan chains stitched again along the leaves, where the settings ask for it (flow/scan_leaf.tcl)
if {$scan_order_by_leaf} {
  source [file join [file dirname [info script]] scan_leaf.tcl]
  restitch_scan_by_leaf $build_dir/reports/cts.scan_leaf.rpt
}

# propagated clock and port budgets at the mean arrival
load_timing 1
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]

# Columns balanced at their taps
# The builder balances each column below its tap, but not the trunk's own delay, which is still about
# 35 ps longer at SS to the outer taps than to the middle ones. Each tap is given the buffer that brings
# its column's mean register arrival nearest to the median column's at both corners, so a column later
# than the median gets its fastest one.
set tap_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
               BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
               BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
               BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
proc tap_output {tap corner} {
  return [clock_arrival [get_pins [$tap getName]/Y] $corner]
}
# Mean arrival of each column's registers behind its tap's output, once. The write data registers behind
# the bank leaf buffers are left out: their branches are fixed by the leaf nets, and a column that has
# nothing else keeps its tap as it is.
set leaf_registers {}
foreach leaf $bank_leaf_buffers {
  foreach {pin kind} [tree_sinks $leaf] { dict set leaf_registers $pin 1 }
}
set below {}
set balanced_taps {}
foreach tap $taps {
  foreach corner {slow fast} {
    set values {}
    foreach {pin kind} [tree_sinks $tap] {
      if {$kind ne "sram" && ![dict exists $leaf_registers $pin]} { lappend values [clock_arrival [get_pins $pin] $corner] }
    }
    if {[llength $values] == 0} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set below [$tap getName] $corner [expr {$mean - [tap_output $tap $corner]}]
  }
  if {[dict exists $below [$tap getName]]} { lappend balanced_taps $tap }
}
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]]
                : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}
proc column_mean {tap corner} {
  return [expr {[tap_output $tap $corner] + [dict get $::below [$tap getName] $corner]}]
}
set balance_report [open $build_dir/reports/cts.tap_balance.rpt w]
puts $balance_report [format "%-18s %-20s %9s %9s %-20s %9s %9s" tap "cell before" "slow" "fast" "cell after" "slow" "fast"]
set before {}
foreach tap $balanced_taps {
  dict set before [$tap getName] [list [[$tap getMaster] getName] [column_mean $tap slow] [column_mean $tap fast]]
}
unset_dont_touch [lmap tap $taps {$tap getName}]
foreach pass {1 2} {
  set target_slow [median [lmap tap $balanced_taps {column_mean $tap slow}]]
  set target_fast [median [lmap tap $balanced_taps {column_mean $tap fast}]]
  foreach tap $balanced_taps {
    set best ""
    set best_error 1e9
    foreach cell $tap_cells {
      $tap swapMaster [[ord::get_db] findMaster $cell]
      set error [expr {max(abs([column_mean $tap slow] - $target_slow), abs([column_mean $tap fast] - $target_fast))}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    $tap swapMaster [[ord::get_db] findMaster $best]
  }
}
set_dont_touch [lmap tap $taps {$tap getName}]

# Where the settings ask for it, each tap is put in the row that starts on the centre line, at its channel's
# middle on the site grid, and held there. Narrow channels leave legalization no room on that row otherwise.
if {$clock_taps_fixed} {
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_y [expr {[$core yMin] + (($centre_y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      set row_orient [$row getOrient]
    }
  }
  foreach tap $taps x $tap_x {
    set left [expr {$x - [[$tap getMaster] getWidth] / 2}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
    $tap setOrient $row_orient
    $tap setLocation $left $row_y
    $tap setPlacementStatus FIRM
    puts "clock tap [$tap getName] held at ([microns $left], [microns $row_y])"
  }
}
foreach tap $balanced_taps {
  puts $balance_report [format "%-18s %-20s %9.1f %9.1f %-20s %9.1f %9.1f" [$tap getName] \
    {*}[dict get $before [$tap getName]] [[$tap getMaster] getName] [column_mean $tap slow] [column_mean $tap fast]]
}
puts $balance_report "mean register arrival of each column in ps, estimated wires"
close $balance_report
puts [exec cat $build_dir/reports/cts.tap_balance.rpt]
# Egress port registers clocked after the mean
# The output budgets count from the mean register arrival, and the egress registers under the south pins
# come out about 30 ps ahead of it at SS, so hold repair padded nearly every output. A leaf buffer that
# drives egress registers alone is given the size that brings their mean arrival nearest to the offsets
# above the mean that the settings give for both corners. Egress registers on a shared leaf net get a
# buffer of their own, sized the same way. A buffer on every leaf net cost 0.40 mW in run 52.
if {[llength $egress_clock_offset] == 2} {
  lassign $egress_clock_offset offset_slow offset_fast
  set target_slow [expr {[mean_clock_arrival clk slow] + $offset_slow}]
  set target_fast [expr {[mean_clock_arrival clk fast] + $offset_fast}]
  set egress_nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^egress\\?\[} [$inst getName]] || ![regexp {^(DFF|SDF)} $master]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        dict lappend egress_nets [[$iterm getNet] getName] $iterm
      }
    }
  }
  set egress_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                    BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                    BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  # A BUFx2 on a whole leaf net of about 20 egress registers gave them 67.6 ps of clock slew at TT in run 53,
  # against the 60 ps that sign-off allows, so a leaf buffer keeps at least a BUFx3.
  set leaf_cells [lsearch -all -inline -not $egress_cells BUFx2_*]
  set egress_buffers {}
  set index 0
  set resized 0
  dict for {net iterms} $egress_nets {
    set driver {}
    set others 0
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[lsearch -exact $iterms $iterm] < 0} {
        incr others
      }
    }
    if {$others == 0 && $driver ne {} && [regexp {^BUF} [[$driver getMaster] getName]]} {
      lappend egress_buffers [list $driver [lmap iterm $iterms {pin_name $iterm}] $leaf_cells]
      incr resized
      continue
    }
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $iterms]
    set buffer [new_inst [insert_buffer -buffer_cell [lindex $egress_cells 0] \
      -load_pins [get_pins [lmap iterm $iterms {pin_name $iterm}]] \
      -location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]] \
      -buffer_name egress_clock_$index -net_name egress_clock_$index]]
    lappend egress_buffers [list $buffer [lmap iterm $iterms {pin_name $iterm}] $egress_cells]
    incr index
  }
  estimate_parasitics -placement
  set egress_report [open $build_dir/reports/cts.egress_clock.rpt w]
  puts $egress_report [format "%-18s %6s %-20s %9s %9s" buffer sinks cell "slow" "fast"]
  foreach item $egress_buffers {
    lassign $item buffer pins cells
    set best ""
    set best_error 1e9
    foreach cell $cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      set slow [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival [get_pins $pin] slow}]] / [llength $pins]}]
      set fast [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival [get_pins $pin] fast}]] / [llength $pins]}]
      set error [expr {max(abs($slow - $target_slow), abs($fast - $target_fast))}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
        set best_slow $slow
        set best_fast $fast
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    puts $egress_report [format "%-18s %6d %-20s %9.1f %9.1f" [$buffer getName] [llength $pins] $best \
      [expr {$best_slow - $target_slow + $offset_slow}] [expr {$best_fast - $target_fast + $offset_fast}]]
  }
  puts $egress_report "mean arrival of each buffer's registers against the mean of all registers, in ps"
  close $egress_report
  set_dont_touch [lmap item $egress_buffers {[lindex $item 0] getName}]
  puts "egress clock: $resized leaf buffers sized, [expr {[llength $egress_buffers] - $resized}] leaf nets given a buffer"
}

report_stage cts_tree
report_clocks cts_tree
report_taps cts_tree $taps

# Repair runs at both corners. Case analysis on scan_en is lifted for hold repair, so that the chains'
# short paths are padded too, and for the slew repair of its own tree, which setup repair thins out.
# The SDC is read again after each.
repair_timing -setup -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_hold 10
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
report_taps cts $taps

save_stage cts
