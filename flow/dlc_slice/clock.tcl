# dlc_slice clock tree and repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl

load_scenes 4_placed 0

# Memory clock pins
# The ten memories come off the clock before the tree is built and are hung
# on the register tree afterwards, each by a buffer of its own at the level of
# the leaf buffers.  The tree builder would otherwise give them a branch of
# their own, clocked well ahead of the registers that feed them, and every
# memory input would need hold buffers.
set memory_clocks [detach_clock_pins $macro_cells clk]
puts "detached [llength $memory_clocks] memory clock pins"

# Scan enable and port buffers
# Registers that placement put right at their pins took their inputs without
# a buffer between, which sign-off asks of every port that switches.
lassign [root_scan_enable 6] trunks branches middles
puts "scan_en drives $trunks trunk buffers through $branches branch and $middles middle buffers and a root"
puts "[buffer_bare_ports BUFx4_ASAP7_75t_R {clk csr_clk tck scan_en}] ports buffered"

# The repairs would take out a port buffer that they find does not pay for
# itself, which left five ports bare in the first routed slice.
set_opt_config -keep_port_buffers 1

# Tree
# One tree from the clk pin on the port edge.  Clock wires are estimated as
# M5, where the tree is routed, rather than by the platform's average.  LVT
# buffers keep the insertion delay short without adding to the SLVT share,
# and the slew aim leaves room under the sign-off limit of 60 ps at the
# typical corner.  A skew bound of 0 allows no skew on purpose: with 20,
# the repairs spent skew on the memory-to-analyzer paths and clocked the BIST
# analyzers' registers, which reach the ports, 55 to 65 ps after the mean of
# the port registers, past the 50 ps that the ports allow.
# Sink clusters span 40 um at most.  Left to the slew aim alone, the sparse
# registers behind a clock gate went into clusters up to 90 um wide: one
# register stood 47 um from its leaf buffer and saw 66 ps at TT after
# routing, and the far clusters were clocked 70 ps after the mean, which took
# hold buffers on the input ports and setup margin with them.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers -no_inverters \
    -max_skew 0 -max_slew 70 -sink_clustering_max_diameter 40

set attached [attach_clock_pins $memory_clocks BUFx6f_ASAP7_75t_L 1]
foreach item $attached {
    puts "memory clock [lindex $item 0] on [lindex $item 1]"
}

# Clock buffers under the M5 straps, where the rails are stiffest: the
# slice's worst static drop was at clock buffers midway between straps.
puts "[align_clock_buffers M5] clock buffers moved under the M5 straps"
detailed_placement

# Budgets follow the tree
set ::clock_tree_built 1
read_mode_constraints func $::env(PNR_SDC)
read_mode_constraints shift $::env(PNR_SHIFT_SDC)
propagate_clocks
estimate_parasitics -placement

# Repair
# Setup at SS with a margin for the routes, which cost up to 80 ps on the
# long nets out of the memory channels, then hold at both corners with a
# margin for the flat timing of the top, which reads hold inside a block a
# few picoseconds worse than the block alone.  Each picosecond of hold margin
# costs a buffer on hundreds of scan links, and the utilization may not pass
# 55%, so the margin stays small.
set_opt_config -area_per_period 5
repair_design
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

# Checks
check_supplies $supply_nets
check_macros $allowed_orients

save_stage
report_scene_timing
