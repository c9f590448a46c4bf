# Floorplan: outline, SRAM row, blockages, taps, pins and power grid

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(PNR_NETLIST)
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster $tap_master] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value step} {
  return [expr {$value - $value % $step}]
}

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $macro_master} {
      lappend macros $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {[llength $core_size] == 2} {
  # a fixed outline: the core size is given, on whole rows and sites
  set rows [expr {round([to_dbu [lindex $core_size 1]] / double($row_height))}]
  set sites [expr {round([to_dbu [lindex $core_size 0]] / double($site_width))}]
  if {abs($rows * $row_height - [to_dbu [lindex $core_size 1]]) > 1 || abs($sites * $site_width - [to_dbu [lindex $core_size 0]]) > 1} {
    error "core size $core_size is not a whole number of rows and sites"
  }
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set rows [expr {round(sqrt($core_area / $aspect_ratio) * $dbu / $row_height)}]
  set sites [expr {round($aspect_ratio * $rows * $row_height / $site_width)}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set margin [snap_down [to_dbu $die_margin] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [to_microns $die_width] [to_microns $die_height]] \
  -core_area [list [to_microns $margin] [to_microns $margin] \
                [to_microns [expr {$margin + $core_width}]] [to_microns [expr {$margin + $core_height}]]]
source $platform_dir/openRoad/make_tracks.tcl

# banks by name, west to east
# A bank of two SRAMs has bits 0 to 63 in its instance named low and 64 to 127 in the one named high.
set per_bank [expr {$sram_arrangement eq "single" ? 1 : 2}]
if {[llength $macros] != $bank_count * $per_bank} {
  error "found [llength $macros] $macro_master instances, expected [expr {$bank_count * $per_bank}]"
}
set bank_of {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {bank\D*(\d+)} $name -> bank] && ![regexp {(\d+)} $name -> bank]} {
    error "no bank number in $name"
  }
  set bank [scan $bank %d]
  if {$per_bank == 2} {
    if {![regexp {\.(low|high)$} $name -> half]} {
      error "$name is neither the low nor the high SRAM of its bank"
    }
    set bank [list $bank $half]
  }
  if {[dict exists $bank_of $bank] || [lindex $bank 0] >= $bank_count} {
    error "bank number $bank of $name is out of range or taken twice"
  }
  dict set bank_of $bank $inst
}

# the SRAMs of each column, west to east, bottom to top
set columns {}
for {set column 0} {$column < $bank_count} {incr column} {
  switch $sram_arrangement {
    single {
      lappend columns [list [dict get $bank_of $column]]
    }
    stacked {
      lappend columns [list [dict get $bank_of [list $column low]] [dict get $bank_of [list $column high]]]
    }
    split {
      set half [expr {$column < $bank_count / 2 ? "low" : "high"}]
      set first [expr {2 * ($column % ($bank_count / 2))}]
      lappend columns [list [dict get $bank_of [list $first $half]] [dict get $bank_of [list [expr {$first + 1}] $half]]]
    }
    default {
      error "sram_arrangement $sram_arrangement is none of single, stacked and split"
    }
  }
}

# SRAM row: pairs face a shared channel, 2 um blocked gaps between pairs
# The channel keeps rows of channel_min between the halos, and the west column takes what is left up to its target.
set macro_width [[[lindex $macros 0] getMaster] getWidth]
set macro_height [[[lindex $macros 0] getMaster] getHeight]
set stack_gap [to_dbu $sram_stack_gap]
set column_height [expr {$per_bank * $macro_height + ($per_bank - 1) * $stack_gap}]
set halo_x [to_dbu $macro_halo_x]
set halo_y [to_dbu $macro_halo_y]
set gap [to_dbu $pair_gap]
set pairs [expr {$bank_count / 2}]
# The row's y is a multiple of both the row height and the M4 pitch (2.16 um), so that the SRAM pins,
# 60 nm above a multiple of 288 nm in the macro, fall on the kit's M4 tracks.
set sram_grid [to_dbu 2.16]
set sram_y [snap_down [expr {$core_height - [to_dbu $north_band] - $column_height}] $sram_grid]
set channel_needed [expr {[snap_down [expr {[to_dbu $channel_min] + 2 * $halo_x - 1}] $site_width] + $site_width}]
set channel_fit [snap_down [expr {($core_width - [to_dbu $west_column] - $bank_count * $macro_width
                                   - ($pairs - 1) * $gap) / $pairs}] $site_width]
set channel [expr {max($channel_needed, $channel_fit)}]

set east [expr {$margin + $core_width}]
set y [expr {$margin + $sram_y}]
set pair_boxes {}
for {set pair [expr {$pairs - 1}]} {$pair >= 0} {incr pair -1} {
  set right_x [snap_down [expr {$east - $macro_width}] $site_width]
  set left_x [snap_down [expr {$right_x - $channel - $macro_width}] $site_width]
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] x [list $left_x $right_x] orient {MY R0} {
    set slot_y $y
    foreach inst [lindex $columns $column] {
      $inst setOrient $orient
      $inst setLocation $x $slot_y
      $inst setPlacementStatus FIRM
      odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
      incr slot_y [expr {$macro_height + $stack_gap}]
    }
  }
  set pair_boxes [linsert $pair_boxes 0 [list $left_x [expr {$right_x + $macro_width}]]]
  set east [expr {$left_x - $gap}]
}
set west_column_width [expr {[lindex $pair_boxes 0 0] - $margin}]
if {$west_column_width < [to_dbu $west_column_min]} {
  error "west column of [to_microns $west_column_width] um is under $west_column_min um"
}

