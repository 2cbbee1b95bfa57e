# dlc_slice in scan shift

# clock
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]

# mode
# Shift holds test_mode high and leaves scan_en free, so shift and capture paths are both timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] dlc_slice_ports.sdc]
