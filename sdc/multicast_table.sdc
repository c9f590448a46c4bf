# Multicast group table: modes func and shift, chosen by SIGNOFF_MODE (default func)

if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "multicast_table.sdc: mode '$sdc_mode' is neither func nor shift"
}

# The flow sources this file again after clock tree synthesis with ::clock_tree_built set to 1.
# The clock is then propagated and the port budgets move to the registers' mean arrival.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clock clk
# The functional period is 1111 ps (900 MHz) unless the mode's variable FUNC_PERIOD_PS, or the same name in
# the environment, gives another: the 1.0 GHz grade sets 1000. Scan shift stays at 10 ns.
if {[info exists ::FUNC_PERIOD_PS]} {
    set func_period $::FUNC_PERIOD_PS
} elseif {[info exists ::env(FUNC_PERIOD_PS)] && $::env(FUNC_PERIOD_PS) ne ""} {
    set func_period $::env(FUNC_PERIOD_PS)
} else {
    set func_period 1111
}
if {![string is double -strict $func_period] || $func_period <= 0} {
    error "multicast_table.sdc: FUNC_PERIOD_PS '$func_period' is not a period in ps"
}
set clock_period [dict get [list func $func_period shift 10000] $sdc_mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan enable
if {$sdc_mode eq "func"} {
    # Functional mode holds scan_en low. The kit's scan flops have an SI setup and hold check without a
    # condition beside the two that the constant turns off, so the scan links and scan_in stay timed at the
    # core clock, which is pessimistic.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode holds scan_en high and times the chains at 100 MHz. The D pins keep their unconditioned check
    # too, so the functional paths are timed at that period as well.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" config_*]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAMs have a typical view only, so their delays get twice the margin, and their setup and hold checks
# 10% more than the view gives: 55 ps for the view's 50, so that with the 8 ps uncertainty an SRAM input needs
# 63 ps of hold, and its setup check is 55 ps. The pattern takes whichever of the kit's SRAMs the level uses.
# Sign-off, the hand-off views and the project's own timing checks read the check derate. The layout stages
# that built the seven released layouts set ::sram_check_derate to 0 and leave it out, as when those layouts
# were built, so that they rebuild to their released digests; a stage that repairs what sign-off timed reads
# it.
if {[info exists ::sram_check_derate]} {
    set sram_check_derate $::sram_check_derate
} else {
    set sram_check_derate 1
}
if {$sram_check_derate ni {0 1}} {
    error "multicast_table.sdc: ::sram_check_derate '$sram_check_derate' is neither 0 nor 1"
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
if {$sram_check_derate} {
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_*]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_*]
}

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$sdc_mode eq "func"} {
    # North: lookups in, credits out
    set lookup_in [get_ports -filter "direction == input" lookup_*]
    set_input_delay {*}$outside -max 450 $lookup_in
    set_input_delay {*}$outside -min 0 $lookup_in
    set_output_delay {*}$outside -max 450 [get_ports lookup_credit*]
    set_output_delay {*}$outside -min 0 [get_ports lookup_credit*]

    # South: egress slices
    set_output_delay {*}$outside -max 500 [get_ports egress_*]
    set_output_delay {*}$outside -min 0 [get_ports egress_*]

    # West: configuration stream, reset and scan ports
    # config_out_ready is the one input with logic behind its pin, since it drives the load
    # enable of the config_out register in the same cycle.
    set west_in [get_ports -filter "direction == input" {config_* rst_n scan_*}]
    set west_out [get_ports -filter "direction == output" {config_* scan_*}]
    set_input_delay {*}$outside -max 600 $west_in
    set_input_delay {*}$outside -min 0 $west_in
    set_output_delay {*}$outside -max 600 $west_out
    set_output_delay {*}$outside -min 0 $west_out
} else {
    # Every port at half the shift period
    set shift_budget [expr {$clock_period / 2}]
    set_input_delay {*}$outside -max $shift_budget [all_inputs -no_clocks]
    set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
    set_output_delay {*}$outside -max $shift_budget [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
}