for {set pair 0} {$pair < $pairs - 1} {incr pair} {
  set x1 [lindex $pair_boxes $pair 1]
  set x2 [lindex $pair_boxes [expr {$pair + 1}] 0]
  if {$x2 > $x1} {
    odb::dbBlockage_create $block $x1 [expr {$y - $halo_y}] $x2 [expr {$y + $column_height + $halo_y}]
  }
}

# taps
# Row pieces under channel_min are dropped, so that the blocked gaps between pairs keep no sliver of rows.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $channel_min

# pins
proc place_spread {names layer edge low high} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge eq "west"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set die [$block getDieArea]
  set pitch [expr {double($high - $low) / [llength $names]}]
  set slot 0
  foreach name $names {
    set along [expr {$low + ($slot + 0.5) * $pitch}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    switch $edge {
      north { set location [list $along [$die yMax]] }
      south { set location [list $along [$die yMin]] }
      west  { set location [list [$die xMin] $along] }
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [lmap value $location {to_microns $value}]
    incr slot
  }
}

set eighth [expr {double($core_width) / $pin_pipe_count}]
for {set pipe 0} {$pipe < $pin_pipe_count} {incr pipe} {
  set names [list "lookup_valid\[$pipe\]"]
  for {set bit [expr {12 * $pipe}]} {$bit < 12 * $pipe + 12} {incr bit} { lappend names "lookup_group\[$bit\]" }
  for {set bit [expr {8 * $pipe}]} {$bit < 8 * $pipe + 8} {incr bit} { lappend names "lookup_tag\[$bit\]" }
  lappend names "lookup_credit\[$pipe\]"
  place_spread $names $pin_layer_north north \
    [expr {round($margin + $pipe * $eighth)}] [expr {round($margin + ($pipe + 1) * $eighth)}]
}
place_spread clk $pin_layer_north north [expr {$margin + $core_width / 2 - $site_width}] \
  [expr {$margin + $core_width / 2 + $site_width}]

for {set egress 0} {$egress < $pin_pipe_count} {incr egress} {
  set names {}
  for {set lane 0} {$lane < $pin_pipe_count} {incr lane} {
    set slice [expr {$pin_pipe_count * $egress + $lane}]
    lappend names "egress_valid\[$slice\]"
    for {set bit [expr {8 * $slice}]} {$bit < 8 * $slice + 8} {incr bit} { lappend names "egress_tag\[$bit\]" }
    for {set bit [expr {16 * $slice}]} {$bit < 16 * $slice + 16} {incr bit} { lappend names "egress_ports\[$bit\]" }
  }
  place_spread $names $pin_layer_south south \
    [expr {round($margin + $egress * $eighth)}] [expr {round($margin + ($egress + 1) * $eighth)}]
}

set west_names {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} continue
  set name [$bterm getName]
  if {![regexp {^(config_|scan_|rst_n$)} $name]} {
    error "port $name has no edge"
  }
  lappend west_names $name
}
place_spread [lreverse [lsort -dictionary $west_names]] $pin_layer_west west $margin [expr {$margin + $core_height}]

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# derived sizes, for the floorplan record
set derived [open $build_dir/floorplan.derived.tcl w]
foreach {name value} [list \
    cell_area [format %.1f $cell_area] \
    macro_area [format %.1f $macro_area] \
    core_width [to_microns $core_width] \
    core_height [to_microns $core_height] \
    core_rows $rows \
    die_width [to_microns $die_width] \
    die_height [to_microns $die_height] \
    start_utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height / double($dbu) / $dbu)}]] \
    south_band [to_microns $sram_y] \
    north_band_actual [to_microns [expr {$core_height - $sram_y - $column_height}]] \
    sram_arrangement $sram_arrangement \
    west_column_actual [to_microns $west_column_width] \
    channel_width [to_microns $channel] \
    sram_row_y [to_microns $y]] {
  puts $derived "set $name $value"
}
close $derived
puts [exec cat $build_dir/floorplan.derived.tcl]

save_stage floorplan
