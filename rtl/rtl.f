rtl/clock_gate.sv
rtl/reset_pin.sv
rtl/table_sram.sv
rtl/table_bank.sv
rtl/bank_switch.sv
rtl/switch_cluster.sv
rtl/lookup_lane.sv
rtl/egress_slice.sv
rtl/update_engine.sv
rtl/multicast_table.sv
