# Stepping B0 on A0's routed database: the update age counter, a hold term for each bank switch, placement
# of the new cells only, and incremental global routing

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $start_database
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set eco_report [open $build_dir/reports/eco.rpt w]

# Fillers make way for the new cells and go back in before detailed routing.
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

# Nets take the prefix and a net_ before their name, because a netlist can't give a net and a cell one name.
proc add_net {name} {
  set net [odb::dbNet_create $::block ${::patch_prefix}net_$name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  lappend ::new_nets $net
  dict set ::touched_nets [$net getName] $net
  return $net
}

# Adds a cell whose pins are given as name and net pairs, output last.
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
  add_cell $master $name [concat $inputs [list Y $output]]
  return $output
}

# Nets of A0 that the rule reads
set asking_read_n  [inverted_output {engine.asking_read$_SDFFE_PP0P_}]
set asking_write_n [inverted_output {engine.asking_write$_SDFFE_PP0P_}]
set reset_n        [inverted_output {reset_register.reset$_DFF_P_}]
for {set bit 0} {$bit < 4} {incr bit} {
  set group_n($bit) [inverted_output "engine.header_group\\\[$bit\\\]\$_DFFE_PP_"]
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set granted_n($bank) [inverted_output "switches.bank\\\[$bank\\\].switch.grant_update\$_SDFF_PP0_"]
}

# Clock and scan enable of the new registers come from the nearest sequencer register.
set neighbour [find_register {engine.asking_read$_SDFFE_PP0P_}]
set clock_leaf [[$neighbour findITerm CLK] getNet]
set scan_enable [[$neighbour findITerm SE] getNet]

# Scan links
# The stitch cut the flops into 16 chains of equal count, so each new register goes into a chain of its own,
# after an engine register whose output feeds the next scan input directly. A chain is known by its scan
# output.
proc scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return {}
}

# The next scan input or scan output after a net, through the hold buffers and inverter pairs that may stand
# in the link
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

