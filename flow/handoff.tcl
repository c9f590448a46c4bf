# Views for chip integration from the final database, one corner a session

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(PNR_DIR)
set out_dir $::env(HANDOFF_DIR)
set process $::env(HANDOFF_CORNER)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : $thread_count}]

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

# The views are timed with the stand-alone SDC of mode func, which has no driving cells. A driver would be
# counted into every arc of the timing model, and the chip's own drivers replace it.
read_sdc $::env(HANDOFF_SDC)
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name multicast_table_$process $out_dir/multicast_table_$process.lib

# worst slack on the layout's own extraction, which the netlist and SPEF must give again when read back
set setup [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
set report [open $::env(HANDOFF_WORK)/views_$process.slack w]
puts $report [format "setup %.2f hold %.2f" $setup $hold]
close $report

if {$process eq "SS"} {
  write_spef $out_dir/multicast_table.spef
  write_abstract_lef -bloat_occupied_layers $out_dir/multicast_table.lef
  write_verilog $out_dir/multicast_table.v
}
