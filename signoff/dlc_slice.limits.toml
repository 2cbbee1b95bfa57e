# dlc_slice: the cache slice, hardened and placed four times in dlc_top
kind = "block"
kit = "asap7"
cells = 40000

[limits]
# 3% at 1.25 times the workload is 2.4% at the workload; 0.6% of it is the slice's share
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
# M8 and M9 carry the top's grid over the slices
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: macros and cells at about 53% of a nearly square core,
# 176.256 x 173.070 um on the track and row steps
[[goal]]
figure = "die_area_um2"
max = 30505
