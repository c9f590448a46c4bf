# Stepping C0 on B0's routed database: the threshold register, its command, the urgent register and the age
# count up to 7, placement of the new cells only, and incremental global routing

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_c0_settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $start_database
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set eco_report [open $build_dir/reports/eco.rpt w]

remove_fillers

# pins of every net at the start, so that nets whose pins change or move lose their wires
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

global_route -start_incremental

proc find_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the start database"
  }
  return $inst
}

# The kit's scan flops give only QN, so each register's output net carries its complement.
proc inverted_output {name} {
  return [[[find_register $name] findITerm QN] getNet]
}

set new_cells {}
set new_nets {}
set touched_nets [dict create]

proc add_net {name} {
  set net [odb::dbNet_create $::block ${::patch_prefix}net_$name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  lappend ::new_nets $net
  dict set ::touched_nets [$net getName] $net
  return $net
}

# Adds a cell whose pins are given as name and net pairs.
proc add_cell {master name pins {instance_name {}}} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no cell $master"
  }
  if {$instance_name eq {}} {
    set instance_name $::patch_prefix$name
  }
  set inst [odb::dbInst_create $::block $cell_master $instance_name]
  if {$inst eq "NULL"} {
    error "eco: instance $instance_name exists"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets [$net getName] $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc gate {master name inputs} {
  set output [add_net $name]
  add_cell ${master}_ASAP7_75t_R $name [concat $inputs [list Y $output]]
  return $output
}

proc invert {name net} {
  return [gate INVx1 $name [list A $net]]
}

# Moves one input pin to another net.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::touched_nets [$old getName] $old
  dict set ::touched_nets [$net getName] $net
}

# Registers that the patch reads
set reset_n [inverted_output {reset_register.reset$_DFF_P_}]
foreach signal {beat_valid held in_progress collecting beat_start beat_last} \
        kind {SDFF_PP0 SDFFE_PP0P SDFFE_PP0P SDFFE_PP0P DFFE_PP DFFE_PP} {
  set inverted($signal) [inverted_output "engine.$signal\$_${kind}_"]
}
foreach bit {8 9 10 11 16 17 18 19} {
  set beat_n($bit) [inverted_output "engine.beat_data\\\[$bit\\\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set opcode_n($bit) [inverted_output "engine.header_opcode\\\[$bit\\\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set age_flop($bit) [find_register [format $age_register $bit]]
  set age_n($bit) [[$age_flop($bit) findITerm QN] getNet]
  set age_d_b0($bit) [[$age_flop($bit) findITerm D] getNet]
}

# Clock leaf and scan enable of the new registers come from the engine's age register.
set clock_leaf [[$age_flop(2) findITerm CLK] getNet]
set scan_enable [[$age_flop(2) findITerm SE] getNet]

# Scan links
# Each new register goes into a chain of its own, after an engine register whose output feeds the next scan
# input directly, and into none of the chains that B0's age registers lengthened. A chain is known by its
# scan output.
proc scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return {}
}

# The next scan input or scan output after a net, through the hold buffers and inverters that may stand in
# the link
proc next_link {net} {
  set front [list $net]
  for {set step 0} {$step < 24 && [llength $front] > 0} {incr step} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      set pin [scan_input $net]
      if {$pin ne {}} {
        return [list pin $pin]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
    }
    set front $next
  }
  return {}
}

proc chain_output {inst} {
  for {set step 0} {$step < 2000} {incr step} {
    set link [next_link [[$inst findITerm QN] getNet]]
    if {$link eq {}} {
      error "eco: the chain after [$inst getName] ends in no scan output"
    }
    lassign $link kind value
    if {$kind eq "port"} {
      return $value
    }
    set inst [$value getInst]
  }
  error "eco: the chain after [$inst getName] does not end"
}

