# dlc_slice constraints for its timing views

# The top reads these views in every mode, so no mode is set and no port is cut. Drivers, uncertainty and
# derates are left to the top, because a driver here would also enter every arc of the view.
create_clock -name clk -period 1000 [get_ports clk]
set_load 5 [all_outputs]
