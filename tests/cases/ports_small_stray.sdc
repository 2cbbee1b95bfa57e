# ports_small with a second clock on a data input, which reaches no register
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name stray -period 1000 [get_ports a]
set_load 5 [all_outputs]
