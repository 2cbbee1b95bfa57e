# dlc_slice constraints for its timing views

# The views are read by the top in every mode, so no mode is set here: scan_en and test_mode are free, and no
# port is cut. The top adds its own drivers, uncertainty and derates, and a driver here would also enter every
# arc of the view, so none of them stands here either.
create_clock -name clk -period 1000 [get_ports clk]
set_load 5 [all_outputs]
