# Settings of the B0 patch, by stage

# start
set start_dir      $::env(ECO_START_DIR)
set start_database $start_dir/final.odb

# new registers, named as synthesis names them in B0's netlist
set age_register   {engine.age\[%d\]$_SDFFE_PP0P_}
set age_width      3
set age_flop       SDFHx1_ASAP7_75t_R

# gates of the patch
set patch_prefix   b0_
set gate_or        OR2x2_ASAP7_75t_R
set gate_nor       NOR2x1_ASAP7_75t_R
set gate_hold      AND2x2_ASAP7_75t_R

# request loads are sorted by the registers their logic reaches within this many gates
set cone_depth     40

# placement: only new cells move, and each stays near the pins it joins
set moved_limit    533
set max_displacement 20

# routing
set eco_route_time_limit 1800

# repair
set setup_margin 30
set hold_margin  30
set swap_rounds  8
set swap_paths   400
