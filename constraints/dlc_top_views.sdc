# dlc_top constraints for its timing views

# The chip reads these views in every mode, so no mode is set and no port is cut. A driving cell would enter
# every input arc of the view on top of the chip's own driver, so none is set.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_load 5 [all_outputs]
