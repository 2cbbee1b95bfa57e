# dlc_slice global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn

# scan flops
set swapped [swap_scan_flops]
global_connect
# The scan enable is left alone until its own tree is built after stitching.
set_dont_touch [[port_net scan_en] getName]
puts "swapped $swapped flops for scan flops"

# The memories and their halos take half the core, so the cells' share of the remaining rows is low, and a
# density of 0.6 packs them towards their pins without crowding the channel mouths.
global_placement -timing_driven -density 0.6

# scan chains
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend chains [list [list port scan_in\[$index\]] [list port scan_out\[$index\]]]
}
set definitions [stitch_scan_chains $chains]
write_scan_chains $results/scan_chains.txt $definitions
lassign [buffer_scan_enable 24 12] loads leaves trunks
global_connect
puts "scan_en drives $loads pins through $leaves leaf and $trunks trunk buffers"

# checks
check_timing_setup
check_scan_chains $definitions 0.02
check_macros $allowed_orients
check_supplies $supply_nets -floorplanning

save_stage
