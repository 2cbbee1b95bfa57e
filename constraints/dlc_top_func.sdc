# dlc_top in functional mode

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
create_clock -name tck -period 20000 [get_ports tck]

# mode
# Mission mode holds test_mode and scan_en low, so every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set scan_shift 0
source [file join [file dirname [info script]] dlc_top_ports.sdc]

source [file join [file dirname [info script]] dlc_top_crossings.sdc]
