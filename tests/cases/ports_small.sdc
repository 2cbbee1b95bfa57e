# ports_small, clocks and loads of its timing view
create_clock -name clk -period 1000 [get_ports clk]
set_load 5 [all_outputs]