set chains_used [dict create]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set chains_used [chain_output $age_flop($bit)] 1
}
lassign [$age_flop(2) getLocation] home_x home_y
set candidates {}
foreach inst [$block getInsts] {
  if {![string match engine.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  if {[$inst findITerm QN] eq "NULL" || [scan_input [[$inst findITerm QN] getNet]] eq {}} continue
  lassign [$inst getLocation] x y
  lappend candidates [list [expr {abs($x - $home_x) + abs($y - $home_y)}] $inst]
}
set new_registers [concat $threshold_registers [list $urgent_register]]
set links {}
foreach candidate [lsort -integer -index 0 $candidates] {
  set inst [lindex $candidate 1]
  set chain [chain_output $inst]
  if {[dict exists $chains_used $chain]} continue
  dict set chains_used $chain 1
  lappend links $inst
  puts $eco_report "[lindex $new_registers [expr {[llength $links] - 1}]] goes into the chain of $chain after [$inst getName]"
  if {[llength $links] == [llength $new_registers]} break
}
if {[llength $links] < [llength $new_registers]} {
  error "eco: only [llength $links] engine registers on unused chains feed a scan input directly"
}

proc add_register {name d_net link} {
  set output [add_net "[regsub -all {[^A-Za-z0-9]+} [lindex [split $name $] 0] _]_n"]
  set chain_from [[$link findITerm QN] getNet]
  set chain_to [scan_input $chain_from]
  add_cell $::patch_flop [lindex [split $name $] 0] \
    [list CLK $::clock_leaf SE $::scan_enable SI $chain_from D $d_net QN $output] $name
  move_pin $chain_to $output
  return $output
}

# True values of the registers read
set reset [invert reset $reset_n]
foreach signal {beat_valid held collecting beat_start beat_last} {
  set value($signal) [invert $signal $inverted($signal)]
}
foreach bit {16 17 18} {
  set beat($bit) [invert beat_$bit $beat_n($bit)]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set age($bit) [invert age_$bit $age_n($bit)]
}

# Packet end and opcode, as the parser decides them
set processing [gate AO21x1 processing [list A1 $value(held) A2 $inverted(in_progress) B $value(beat_valid)]]
set start_or_last [gate OR2x2 start_or_last [list A $value(beat_start) B $value(beat_last)]]
set start_and_last [gate AND2x2 start_and_last [list A $value(beat_start) B $value(beat_last)]]
set packet_shape [gate AO22x1 packet_shape [list A1 $value(collecting) A2 $start_or_last \
  B1 $inverted(collecting) B2 $start_and_last]]
set packet_end [gate AND2x2 packet_end [list A $processing B $packet_shape]]
set held_inputs {}
set beat_inputs {}
foreach bit {0 1 2 3} pin {A B C D} {
  if {($age_opcode >> $bit) & 1} {
    set opcode($bit) [invert opcode_$bit $opcode_n($bit)]
    lappend held_inputs $pin $opcode($bit)
    lappend beat_inputs $pin [invert beat_[expr {$bit + 8}] $beat_n([expr {$bit + 8}])]
  } else {
    lappend held_inputs $pin $opcode_n($bit)
    lappend beat_inputs $pin $beat_n([expr {$bit + 8}])
  }
}
set opcode_held [gate AND4x1 opcode_held $held_inputs]
set opcode_beat [gate AND4x1 opcode_beat $beat_inputs]
set opcode_age [gate AO22x1 opcode_age [list A1 $value(collecting) A2 $opcode_held \
  B1 $inverted(collecting) B2 $opcode_beat]]
# every AGE packet end loads the response register, as the unknown opcode did in B0
set answer [gate AND3x1 answer [list A $packet_end B $opcode_age C $reset_n]]
set answer_n [invert answer_n $answer]

# Threshold register
set value_any [gate OR3x1 value_any [list A $beat(16) B $beat(17) C $beat(18)]]
set value_good [gate AND2x2 value_good [list A $value_any B $beat_n(19)]]
set load [gate AND3x1 load [list A $answer B $inverted(collecting) C $value_good]]
set load_n [invert load_n $load]
foreach bit {0 1 2} beat_bit {16 17 18} register $threshold_registers link [lrange $links 0 2] {
  set threshold_d($bit) [add_net threshold_d_$bit]
  set threshold_n($bit) [add_register $register $threshold_d($bit) $link]
  set threshold($bit) [invert threshold_$bit $threshold_n($bit)]
  set kept($bit) [gate AO22x1 threshold_kept_$bit [list A1 $load A2 $beat($beat_bit) B1 $load_n B2 $threshold($bit)]]
  if {($threshold_reset >> $bit) & 1} {
    add_cell OR2x2_ASAP7_75t_R threshold_next_$bit [list A $reset B $kept($bit) Y $threshold_d($bit)]
  } else {
    add_cell AND2x2_ASAP7_75t_R threshold_next_$bit [list A $reset_n B $kept($bit) Y $threshold_d($bit)]
  }
  set threshold_d_n($bit) [invert threshold_d_n_$bit $threshold_d($bit)]
}

# Response register: status and threshold of an AGE answer
# Status 2 for a packet that was collecting, 4 for a bad value, else 0; the threshold in effect in 19:16.
set status_bad_value [gate NOR2x1 status_bad_value [list A $value(collecting) B $value_good]]
set field(12) {}
set field(13) $value(collecting)
set field(14) $status_bad_value
set field(15) {}
set field(16) $threshold_d(0)
set field(17) $threshold_d(1)
set field(18) $threshold_d(2)
set field(19) {}
foreach bit {12 13 14 15 16 17 18 19} {
  set register [find_register "engine.out_data\\\[$bit\\\]\$_DFFE_PP_"]
  set d_pin [$register findITerm D]
  set old [$d_pin getNet]
  set next [add_net out_data_d_$bit]
  if {$field($bit) eq {}} {
    add_cell AND2x2_ASAP7_75t_R out_data_next_$bit [list A $answer_n B $old Y $next]
  } else {
    add_cell AO22x1_ASAP7_75t_R out_data_next_$bit [list A1 $answer A2 $field($bit) B1 $answer_n B2 $old Y $next]
  }
  move_pin $d_pin $next
}

# Age count up to 7
# B0's next age holds at 4 and above. Where it holds (its next bit 2 set while the age is 4 to 6), the count
# goes on instead. Its other next values (0 in reset or without a request, 1 after a grant) stay.
set age_low_full [gate NAND2x1 age_low_full [list A $age(1) B $age(0)]]
set counting [gate AND3x1 age_counting [list A $age(2) B $age_d_b0(2) C $age_low_full]]
set counting_n [invert age_counting_n $counting]
set toggle_1 [gate AO22x1 age_toggle_1 [list A1 $age(1) A2 $age_n(0) B1 $age_n(1) B2 $age(0)]]
set age_counted_0 [gate AO22x1 age_counted_0 [list A1 $counting A2 $age_n(0) B1 $counting_n B2 $age_d_b0(0)]]

# A grant restarts the count at 1 only when a write-back follows (the read of a JOIN or LEAVE), else at 0.
# B0's next count is then 1, so only bit 0 changes.
set inputs {}
foreach bit {0 1 2 3} pin {A B C D} {
  if {($read_opcode >> $bit) & 1} {
    if {![info exists opcode($bit)]} {
      set opcode($bit) [invert opcode_$bit $opcode_n($bit)]
    }
    lappend inputs $pin $opcode($bit)
  } else {
    lappend inputs $pin $opcode_n($bit)
  }
}
set opcode_read [gate AND4x1 opcode_read $inputs]
set asking_read_n [inverted_output {engine.asking_read$_SDFFE_PP0P_}]
set write_back_next [gate NOR2x1 write_back_next [list A $asking_read_n B $opcode_read]]
set granted_gate_cell [$block findInst $granted_gate]
if {$granted_gate_cell eq "NULL"} {
  error "eco: B0's grant gate $granted_gate is not in the start database"
}
set granted_n [[$granted_gate_cell getFirstOutput] getNet]
set restart_one [gate OR2x2 restart_one [list A $granted_n B $write_back_next]]
set age_d(0) [gate AND2x2 age_next_0 [list A $restart_one B $age_counted_0]]
set age_d(1) [gate AO22x1 age_next_1 [list A1 $counting A2 $toggle_1 B1 $counting_n B2 $age_d_b0(1)]]
set age_d(2) $age_d_b0(2)
move_pin [$age_flop(0) findITerm D] $age_d(0)
move_pin [$age_flop(1) findITerm D] $age_d(1)

# Urgent register: next age at or above the next threshold
set age_d_n(1) [invert age_d_n_1 $age_d(1)]
set above_2 [gate AND2x2 above_2 [list A $age_d(2) B $threshold_d_n(2)]]
set not_below_2 [gate OR2x2 not_below_2 [list A $age_d(2) B $threshold_d_n(2)]]
set above_1 [gate AND2x2 above_1 [list A $age_d(1) B $threshold_d_n(1)]]
set not_below_1 [gate OR2x2 not_below_1 [list A $age_d(1) B $threshold_d_n(1)]]
set not_below_0 [gate OR2x2 not_below_0 [list A $age_d(0) B $threshold_d_n(0)]]
set from_1 [gate AO21x1 from_1 [list A1 $not_below_1 A2 $not_below_0 B $above_1]]
set urgent_d [gate AO21x1 urgent_next [list A1 $not_below_2 A2 $from_1 B $above_2]]
set urgent_n [add_register $urgent_register $urgent_d [lindex $links 3]]

# Urgent flag to the banks
# B0's bank hold gates read age bit 2 through a buffer tree that also serves the age logic and a scan link.
# The highest cells whose cone reaches hold gates alone move to the urgent register, with the polarity that
# they had, so the tree to the banks stays as it was routed.
proc hold_gate_pin {iterm} {
  return [expr {[string match $::bank_hold_gates [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"}]
}
proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc reaches_hold_only {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[hold_gate_pin $iterm]} {
      incr count
      continue
    }
    set inst [$iterm getInst]
    if {![buffer_like $inst]} {
      return 0
    }
    set below [reaches_hold_only [[$inst getFirstOutput] getNet]]
    if {$below == 0} {
      return 0
    }
    incr count $below
  }
  return $count
}
proc hold_roots {net inverted} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[hold_gate_pin $iterm]} {
      lappend roots [list $iterm $inverted]
    } elseif {[buffer_like $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {[reaches_hold_only $output] > 0} {
        lappend roots [list $iterm $inverted]
      } else {
        set flip [string match INV* [[$inst getMaster] getName]]
        set roots [concat $roots [hold_roots $output [expr {$inverted ^ $flip}]]]
      }
    }
  }
  return $roots
}
set roots [hold_roots $age_n(2) 1]
set hold_pins 0
foreach root $roots {
  lassign $root iterm flipped
  if {[hold_gate_pin $iterm]} {
    incr hold_pins
  } else {
    incr hold_pins [reaches_hold_only [[[$iterm getInst] getFirstOutput] getNet]]
  }
  if {$flipped} {
    move_pin $iterm $urgent_n
  } else {
    if {![info exists urgent]} {
      set urgent [invert urgent $urgent_n]
    }
    move_pin $iterm $urgent
  }
  puts $eco_report "urgent flag: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to the urgent register"
}
if {$hold_pins != $bank_count} {
  error "eco: the urgent register reaches $hold_pins bank hold gates, not $bank_count"
}
puts $eco_report "cells added: [llength $new_cells]"
puts $eco_report "nets added: [llength $new_nets]"

# Placement
# The new flops start at the middle of their clock leaf's registers, so that the leaf keeps its extent and
# its registers their clock. Each new gate starts at the middle of the cells that it drives, or of all that it
# joins where its loads are new and not yet placed. Clock, scan enable and reset nets are left out of the
# middle.
set skip_nets [dict create [$clock_leaf getName] 1 [$scan_enable getName] 1 [$reset_n getName] 1]
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
proc middle {inst placed loads_only} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $::skip_nets [$net getName]]} continue
    if {$loads_only && ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {![dict exists $placed [$cell getName]]} {
        if {$loads_only} {
          return {}
        }
        continue
      }
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set start_places [dict create]
set placed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $is_new $name]} continue
  dict set start_places $name [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  dict set placed $name 1
}
puts $eco_report "start instances: [dict size $start_places]"
set xs {}
set ys {}
foreach iterm [$clock_leaf getITerms] {
  set inst [$iterm getInst]
  if {[dict exists $is_new [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set leaf_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set leaf_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
puts $eco_report "new flops start at the middle of [llength $xs] registers on [$clock_leaf getName]: $leaf_x $leaf_y"
set waiting {}
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} {
    $inst setLocation $leaf_x $leaf_y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  } else {
    lappend waiting $inst
  }
}
set loads_only 1
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set spot [middle $inst $placed $loads_only]
    if {$spot eq {}} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $still] == [llength $waiting]} {
    if {!$loads_only} {
      error "eco: [llength $still] new cells join no placed cell: [join [lmap inst $still {$inst getName}]]"
    }
    set loads_only 0
  } else {
    set loads_only 1
  }
  set waiting $still
}

