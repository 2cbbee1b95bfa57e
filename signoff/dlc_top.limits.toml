# dlc_top: the cache top with the four slices placed
kind = "block"
kit = "asap7"
cells = 34000

[limits]
# 3% at 1.25 times the workload is 2.4% at the workload; 1.8% of it is the top's share
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "csr_clk"
modes = ["func", "bist", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports

[[timing.port]]
name = "req_*"
modes = ["func", "bist", "capture", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rsp_*"
modes = ["func", "bist", "capture", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "fill_*"
modes = ["func", "bist", "capture", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "wb_*"
modes = ["func", "bist", "capture", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# the decompression request goes to the fill channel's neighbor and takes the write-back budget
[[timing.port]]
name = "miss_*"
modes = ["func", "bist", "capture", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "csr_*"
modes = ["func", "bist", "capture", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "tap_*"
modes = ["func", "bist", "capture", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist", "capture", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput, latency and BIST time from the bench

[[goal]]
figure = "bench_hit_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

[[goal]]
figure = "bench_fill_cycles_per_group"
max = 8.0

[[goal]]
figure = "bench_bist_tck_cycles"
max = 2500

# outline at RTL freeze: two columns of two slices with 11.8 um channels,
# 1.5 times wider than tall, 539.136 x 358.830 um
[[goal]]
figure = "die_area_um2"
max = 193459