lassign [$neighbour getLocation] home_x home_y
set candidates {}
foreach inst [$block getInsts] {
  if {![string match engine.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  if {[$inst findITerm QN] eq "NULL" || [scan_input [[$inst findITerm QN] getNet]] eq {}} continue
  lassign [$inst getLocation] x y
  lappend candidates [list [expr {abs($x - $home_x) + abs($y - $home_y)}] $inst]
}
set links {}
set chains_used [dict create]
foreach candidate [lsort -integer -index 0 $candidates] {
  set inst [lindex $candidate 1]
  set chain [chain_output $inst]
  if {[dict exists $chains_used $chain]} continue
  dict set chains_used $chain 1
  lappend links $inst
  puts $eco_report "age register [llength $links] goes into the chain of $chain after [$inst getName]"
  if {[llength $links] == $age_width} break
}
if {[llength $links] < $age_width} {
  error "eco: only [llength $links] engine registers on distinct chains feed a scan input directly"
}

# Update request and grant
set update_request   [gate NAND2x1_ASAP7_75t_R update_request [list A $asking_read_n B $asking_write_n]]
set quarter {}
for {set part 0} {$part < 4} {incr part} {
  set inputs {}
  foreach pin {A B C D} offset {0 1 2 3} {
    lappend inputs $pin $granted_n([expr {4 * $part + $offset}])
  }
  lappend quarter [gate AND4x1_ASAP7_75t_R granted_n_$part $inputs]
}
set granted_n_all [gate AND4x1_ASAP7_75t_R granted_n [list A [lindex $quarter 0] B [lindex $quarter 1] \
  C [lindex $quarter 2] D [lindex $quarter 3]]]
set granted [gate INVx1_ASAP7_75t_R granted [list A $granted_n_all]]

# Age registers, each in its own chain
for {set bit 0} {$bit < $age_width} {incr bit} {
  set age_d($bit) [add_net age_d_$bit]
  set age_n($bit) [add_net age_n_$bit]
  set link [lindex $links $bit]
  set chain_from [[$link findITerm QN] getNet]
  set chain_to [scan_input $chain_from]
  add_cell $age_flop age_$bit [list CLK $clock_leaf SE $scan_enable SI $chain_from D $age_d($bit) QN $age_n($bit)] \
    [format $age_register $bit]
  $chain_to disconnect
  $chain_to connect $age_n($bit)
  dict set touched_nets [$chain_from getName] $chain_from
}
dict set touched_nets [$clock_leaf getName] $clock_leaf
dict set touched_nets [$scan_enable getName] $scan_enable

# Next age: cleared in reset or without a request, 1 in the cycle after a grant, else counting up to 4
set keep      [gate AND2x2_ASAP7_75t_R keep [list A $reset_n B $update_request]]
set keep_wait [gate AND3x1_ASAP7_75t_R keep_wait [list A $reset_n B $update_request C $granted_n_all]]
# The fast corner's views carry no A-to-Y arc for XNOR2, so the exclusive functions are built from AO22.
set age_0     [gate INVx1_ASAP7_75t_R age_0 [list A $age_n(0)]]
set age_1     [gate INVx1_ASAP7_75t_R age_1 [list A $age_n(1)]]
set age_2     [gate INVx1_ASAP7_75t_R age_2 [list A $age_n(2)]]
set same_0    [gate AO22x1_ASAP7_75t_R age_same_0 [list A1 $age_2 A2 $age_0 B1 $age_n(2) B2 $age_n(0)]]
add_cell OA21x2_ASAP7_75t_R age_next_0 [list A1 $granted A2 $same_0 B $keep Y $age_d(0)]
set carry_1   [gate NOR2x1_ASAP7_75t_R age_carry_1 [list A $age_n(0) B $age_2]]
set carry_1_n [gate INVx1_ASAP7_75t_R age_carry_1_n [list A $carry_1]]
set toggle_1  [gate AO22x1_ASAP7_75t_R age_toggle_1 [list A1 $age_1 A2 $carry_1_n B1 $age_n(1) B2 $carry_1]]
add_cell AND2x2_ASAP7_75t_R age_next_1 [list A $keep_wait B $toggle_1 Y $age_d(1)]
set full_2    [gate OAI21x1_ASAP7_75t_R age_full_2 [list A1 $age_n(1) A2 $age_n(0) B $age_n(2)]]
add_cell AND2x2_ASAP7_75t_R age_next_2 [list A $keep_wait B $full_2 Y $age_d(2)]

# An access that has waited 4 cycles holds the lanes off its bank, unless that bank granted it in the cycle
# before. The age register's own output is the urgent flag, so the hold is two gates from registers.
for {set bit 0} {$bit < 4} {incr bit} {
  set group($bit) [gate INVx1_ASAP7_75t_R group_$bit [list A $group_n($bit)]]
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set inputs [list A $age_2]
  foreach pin {B C D E} bit {0 1 2 3} {
    lappend inputs $pin [expr {($bank >> $bit) & 1 ? $group($bit) : $group_n($bit)}]
  }
  set urgent($bank) [gate AND5x1_ASAP7_75t_R urgent_$bank $inputs]
  set hold($bank) [gate $gate_hold hold_$bank [list A $urgent($bank) B $granted_n($bank)]]
}

# Requests
# A lane's request register feeds the won logic, on the switch side and on the lane side, and its own hold
# mux, partly through shared inverters. Everything but the hold mux must see the gated request, so that the
# register keeps its request while its bank is held and the lane sees no win. A load is sorted by the
# registers that its logic reaches: the register's own input alone makes it the hold mux, scan inputs alone
# a hold buffer of the chain. A buffer or inverter with loads of both kinds is followed to its loads.
proc cone_kind {inst own} {
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  set kind scan
  for {set level 0} {$level < $::cone_depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          set master [$load getMaster]
          if {[$master isSequential] || [$master isBlock]} {
            if {[[$iterm getMTerm] getName] eq "SI"} continue
            if {$load ne $own} {
              return other
            }
            set kind own
            continue
          }
          if {[dict exists $seen [$load getName]]} continue
          dict set seen [$load getName] 1
          lappend next $load
        }
      }
    }
    set front $next
  }
  if {[llength $front] > 0} {
    error "eco: the logic after [$inst getName] runs deeper than $::cone_depth gates"
  }
  return $kind
}

