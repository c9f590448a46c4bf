# Views for chip integration from the final database, one corner a session

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(PNR_DIR)
set out_dir $::env(HANDOFF_DIR)
set process $::env(HANDOFF_CORNER)
file mkdir $out_dir
set_thread_count $thread_count

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# One corner only: with several loaded, the fast view takes the slow clock-to-output.
foreach vt $vt_flavors {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2\[12\]*]] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

read_db $build_dir/final.odb

# The views are timed from a copy of the SDC without its driving cells, because the timing model would
# count the driver into every arc, and the chip's own drivers replace it.
set sdc_file [open $::env(PNR_SDC)]
set sdc_text [regsub -all -line {^\s*set_driving_cell .*$} [read $sdc_file] {}]
close $sdc_file
set view_sdc $out_dir/views_$process.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $sdc_text
close $sdc_file
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name multicast_table_$process $out_dir/multicast_table_$process.lib

if {$process eq "SS"} {
  write_spef $out_dir/multicast_table.spef
  write_abstract_lef -bloat_occupied_layers $out_dir/multicast_table.lef
  write_verilog $out_dir/multicast_table.v
}
