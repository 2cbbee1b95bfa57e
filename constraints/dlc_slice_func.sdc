# dlc_slice in functional mode

# clock
set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]

# mode
# Mission mode holds test_mode and scan_en low, so every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dlc_slice_ports.sdc]

# scan output
# scan_out is strobed only in shift. Its lockup latch opens at half the period, too late for the 1 GHz clock.
set_false_path -to [get_ports scan_out*]
