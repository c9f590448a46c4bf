# Reads hand-off views back and fails on what does not link, read cleanly or match

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_macro fakeram_256x128
if {[info exists ::env(VIEW_MACRO)] && $::env(VIEW_MACRO) ne ""} {
  set sram_macro $::env(VIEW_MACRO)
}
set check $::env(VIEW_CHECK)
set top $::env(VIEW_TOP)
set work_dir $::env(VIEW_WORK)
file mkdir $work_dir

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

# Runs a command and fails on any warning or error that it prints.
proc quietly {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  set noise [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR)|^(Warning|Error):}]
  if {$status} {
    lappend noise $message
  }
  if {[llength $noise]} {
    puts [join $noise \n]
    fail "$label: [llength $noise] warnings or errors"
  }
}

proc read_kit_lefs {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform_dir/lef/$::sram_macro.lef
}

# The kit's LEFs and one corner's Liberty, then the netlist and, if given, its SPEF
proc load_netlist {corner} {
  read_kit_lefs
  foreach vt {R L SL} {
    foreach lib [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2\[12\]*]] {
      read_liberty $lib
    }
  }
  read_liberty $::platform_dir/lib/NLDM/$::sram_macro.lib
  read_verilog $::env(VIEW_NETLIST)
  if {[catch {link_design $::top} message]} {
    fail "link_design: $message"
  }
  if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
  }
}

# lines of a written SDC, less comments and driving cells, sorted
proc constraint_lines {path} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match set_driving_cell* $line]} continue
    lappend lines $line
  }
  close $file
  return [lsort -unique $lines]
}

