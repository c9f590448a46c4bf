# Scan chains stitched again once the clock tree is built, so that each link stays within one leaf net
# wherever it can. Sourced by cts.tcl after the tree, before any repair, where the settings ask for it.
#
# The first stitch (scan_stitch.tcl) orders the flops in horizontal bands by place, before the tree exists,
# so that consecutive flops are often clocked from different leaf buffers and a link sees the skew between
# them at FF. Here every flop is keyed by the net on its clock pin (its leaf). The flops are cut into the
# same 16 bands of equal count, ordered by their leaf's middle, and in each band the leaves of the upper
# half run east and those of the lower half back west, one leaf after the other and each leaf's flops in a
# row, so that both ends of every chain stay near the scan ports on the west edge. Each chain keeps the
# head net behind its scan_in port and the pin that leads to its scan_out port.

set scan_leaf_block [ord::get_db_block]

# a single-input cell's input pin, or NULL
proc scan_leaf_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} { return NULL }
  return [lindex $inputs 0]
}

proc scan_leaf_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# head net of each chain: from the scan_in port through buffers to the net that reaches a flop's SI
proc scan_leaf_head {chain} {
  set bterm [$::scan_leaf_block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  for {set step 0} {$step < 20} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[scan_leaf_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return $net }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst getFirstOutput] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "scan_in\[$chain\] reaches no flop's SI"
}

# tail pin of each chain: from the scan_out port back through single-input cells, as far as a net that
# carries the chain alone. Repair may have put the port's path behind a buffer that also drives functional
# loads of the last flop, and that buffer must stay on its flop.
proc scan_leaf_tail {chain} {
  set bterm [$::scan_leaf_block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set towards NULL
  for {set step 0} {$step < 20} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    if {$towards ne "NULL" && ([llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0)} {
      return $towards
    }
    set inst [$driver getInst]
    if {[scan_leaf_is_flop $inst]} {
      if {$towards eq "NULL"} { error "scan_out\[$chain\] is driven by a flop with no cell between" }
      return $towards
    }
    set input [scan_leaf_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set towards $input
    set net [$input getNet]
  }
  error "scan_out\[$chain\] is reached from no flop"
}

proc scan_leaf_pin_y {name} {
  set box [[lindex [[$::scan_leaf_block findBTerm $name] getBPins] 0] getBBox]
  return [$box yCenter]
}

proc scan_leaf_same_leaf_links {flops} {
  set same 0
  set links 0
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    # the flop (through buffers) that feeds this SI
    for {set step 0} {$step < 20} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[scan_leaf_is_flop $source]} {
        incr links
        if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr same }
        break
      }
      set input [scan_leaf_input $source]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
  return [list $links $same]
}

proc restitch_scan_by_leaf {report_path} {
  set block $::scan_leaf_block
  set chains $::scan_chain_count
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_leaf_is_flop $inst]} { lappend flops $inst }
  }
  set before [scan_leaf_same_leaf_links $flops]

  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [scan_leaf_head $chain]
    lappend tails [scan_leaf_tail $chain]
  }

  # leaves and their middles
  set leaf_members [dict create]
  foreach inst $flops {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} { error "scan flop [$inst getName] has no clock" }
    dict lappend leaf_members [$clock getName] $inst
  }
  set leaf_middle [dict create]
  dict for {leaf members} $leaf_members {
    set sx 0
    set sy 0
    foreach inst $members {
      set box [$inst getBBox]
      set sx [expr {$sx + [$box xCenter]}]
      set sy [expr {$sy + [$box yCenter]}]
    }
    dict set leaf_middle $leaf [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }

  # every flop keyed by its leaf's middle, then its own place
  set keyed {}
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [dict get $leaf_middle $leaf] lx ly
    set box [$inst getBBox]
    lappend keyed [list $inst $leaf $lx $ly [$box xCenter] [$box yCenter]]
  }
  set keyed [lsort -real -index 3 [lsort -real -index 5 $keyed]]
  set count [llength $keyed]

  set chain_order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend chain_order [list $chain [scan_leaf_pin_y "scan_in\[$chain\]"]]
  }
  set chain_order [lsort -integer -index 1 $chain_order]

  # take the old links apart: every SI, and the tails. Single-input cells that drove them are candidates
  # for removal once nothing else hangs on them.
  set candidates {}
  proc scan_leaf_candidate {net} {
    if {$net eq "NULL"} { return NULL }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return NULL }
    return $inst
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      lappend candidates [scan_leaf_candidate $net]
      $si disconnect
    }
  }
  foreach tail $tails {
    lappend candidates [scan_leaf_candidate [$tail getNet]]
    $tail disconnect
  }
  set candidates [lsort -unique [lsearch -all -inline -exact -not $candidates NULL]]

  # cells left driving nothing go, from the loads up; a chain's head net stays with its driver
  set removed 0
  while {[llength $candidates] > 0} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0
                           || [lsearch -exact $heads $net] >= 0)} continue
    if {[$inst isDoNotTouch]} continue
    set input [scan_leaf_input $inst]
    set upstream [expr {$input eq "NULL" ? "NULL" : [scan_leaf_candidate [$input getNet]]}]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    if {$upstream ne "NULL" && [lsearch -exact $candidates $upstream] < 0} { lappend candidates $upstream }
  }

  set report [open $report_path w]
  puts $report [format "%-5s %6s %6s  %s" chain length leaves "first and last flop"]
  for {set band 0} {$band < $chains} {incr band} {
    set chain [lindex $chain_order $band 0]
    set first [expr {$band * $count / $chains}]
    set last [expr {($band + 1) * $count / $chains - 1}]
    set members [lrange $keyed $first $last]
    # the band's leaves, split into an upper and a lower half by the leaves' middles
    set leaves [dict create]
    foreach entry $members {
      dict lappend leaves [lindex $entry 1] $entry
    }
    set middles [lsort -real [lmap entry $members {lindex $entry 3}]]
    set split_y [lindex $middles [expr {[llength $middles] / 2}]]
    set upper {}
    set lower {}
    dict for {leaf entries} $leaves {
      lassign [lindex $entries 0] - - lx ly
      if {$ly >= $split_y} {
        lappend upper [list $lx $entries]
      } else {
        lappend lower [list $lx $entries]
      }
    }
    set ordered {}
    foreach item [lsort -real -index 0 $upper] {
      lappend ordered {*}[lsort -real -index 4 [lindex $item 1]]
    }
    foreach item [lsort -real -decreasing -index 0 $lower] {
      lappend ordered {*}[lsort -real -decreasing -index 4 [lindex $item 1]]
    }
    set previous [lindex $heads $chain]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_QN"]
        [$inst findITerm QN] connect $previous
      }
    }
    [lindex $tails $chain] connect $previous
    puts $report [format "%-5d %6d %6d  %s %s" $chain [llength $ordered] [dict size $leaves] \
      [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
  }
  set after [scan_leaf_same_leaf_links $flops]
  puts $report "links within one leaf net: before [lindex $before 1] of [lindex $before 0], after [lindex $after 1] of [lindex $after 0]"
  puts $report "cells removed from the old links: $removed"
  close $report
  puts [exec cat $report_path]
  if {[lindex $after 0] != $count - $chains} {
    error "[lindex $after 0] scan links after the stitch, expected [expr {$count - $chains}]"
  }
}