# Legalization
# Start cells are locked while new and resized cells are legalized, so that only those move.
proc legalize {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name]} continue
    lassign [dict get $::start_places $name] location orient status master
    if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $::max_displacement
  check_placement -verbose
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_places $name] 2]
    }
  }
}

# Nets whose pins changed, or whose cells moved or changed size, lose their wires and get new guides.
proc drop_changed_wires {} {
  set changed [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name]} continue
    lassign [dict get $::start_places $name] location orient status master
    # a flavour swap keeps the pins, so it keeps the wires too
    set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient
        || $footprint ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set changed [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  set dropped 0
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return [list [dict size $changed] $dropped [lsort [dict keys $changed]]]
}

legalize
connect_supplies
lassign [drop_changed_wires] changed dropped
puts $eco_report "patch: nets changed $changed, wires dropped $dropped"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_patch.congestion.rpt
estimate_parasitics -global_routing
report_stage eco_patch

# Repair
# Only the patch is repaired. Start cells and nets are held, but for the nets that the patch touched. The scan
# enable is left free, so that shift paths get hold repair too.
set held {}
set held_cells [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
    dict set held_cells [$inst getName] 1
  }
}
set free_nets [dict create]
foreach net [dict values $touched_nets] {
  if {$net ne $clock_leaf && $net ne $scan_enable} {
    dict set free_nets [$net getName] 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_pins [$net getName]] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}

