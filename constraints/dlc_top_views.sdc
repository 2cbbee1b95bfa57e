# dlc_top constraints for its timing views

# The chip reads the views in every mode, so no mode is set and no port is cut. No driving cell is set, because
# the view would count its delay into every arc from an input and the chip then adds its own driver on top.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_load 5 [all_outputs]
