# dlc_top clock trees and repair

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl

# mean clock arrival at pins
proc mean_pin_arrival {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set text ""
        tee -quiet -variable text [list report_arrival -scene $scene -digits 2 $pin]
        if {[regexp {r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "no arrival at [llength $pins] pins in $scene"
    }
    return [expr {$sum / $count}]
}

# clock buffer placed by hand
proc place_clock_buffer {name cell from x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $net
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $net
}

set views $::env(PNR_SLICE_VIEWS)
load_scenes 4_placed 0 [list SS $views/dlc_slice_SS.lib FF $views/dlc_slice_FF.lib]

# scan enable and port buffers
lassign [root_scan_enable 6] trunks branches middles
puts "scan_en drives $trunks trunk buffers through $branches branch and $middles middle buffers and a root"
puts "[buffer_bare_ports BUFx4_ASAP7_75t_R {clk csr_clk tck scan_en}] ports buffered"

# Sign-off needs a buffer at every port that switches, and the repairs would take out one that does not
# pay for itself.
keep_port_buffers

# macro and slice clock pins
set memory_clocks [detach_clock_pins {fakeregfile_128x64 fakeregfile_64x64} {wclk rclk}]
set slice_clocks [detach_clock_pins dlc_slice clk]
set spare_clocks [detach_spare_clocks]
puts "detached [llength $memory_clocks] memory, [llength $slice_clocks] slice and [llength $spare_clocks] spare flop clock pins"

# register trees, as in the slice
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
build_clock_tree BUFx16f_ASAP7_75t_L $tree_buffers 20 70 40

set feeds {}
foreach item [attach_clock_pins $memory_clocks BUFx6f_ASAP7_75t_L 1] {
    puts "memory clock [lindex $item 0] from [lindex $item 1]"
    dict incr feeds [lindex $item 1]
}

# The tree builder sized each net for its own branches, and the memories' buffers come on top. Their feed
# nets are driven by the largest tree buffer, because twelve of them on one BUFx4 once clocked the port
# registers below it 50 ps after the mean.
dict for {feed count} $feeds {
    set driver [tree_driver [[ord::get_db_block] findNet $feed]]
    if {$driver ne "" && [is_buffer_master [$driver getMaster]]} {
        puts "$feed carries $count memory buffers: [[$driver getMaster] getName] [$driver getName] made BUFx16f"
        $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    }
}

# slice trunk
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [term_center [list port clk]] port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set pin_x {}
set pin_y {}
foreach item $slice_clocks {
    lassign [iterm_center [[lindex $item 0] findITerm clk]] x y
    lappend pin_x [ord::dbu_to_microns $x]
    lappend pin_y [ord::dbu_to_microns $y]
}
set west [tcl::mathfunc::min {*}$pin_x]
set east [tcl::mathfunc::max {*}$pin_x]
set centre_x [expr {($west + $east) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
set inset 4.0
set trunk_cell BUFx16f_ASAP7_75t_L

# The trunk runs up the middle of the spine to its centre and splits there into four alike branches, one
# for each slice's pin, so that the slices are clocked together. Its buffers stand up to 110 um apart,
# since closer spacing makes the trunk slower.
set length [expr {abs($centre_x - $port_x) + $centre_y}]
set steps [expr {int(ceil($length / 110.0))}]
set net $port_net
for {set step 0} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set x [expr {$port_x + ($centre_x - $port_x) * min(1.0, 2 * $share)}]
    set y [expr {2.0 + ($centre_y - 2.0) * $share}]
    set net [place_clock_buffer clk_trunk_$step $trunk_cell $net $x $y]
}
set centre_net [place_clock_buffer clk_trunk_centre $trunk_cell $net $centre_x $centre_y]
set slices [lsort -dictionary [macro_instances dlc_slice]]
foreach item $slice_clocks x $pin_x {
    set index [lsearch -exact $slices [[lindex $item 0] getName]]
    set side_x [expr {$x < $centre_x ? $west + $inset : $east - $inset}]
    set slice_net [place_clock_buffer clk_trunk_slice$index $trunk_cell $centre_net $side_x $centre_y]
    [[lindex $item 0] findITerm clk] connect $slice_net
    dict set branch_at [[lindex $item 0] getName] [list $side_x [expr {$centre_y + 1.0}]]
}

# register tree on the trunk
set root_pin ""
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clk_trunk_* [$inst getName]]} {
        set root_pin $iterm
    }
}
set root [$root_pin getInst]
# The root moves onto the trunk's centre to make the trunk up the spine common to the slices and the top's
# registers, where the derates on it cancel.
$root_pin disconnect
$root_pin connect $centre_net
$root setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu [expr {$centre_y + 2.0}]]
set root_pin [$root getName]/[[$root_pin getMTerm] getName]

