# dlc_slice global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn

# scan flops
set swapped [swap_scan_flops]
global_connect
# The scan enable is left alone until its own tree is built after stitching.
set_dont_touch [[port_net scan_en] getName]
puts "swapped $swapped flops for scan flops"

# port registers along the pin edge
set pin_band 20.0
set core [[ord::get_db_block] getCoreArea]
set core_east [ord::dbu_to_microns [$core xMax]]
set registers [port_registers 8]
hold_in_region port_registers $registers [expr {$core_east - $pin_band}] [ord::dbu_to_microns [$core yMin]] \
    $core_east [ord::dbu_to_microns [$core yMax]]
puts "[llength $registers] port registers held within $pin_band um of the pin edge"

# The memories and their halos take half the core, so the cells' share of the remaining rows is low, and a
# density of 0.6 packs them towards their pins without crowding the channel mouths.
global_placement -timing_driven -density 0.6

# Against the band's inner edge the registers filled 86% of the sites, which left an ECO's reroute two nets
# short of M1 tracks.
puts "[spread_in_band $registers [expr {$core_east - $pin_band}] $core_east 5.0] port registers spread over the band"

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

# spare groups
place_spare_groups 24 clk
global_connect

# Spares that reach into the band join its group, because the legalizer keeps every other cell out of it.
set band [[ord::get_db_block] findGroup port_registers]
set band_west [ord::microns_to_dbu [expr {$core_east - $pin_band}]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getBBox] xMax] > $band_west} {
        $band addInst $inst
    }
}

# checks
check_timing_setup
check_scan_chains $definitions 0.02
check_macros $allowed_orients
check_supplies $supply_nets -floorplanning

save_stage
