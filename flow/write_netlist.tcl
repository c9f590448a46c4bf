# Netlist of the placed layout

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/place.odb
write_verilog $build_dir/place.v
