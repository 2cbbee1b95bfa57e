# dlc_top in scan shift

# clocks
# The tester pulses all three clocks together at 100 MHz, so they are timed as related and the lockup latches
# between their domains get a hold check.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
create_clock -name tck -period 10000 [get_ports tck]

# mode
# Shift holds test_mode high and leaves scan_en free, so shift and capture paths are both timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

set scan_shift 1
source [file join [file dirname [info script]] dlc_top_ports.sdc]

# TAP output
# The TAP idles in shift and TDO is not strobed. Its falling-edge launch could not meet 8 ns on a 10 ns clock.
set_false_path -to [get_ports tap_tdo]
