# dlc_top in scan shift

# clocks
# The tester pulses all three clocks together at 100 MHz, so they are one clock for shift timing. Chains cross
# between their domains through lockup latches, whose hold is checked here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
create_clock -name tck -period 10000 [get_ports tck]

# mode
# Shift holds test_mode high and leaves scan_en free, so shift and capture paths are both timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

set scan_shift 1
source [file join [file dirname [info script]] dlc_top_ports.sdc]

# TAP output
# The TAP is idle during shift and TDO is not strobed. Its falling-edge launch could not meet the 8 ns budget
# against a 10 ns clock in any case.
set_false_path -to [get_ports tap_tdo]
