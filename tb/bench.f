tb/multicast_table_model.sv
tb/multicast_table_tb.sv
