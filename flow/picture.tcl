# Layout picture for the documents, drawn by openroad from a DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(PICTURE_DEF)

# Cells are under a pixel at this scale, so the placement shows as a density map over the macros and pins.
# A routed layout shows its signal wires instead, with the power grid and most cells hidden.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set kind [expr {[info exists ::env(PICTURE_KIND)] ? $::env(PICTURE_KIND) : "placement"}]
if {$kind eq "clock"} {
  # Clock nets alone, the trunk highlighted, with the SRAMs and the clock cells
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  foreach group {StdCells/Combinational StdCells/Sequential "StdCells/Clock tree/Clock gate"
                 "Physical/Fill cell" Physical/Welltap Physical/Endcap} {
    gui::set_display_controls "Instances/$group" visible false
  }
  gui::set_display_controls "Misc/Instances/Names" visible false
  select -type Net -name clock_trunk* -highlight 0
  select -type Inst -name clock_* -highlight 1
  select -type Inst -name bank_clock_* -highlight 2
  set width 1200
} elseif {$kind eq "routing"} {
  foreach group {StdCells/Combinational StdCells/Sequential "StdCells/Clock tree/Clock gate"
                 "Physical/Fill cell" Physical/Welltap Physical/Endcap} {
    gui::set_display_controls "Instances/$group" visible false
  }
  gui::set_display_controls "Misc/Instances/Names" visible false
  set width 1200
} else {
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  set width 1600
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 900 $::env(PICTURE_PNG)
exit