detailed_placement

# balance against the slices
set ::clock_tree_built 1
propagate_clocks
estimate_parasitics -placement
set insertion [report_figure $views/dlc_slice_SS.clock mean_insertion_ps]
set slice_pins [lmap item $slice_clocks {get_pins [[lindex $item 0] getName]/clk}]
set slice_at [expr {[mean_pin_arrival $slice_pins func_ss] + $insertion}]
set register_pins [all_registers -clock clk -clock_pins -edge_triggered]
set register_at [mean_pin_arrival $register_pins func_ss]
puts [format "slices' registers at %.1f ps (pins plus %.1f), top registers at %.1f ps" \
    $slice_at $insertion $register_at]
# Port budgets count from the mean clock arrival, so in flat timing the top's port registers must stand
# near the slices' mean rather than near their latest register, which the view's clock tree path gives.
set added 0
for {set round 0} {$round < 16 && $register_at < $slice_at - 10.0} {incr round} {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $root_pin] \
        -buffer_name clk_delay -net_name clk_delay_net
    set root_pin [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $root_pin]] \
        -filter "direction == output"]]
    regsub {/Y$} $root_pin {/A} root_pin
    incr added
    estimate_parasitics -placement
    set register_at [mean_pin_arrival $register_pins func_ss]
}
puts [format "%d delay buffers ahead of the register tree; top registers at %.1f ps" $added $register_at]

# A top tree that comes out later than the slices is balanced the other way, by a delay buffer on each
# slice's branch, because in flat timing the top's port registers would otherwise stand that much later
# than the mean of all registers (51 ps for one layout whose top tree ended 23 ps after the slices).
set slice_delays 0
for {set round 0} {$round < 4 && $register_at > $slice_at + 10.0} {incr round} {
    dict for {slice location} $branch_at {
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $slice/clk] -location $location \
            -buffer_name clk_trunk_slice_delay -net_name clk_trunk_slice_delay_net
    }
    incr slice_delays
    estimate_parasitics -placement
    set slice_at [expr {[mean_pin_arrival $slice_pins func_ss] + $insertion}]
}
puts [format "%d delay buffers ahead of each slice; slices' registers at %.1f ps" $slice_delays $slice_at]

# register port and TAP trees
foreach clock {csr_clk tck} {
    set port [$block findBTerm $clock]
    lassign [term_center [list port $clock]] x y
    set location [list [ord::dbu_to_microns $x] 2.0]
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    set at [mean_pin_arrival $pins func_ss]
    set delays 0
    # In shift the tester pulses all three clocks together and they are timed as one clock, so these trees
    # are delayed to the core registers' mean arrival. Left early, every path from them into the core
    # domain would need hold buffers.
    for {set round 0} {$round < 30 && $at < $register_at - 10.0} {incr round} {
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [[$port getNet] getName] -location $location \
            -buffer_name ${clock}_delay -net_name ${clock}_delay_net
        incr delays
        estimate_parasitics -placement
        set at [mean_pin_arrival $pins func_ss]
    }
    puts [format "%d delay buffers ahead of the %s tree; its registers at %.1f ps" $delays $clock $at]
}

# trunk kept through the repairs
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}

# budgets follow the tree
read_mode_constraints func $::env(PNR_SDC)
read_mode_constraints shift $::env(PNR_SHIFT_SDC)
propagate_clocks
estimate_parasitics -placement

# repair with the final hold margin
limit_repair_area 5
repair_design
repair_timing -setup -setup_margin 30
repair_hold 3

# spare flops on the finished tree
lassign [attach_spare_clocks $spare_clocks 40 BUFx4_ASAP7_75t_L] lengths buffers
puts [format "%d spare flops on leaf nets through %d buffers, at most %.1f um from a register of the leaf" \
    [llength $lengths] $buffers [ord::dbu_to_microns [tcl::mathfunc::max 0 {*}$lengths]]]
detailed_placement
puts "moved [clear_channels dlc_slice] cells out of the channels"
check_placement -verbose
global_connect

# checks
check_supplies $supply_nets
check_macros $allowed_orients
check_plain_channels dlc_slice

save_stage
report_scene_timing
set slice_ss [expr {[mean_pin_arrival $slice_pins func_ss] + $insertion}]
append_summary $results/summary.rpt [dict create slice_regs_ss_ps [format %.1f $slice_ss] \
    top_regs_ss_ps [format %.1f [mean_pin_arrival $register_pins func_ss]]]
