# dlc_top clock-domain crossings, in the modes that run the three clocks apart

# Every crossing between the core, register port and TAP clocks is a four-phase handshake through a two-stage
# synchronizer, and its data (held words, BIST start, done and results) stays stable while the request is seen.
# Each path between two clocks is bounded to one period of the faster one, so the data settles before the
# synchronized request can select it. Hold between unrelated clocks has no meaning and is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks csr_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
