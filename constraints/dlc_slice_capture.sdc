# dlc_slice in scan capture

# clock
set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]

# mode
# Capture holds test_mode high and scan_en low at speed, so the flip-flops take their functional inputs and the
# clock gates follow their enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dlc_slice_ports.sdc]

# scan output
# scan_out is strobed only in shift. Its lockup latch opens at half the period, too late for the 1 GHz clock.
set_false_path -to [get_ports scan_out*]
