# Reset case constraints
create_clock -name clk -period 7.518 [get_ports clk]
set_input_delay -clock clk -max 3.0 [get_ports {rst_n d}]
set_input_delay -clock clk -min 0.0 [get_ports {rst_n d}]
set_output_delay -clock clk -max 3.0 [get_ports {q_cleared q_data}]
set_output_delay -clock clk -min 0.0 [get_ports {q_cleared q_data}]
