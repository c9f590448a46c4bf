# Broken constraints for make handoff-check-bad: the port enabled does not exist
create_clock -name clk -period 1111 [get_ports clk]
set_input_delay 450 -max -clock [get_clocks clk] [get_ports {data_in[*] enabled}]
set_input_delay 0 -min -clock [get_clocks clk] [get_ports {data_in[*] enable}]
set_output_delay 500 -max -clock [get_clocks clk] [get_ports {data_out[*] ready}]
