# dlc_slice clock tree and repair

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl

load_scenes 4_placed 0

# memory clock pins
set memory_clocks [detach_clock_pins $macro_cells clk]
set spare_clocks [detach_spare_clocks]
puts "detached [llength $memory_clocks] memory and [llength $spare_clocks] spare flop clock pins"

# scan enable and port buffers
lassign [root_scan_enable 6] trunks branches middles
puts "scan_en drives $trunks trunk buffers through $branches branch and $middles middle buffers and a root"
# A port whose repeater stands more than 5 um from its pin gets its own buffer there, because an earlier
# repair may have left the port's only repeater deep inside.
puts "[buffer_bare_ports BUFx4_ASAP7_75t_R {clk csr_clk tck scan_en} 5.0] ports buffered"

# Sign-off needs a buffer at every port that switches, and the repairs would take out one that does not
# pay for itself.
keep_port_buffers

# clock tree
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# LVT buffers keep the insertion delay short without adding to the SLVT share, and the slew aim leaves room
# under the sign-off limit of 60 ps at the typical corner. The skew bound of 0 keeps the repairs from
# spending skew on the memory-to-analyzer paths, which would clock the BIST analyzers' registers late
# against the port registers. Sink clusters span 40 um at most, because sparse registers behind a clock
# gate otherwise form wide clusters whose far sinks see slow edges and late clocks.
build_clock_tree BUFx16f_ASAP7_75t_L $tree_buffers 0 70 40

# The memories hang on the register tree by a buffer each at the level of the leaf buffers. The tree
# builder would give them a branch of their own, clocked well ahead of the registers that feed them, and
# every memory input would then need hold buffers. Each buffer stands beside the tree and drives the wire
# to its memory, because six memory wires on a west trunk clocked the BIST analyzers there 60 ps after the
# port registers' mean.
set macro_clock_reach 40.0
set attached [attach_clock_pins $memory_clocks BUFx12_ASAP7_75t_L 1 1]
foreach item $attached {
    puts "memory clock [lindex $item 0] on [lindex $item 1]"
}

# Clock buffers move under the M5 straps, where the rails are stiffest, because the slice's worst static
# drop was at clock buffers midway between straps.
puts "[align_clock_buffers M5] clock buffers moved under the M5 straps"
detailed_placement

# The port buffers stay at their pins. Repair moved some towards their logic, which left outputs driven from
# up to 160 um inside, and once folded the buffer of up_ready into the logic behind it.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
}

# budgets follow the tree
set ::clock_tree_built 1
read_mode_constraints func $::env(PNR_SDC)
read_mode_constraints shift $::env(PNR_SHIFT_SDC)
propagate_clocks
estimate_parasitics -placement

# repair
limit_repair_area 5
repair_design
# Setup keeps 30 ps for the routes of the long nets out of the memory channels. Hold keeps 5 ps for flat
# timing of the top, which reads hold inside a block a little worse, and no more because each picosecond
# costs a buffer on hundreds of scan links. The input registers at the pins need hold delay whatever setup
# repair does, so hold is mended first in one pass; mended inside setup repair and then again, the delay
# came in two layers of cells.
repair_hold 5
repair_timing -setup -setup_margin 30
repair_hold 5

# spare flops on the finished tree
lassign [attach_spare_clocks $spare_clocks 40 BUFx4_ASAP7_75t_L] lengths buffers
puts [format "%d spare flops on leaf nets through %d buffers, at most %.1f um from a register of the leaf" \
    [llength $lengths] $buffers [ord::dbu_to_microns [tcl::mathfunc::max 0 {*}$lengths]]]
detailed_placement
check_placement -verbose
global_connect

# checks
check_supplies $supply_nets
check_macros $allowed_orients

save_stage
report_scene_timing
