# dlc_top global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn

# The TAP's asynchronous-reset flops have no scan twin and stay off the chains. The scan enable is left
# alone until its own tree is built.
set swapped [swap_scan_flops]
global_connect
set_dont_touch [[port_net scan_en] getName]
puts "swapped $swapped flops for scan flops"

# global placement
global_placement -timing_driven -density 0.6

# scan chains
set slices [lsort -dictionary [macro_instances dlc_slice]]
set slice_lengths {}
set file [open $::env(PNR_SLICE_CHAINS)]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) .* flops (\d+)$} $line -> chain count]} {
        dict set slice_lengths $chain $count
    }
}
close $file

set chains {}
set segments {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set slice [lindex $slices [expr {$index / $slice_chains}]]
    set chain [expr {$index % $slice_chains}]
    lappend chains [list [list port scan_in\[$index\]] [list pin $slice/scan_in\[$chain\]]]
    dict set segments $index [list $slice $chain [dict get $slice_lengths $chain] scan_out\[$index\]]
}
# The flops behind each clock gate stay together, which costs scan wire but leaves few links between
# gated branches, each of which needs hold buffers. The slice keeps the plain serpentine, because there
# the extra scan wire crowds the global route.
set definitions [stitch_scan_chains $chains 1]
write_scan_chains $results/scan_chains.txt $definitions $segments
lassign [buffer_scan_enable 24 12] loads leaves trunks
global_connect
puts "scan_en drives $loads pins through $leaves leaf and $trunks trunk buffers"

# spare groups
place_spare_groups 48 clk
global_connect

# checks
check_timing_setup
check_scan_chains $definitions 0.02 $segments
check_macros $allowed_orients
check_supplies $supply_nets -floorplanning

save_stage