# Where a path still misses, its cells on the failing paths take a faster threshold flavour of the same size,
# which keeps their place and pins.
set swapped 0
for {set round 0} {$round < $swap_rounds} {incr round} {
  set paths [find_timing_paths -corner slow -path_delay max -slack_max $setup_margin -group_path_count $swap_paths -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
      dict set cells [$inst getName] $inst
    }
  }
  set count 0
  foreach inst [dict values $cells] {
    set name [[$inst getMaster] getName]
    if {![dict exists $held_cells [$inst getName]] && ![dict exists $is_new [$inst getName]]} continue
    if {![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL faster]} continue
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $faster]
    if {[dict exists $held_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  incr swapped $count
  if {$count == 0} break
}
puts $eco_report "cells swapped to a faster threshold flavour: $swapped"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
load_timing
foreach object $held {
  $object setDoNotTouch 0
}
legalize
connect_supplies
lassign [drop_changed_wires] changed dropped changed_names
puts $eco_report "repair: nets changed $changed, wires dropped $dropped"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion.rpt
estimate_parasitics -global_routing

# Counts
# Nets to be routed again are those that lost their wires or are new.
set moved 0
set resized 0
set removed 0
dict for {name start} $start_places {
  set inst [$block findInst $name]
  lassign $start location orient status master
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts $eco_report "moved: $name [[$inst getMaster] getName] from $location to [$inst getLocation]"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts $eco_report "resized: $name from $master to [[$inst getMaster] getName]"
  }
  $inst setPlacementStatus $status
}
set added 0
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    incr added
    if {![dict exists $is_new [$inst getName]]} {
      lappend repair_cells $inst
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {![dict exists $start_pins [$net getName]] || [$net getWire] eq "NULL"} {
    incr rerouted
  }
}
foreach inst $repair_cells {
  set loads {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [[[$inst getFirstOutput] getNet] getBTerms] {
    lappend loads "port [$bterm getName]"
  }
  set kind [expr {[dict exists $before_hold [$inst getName]] ? "repair cell" : "hold cell"}]
  puts $eco_report "$kind: [$inst getName] [[$inst getMaster] getName] drives [join $loads {, }]"
}
puts $eco_report "cells added by the patch: [llength $new_cells]"
puts $eco_report "cells added by repair: [llength $repair_cells]"
puts $eco_report "cells added in all: $added"
puts $eco_report "start cells resized: $resized"
puts $eco_report "start cells removed: $removed"
puts $eco_report "start cells moved: $moved (limit $moved_limit)"
puts $eco_report "nets to route: $rerouted"
if {$moved > $moved_limit} {
  error "eco: $moved start cells moved, over the limit of $moved_limit"
}
if {$removed > 0} {
  error "eco: $removed start cells were removed"
}
connect_supplies

check_stage
report_stage eco
report_clocks eco
close $eco_report
puts [exec cat $build_dir/reports/eco.rpt]

save_stage eco
