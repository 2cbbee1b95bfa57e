# dlc_top in scan capture

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
create_clock -name tck -period 20000 [get_ports tck]

# mode
# Capture holds test_mode high and scan_en low at speed, so the flip-flops take their functional inputs and the
# clock gates follow their enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set scan_shift 0
source [file join [file dirname [info script]] dlc_top_ports.sdc]

source [file join [file dirname [info script]] dlc_top_crossings.sdc]
