# flow_tiny with out_z left without an output delay
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 400 -clock clk [get_ports {in_a in_b}]
set_output_delay 400 -clock clk [get_ports out_y]
