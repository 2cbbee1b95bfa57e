# flow_tiny with every port constrained, one of them by a misspelt name (out_zz)
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 400 -clock clk [get_ports {in_a in_b}]
set_output_delay 400 -clock clk [get_ports out_y]
set_output_delay 400 -clock clk [get_ports out_zz]
