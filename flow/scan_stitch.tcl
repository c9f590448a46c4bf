# Scan chains: flops ordered by location, cut into chains of equal length

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [lindex $inputs 0]
}

# flops in horizontal bands of equal count, one chain each
# A chain runs east along the upper half of its band and back west along the lower half, so that both
# ends lie near the scan ports on the west edge, whose outputs are timed in functional mode too.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [$box xCenter] [$box yCenter]]
}
set flop_count [llength $flops]
if {$flop_count < 2 * $scan_chain_count} {
  error "$flop_count scan flops for $scan_chain_count chains"
}
set flops [lsort -integer -index 2 $flops]

proc pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [$box yCenter]
}
set chain_order {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chain_order [list $chain [pin_y "scan_in\[$chain\]"]]
}
set chain_order [lsort -integer -index 1 $chain_order]

set ordered {}
set chain_of_band {}
for {set band 0} {$band < $scan_chain_count} {incr band} {
  set first [expr {$band * $flop_count / $scan_chain_count}]
  set last [expr {($band + 1) * $flop_count / $scan_chain_count - 1}]
  set middle [expr {($first + $last + 1) / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $flops $first [expr {$middle - 1}]]]
  set upper [lsort -integer -index 1 [lrange $flops $middle $last]]
  lappend ordered {*}$upper {*}$lower
  lappend chain_of_band [lindex $chain_order $band 0]
}

set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-5s %6s  %s" chain length "first and last flop"]
set tie_nets {}
for {set band 0} {$band < $scan_chain_count} {incr band} {
  set chain [lindex $chain_of_band $band]
  set first [expr {$band * $flop_count / $scan_chain_count}]
  set last [expr {($band + 1) * $flop_count / $scan_chain_count - 1}]

  set previous [port_net "scan_in\[$chain\]"]
  foreach entry [lrange $ordered $first $last] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # The RTL ties scan_out low, through a port buffer or straight from a tie cell.
  set out_name "scan_out\[$chain\]"
  set bterm [$block findBTerm $out_name]
  set out_net [$bterm getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput]}]
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  set driver_input [expr {$driver_inst eq "NULL" ? "NULL" : [input_iterm $driver_inst]}]
  if {$driver_input ne "NULL" && [$driver_input getNet] ne "NULL"
      && [[$driver_input getNet] getFirstOutput] ne "NULL"
      && [is_tie [[[$driver_input getNet] getFirstOutput] getInst]]} {
    lappend tie_nets [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $previous
  } elseif {$driver_inst eq "NULL" || [is_tie $driver_inst]} {
    if {$out_net ne "NULL"} {
      lappend tie_nets $out_net
      $bterm disconnect
    }
    set port_side [odb::dbNet_create $block "scan_out_${chain}_port"]
    $bterm connect $port_side
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_side
  } else {
    error "$out_name is driven by [[$driver_inst getMaster] getName], not by a tie"
  }

  puts $report [format "%-5d %6d  %s %s" $chain [expr {$last - $first + 1}] \
    [[lindex $ordered $first 0] getName] [[lindex $ordered $last 0] getName]]
}
close $report

# ties left without loads
foreach net [lsort -unique $tie_nets] {
  set tie [[$net getFirstOutput] getInst]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
connect_supplies

# Timing-driven placement may have buffered scan_en already, so each enable is traced back to the port.
proc source_net {net} {
  while {[$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [input_iterm [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $net
}

set scan_enable [port_net scan_en]
set unreached 0
foreach entry $ordered {
  set inst [lindex $entry 0]
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [[source_net $enable] getName] ne [$scan_enable getName]
      || [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unreached
  }
}
if {$unreached > 0} {
  error "$unreached scan flops are off scan_en or their chain"
}
puts [exec cat $build_dir/reports/scan_chains.rpt]

save_stage scan_stitch
