# gatesyn tools/synth.tcl RTL_LIST SDC OUT_DIR THREADS, with SYNTH_LIBS and SYNTH_LEFS set
lassign $argv rtl_list sdc_file out_dir threads
set top multicast_table
set_thread_count $threads
file mkdir $out_dir

# Libraries and LEF, slow corner, SRAM last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells barred
# The platform bars the xp and x1p sizes. Flops must have an SDFH twin for the scan swap
# after the floorplan, so only DFFHQNx1 and DFFHQNx2 stay. Scan flops come from the scan step.
# Clock gates are not inferred, so the RTL's own stay the only ones.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx3* DFFL* DFFASR* DHL* DLL*}

# Sources
set sources {}
set includes {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        foreach path [split [string trimright $folder +] +] { lappend includes $path }
        continue
    }
    # A path counts from the project root, else from the list's folder.
    if {![file exists $line]} {
        set line [file join [file dirname $rtl_list] $line]
    }
    lappend sources $line
}
close $list_file

set source_list [open $out_dir/sources.f w]
foreach path $includes { puts $source_list +incdir+$path }
foreach path $sources { puts $source_list $path }
close $source_list

set include_options {}
foreach path $includes { lappend include_options -include $path }
read_rtl -top $top {*}$include_options {*}$sources

# Registers
# Registers keep their names and polarity, so that sign-off can compare the layout with the
# RTL register by register.
set_register_policy keep
set_reset_inputs rst_n
set_keep_registers
set_design_rules -same_polarity

# Constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc_file
# The port budgets count from the registers' mean clock arrival. A network latency of 0 stops
# gatesyn from charging its estimated tree to the outputs and crediting it to the inputs.
set_clock_latency 0 [get_clocks clk]

# Aim 10% past the SDC's late derate, as room for what placement and the clock tree take.
# On this design that costs under 1% of the standard-cell area.
set_layout_estimate -figures {derate 0.10}
synthesize -effort high -stages $out_dir/stages

# Netlist and reports
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt

# Counts
set cells 0
set flops 0
set gates 0
set macros 0
set flavours [dict create]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref]} {
        incr macros
        continue
    }
    incr cells
    if {[string match DFF* $ref]} { incr flops }
    if {[string match ICG* $ref]} { incr gates }
    dict incr flavours [lindex [split $ref _] end]
}
set counts [open $out_dir/counts.txt w]
puts $counts "cells $cells"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "srams $macros"
dict for {tag count} $flavours {
    puts $counts [format "vt_%s %d %.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}
# Ideal clock and unbuffered nets; FLOW-040 in the log has the estimate with wires and tree
puts $counts "setup_slack_ideal_ps [format %.1f [worst_slack -max]]"
close $counts
