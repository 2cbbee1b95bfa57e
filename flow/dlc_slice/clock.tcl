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
# itself, and sign-off needs one at every port.
keep_port_buffers

# Tree
# One tree from the clk pin on the port edge.  Clock wires are estimated as
# M5, where the tree is routed, rather than by the platform's average.  LVT
# buffers keep the insertion delay short without adding to the SLVT share,
# and the slew aim leaves room under the sign-off limit of 60 ps at the
# typical corner.  The skew bound is 0 so that the repairs cannot spend skew
# on the memory-to-analyzer paths, which would clock the BIST analyzers'
# registers, whose outputs reach the ports, late against the port registers.
# Sink clusters span 40 um at most, because the sparse registers behind a
# clock gate otherwise form wide clusters whose far sinks see slow edges and
# late clocks.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
build_clock_tree BUFx16f_ASAP7_75t_L $tree_buffers 0 70 40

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
# Setup at SS with a margin for the routes on the long nets out of the memory
# channels, then hold at both corners with a small margin for the flat timing
# of the top, which reads hold inside a block a little worse than the block
# alone.  The hold margin stays small because each picosecond of it costs a
# buffer on hundreds of scan links.
limit_repair_area 5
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