switch $check {
  abstract {
    # The abstract LEF and one corner's Liberty, linked under a wrapper that connects every pin to a port
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    quietly "read_lef" { read_lef $::env(VIEW_LEF) }
    quietly "read_liberty" { read_liberty $::env(VIEW_LIB) }
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      fail "no macro $top in $::env(VIEW_LEF)"
    }
    if {![$master isBlock]} {
      fail "$top is not a block in $::env(VIEW_LEF)"
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
    set lib_cell [get_lib_cells -quiet */$top]
    if {[llength $lib_cell] != 1} {
      fail "no cell $top in $::env(VIEW_LIB)"
    }

    # Liberty lists each bus as well as its bits.
    set lib_names [lmap pin [get_lib_pins -of_objects $lib_cell] { get_name $pin }]
    set buses [lsort -unique [lmap name $lib_names { regexp -inline {^[^[]+(?=\[)} $name }]]
    set lib_pins {}
    foreach name $lib_names {
      if {$name ni $buses} {
        dict set lib_pins $name 1
      }
    }
    set lef_only [lmap name [dict keys $lef_pins] { expr {[dict exists $lib_pins $name] ? [continue] : $name} }]
    set lib_only [lmap name [dict keys $lib_pins] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
    if {[llength $lef_only] || [llength $lib_only]} {
      fail "pins in the LEF alone: [lrange $lef_only 0 9]; in the Liberty alone: [lrange $lib_only 0 9]"
    }

    # Buses are declared by their width, the rest bit by bit.
    set widths {}
    set directions {}
    dict for {name direction} $lef_pins {
      set width 0
      if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
        set width [expr {$bit + 1}]
      }
      if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
        dict set widths $name $width
      }
      dict set directions $name $direction
    }
    set declarations {}
    set connections {}
    dict for {name width} $widths {
      set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
      lappend declarations "  [dict get $directions $name] $range$name;"
      lappend connections "    .$name\($name\)"
    }
    set ports [dict keys $widths]
    set wrapper $work_dir/wrapper_[file rootname [file tail $::env(VIEW_LIB)]].v
    set out [open $wrapper w]
    puts $out "module ${top}_wrapper ([join $ports {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $top block (\n[join $connections ,\n]\n  );"
    puts $out "endmodule"
    close $out
    quietly "read_verilog" [list read_verilog $wrapper]
    quietly "link_design" [list link_design ${top}_wrapper]

    # every LEF pin on a net
    set unconnected {}
    foreach iterm [[[ord::get_db_block] findInst block] getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend unconnected [[$iterm getMTerm] getName]
      }
    }
    if {[llength $unconnected]} {
      fail "pins left open in the wrapper: [lrange $unconnected 0 9]"
    }

    # The model times against a clock at the wrapper's own ports, with nothing outside.
    create_clock -name clk -period 1111 [get_ports clk]
    set_input_delay 0 -clock clk [all_inputs -no_clocks]
    set_output_delay 0 -clock clk [all_outputs]
    set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    puts [format "PASS abstract: %s, %s x %s um, %d pins linked to %s, setup slack %.1f ps, hold slack %.1f ps" \
      [file tail $::env(VIEW_LIB)] {*}$size [dict size $lef_pins] [get_full_name $lib_cell] \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }

  netlist {
    # The netlist on the kit's LEFs alone; linking stops on any cell that they lack.
    read_kit_lefs
    quietly "read_verilog" { read_verilog $::env(VIEW_NETLIST) }
    if {[catch {link_design $top} message]} {
      fail "link_design: $message"
    }
    set masters {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      dict incr masters [[$inst getMaster] getName]
      incr count
    }
    puts "PASS netlist: $count instances of [dict size $masters] cells, each found in the kit's LEFs"
  }

  sdc {
    # The SDC against the netlist and SPEF, at one corner of the kit's Liberty
    load_netlist $::env(VIEW_CORNER)
    set sdc_name [file tail $::env(VIEW_SDC)]
    quietly "read_sdc $sdc_name" { read_sdc $::env(VIEW_SDC) }

    # The constraints as read must be those that the project's SDC set in the layout session, less the
    # driving cells.
    if {[info exists ::env(VIEW_REFERENCE)]} {
      set written $work_dir/[file rootname $sdc_name].read.sdc
      write_sdc -digits 4 $written
      set expected [constraint_lines $::env(VIEW_REFERENCE)]
      set found [constraint_lines $written]
      set lost {}
      set added {}
      foreach line $expected {
        if {[lsearch -sorted -exact $found $line] < 0} { lappend lost $line }
      }
      foreach line $found {
        if {[lsearch -sorted -exact $expected $line] < 0} { lappend added $line }
      }
      if {[llength $lost] || [llength $added]} {
        puts "lost:\n[join [lrange $lost 0 9] \n]\nadded:\n[join [lrange $added 0 9] \n]"
        fail "[llength $lost] constraints lost and [llength $added] added against the layout session"
      }
      puts "PASS sdc constraints: $sdc_name, the [llength $found] constraints read equal those of the layout session"
    }

    # Unconstrained endpoints; VIEW_ENDPOINTS=clean makes any of them a failure.
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops
    set findings [lsearch -all -inline -not -exact [lmap line [split [sta::redirect_string_end] \n] { string trim $line }] ""]
    set findings [lsearch -all -inline -not -glob $findings "Warning: There are*"]
    if {[llength $findings] && [info exists ::env(VIEW_ENDPOINTS)] && $::env(VIEW_ENDPOINTS) eq "clean"} {
      puts [join [lrange $findings 0 19] \n]
      fail "check_setup: [llength $findings] unconstrained endpoints"
    }
    puts "PASS sdc: $sdc_name read on $top without a warning, [llength $findings] endpoints unconstrained"
  }

  timing {
    # Slack on the netlist and SPEF, which must repeat the layout's own to half a picosecond
    load_netlist $::env(VIEW_CORNER)
    read_sdc $::env(VIEW_SDC)
    set setup [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
    set file [open $::env(VIEW_SLACK)]
    lassign [read $file] - layout_setup - layout_hold
    close $file
    set line [format "%s at %s, setup %.1f ps, hold %.1f ps (layout %.1f and %.1f)" \
      [file tail $::env(VIEW_SDC)] $::env(VIEW_CORNER) $setup $hold $layout_setup $layout_hold]
    if {abs($setup - $layout_setup) > 0.5 || abs($hold - $layout_hold) > 0.5} {
      fail "slack on the netlist and SPEF is not the layout's: $line"
    }
    puts "PASS timing: $line"
  }

  default {
    fail "unknown check '$check'"
  }
}
