# Settings of the C0 patch, by stage

# start
set start_dir      $::env(ECO_START_DIR)
set start_database $start_dir/final.odb

# registers that C0 adds, named as synthesis names them in C0's netlist
set threshold_registers {{engine.threshold\[0\]$_SDFF_PP0_} {engine.threshold\[1\]$_SDFF_PP0_}
                         {engine.threshold\[2\]$_SDFF_PP1_}}
set threshold_reset    4
set urgent_register    {engine.urgent$_SDFF_PP0_}
set patch_flop         SDFHx1_ASAP7_75t_R

# B0's registers and gates that the patch reads or drives
set age_register       {engine.age\[%d\]$_SDFFE_PP0P_}
set bank_hold_gates    {b0_urgent_*}
set age_opcode         5
set read_opcode        4
# B0's AND of the sixteen inverted grant registers: low when a bank granted the update
set granted_gate       b0_granted_n

# gates of the patch
set patch_prefix   c0_

# placement: only new cells move, and each stays near the pins it joins
set moved_limit    538
set max_displacement 20

# routing
set eco_route_time_limit 1800

# repair
set setup_margin 30
set hold_margin  30
set swap_rounds  8
set swap_paths   400