# Collects the pins to gate on a net with the request's polarity (1) or its complement (0).
proc gated_pins {net polarity own} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set load [$iterm getInst]
    if {[cone_kind $load $own] ne "other"} continue
    set output [[$load getFirstOutput] getNet]
    set mixed 0
    if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
      foreach next [$output getITerms] {
        if {[$next isInputSignal] && [[$next getMTerm] getName] ne "SI" && [cone_kind [$next getInst] $own] ne "other"} {
          set mixed 1
        }
      }
    }
    if {$mixed} {
      set flip [string match INV* [[$load getMaster] getName]]
      set pins [concat $pins [gated_pins $output [expr {$polarity ^ $flip}] $own]]
    } else {
      lappend pins [list $iterm $polarity]
    }
  }
  return $pins
}

set moved_loads 0
for {set lane 0} {$lane < 8} {incr lane} {
  for {set bank 0} {$bank < $bank_count} {incr bank} {
    set register [find_register "lane\\\[$lane\\\].lane.head_request\\\[$bank\\\]\$_SDFFE_PP0P_"]
    set request_n [[$register findITerm QN] getNet]
    set pins [gated_pins $request_n 0 $register]
    if {[llength $pins] == 0} {
      error "eco: no load of [$register getName] to gate"
    }
    foreach pin $pins {
      lassign $pin iterm polarity
      if {$polarity} {
        if {![info exists gated_request($lane,$bank)]} {
          set gated_request($lane,$bank) [gate $gate_nor request_${lane}_$bank [list A $request_n B $hold($bank)]]
        }
        set gated $gated_request($lane,$bank)
      } else {
        if {![info exists gated_request_n($lane,$bank)]} {
          set gated_request_n($lane,$bank) [gate $gate_or request_n_${lane}_$bank [list A $request_n B $hold($bank)]]
        }
        set gated $gated_request_n($lane,$bank)
      }
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $gated
      dict set touched_nets [$old_net getName] $old_net
    }
    incr moved_loads [llength $pins]
  }
}
puts $eco_report "request loads moved to the gated requests: $moved_loads"
puts $eco_report "cells added: [llength $new_cells]"
puts $eco_report "nets added: [llength $new_nets]"

# Placement
# Each new cell starts at the middle of the cells that it drives, or of all that it joins where its loads are
# new and not yet placed. Clock, scan enable and reset nets are left out of the middle.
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
set waiting $new_cells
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
      error "eco: [llength $still] new cells join no placed cell"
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
  return [list [dict size $changed] $dropped]
}

legalize
connect_supplies
lassign [drop_changed_wires] changed dropped
puts $eco_report "patch: nets changed $changed, wires dropped $dropped"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_patch.congestion.rpt
estimate_parasitics -global_routing
report_stage eco_patch

# Repair
# Only the patch is repaired. Start cells and nets are held, but for the request nets that the gates now
# load. The scan enable is left free, so that shift paths get hold repair too.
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

# The switch and lane logic behind the gates is A0's, and held. Where the loop still misses, its cells on the
# failing paths take a faster threshold flavour of the same size, which keeps their place and pins.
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
lassign [drop_changed_wires] changed dropped
puts $eco_report "repair: nets changed $changed, wires dropped $dropped"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion.rpt
estimate_parasitics -global_routing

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
  }
  $inst setPlacementStatus $status
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    incr added
  }
}
puts $eco_report "cells added in all, repair included: $added"
puts $eco_report "start cells resized: $resized"
puts $eco_report "start cells removed: $removed"
puts $eco_report "start cells moved: $moved (limit $moved_limit)"
if {$moved > $moved_limit} {
  error "eco: $moved start cells moved, over the limit of $moved_limit"
}
connect_supplies

check_stage
report_stage eco
report_clocks eco
close $eco_report
puts [exec cat $build_dir/reports/eco.rpt]

save_stage eco
