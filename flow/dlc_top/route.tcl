# dlc_top global and detailed routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl

set step $::env(PNR_ROUTE_STEP)
set views $::env(PNR_SLICE_VIEWS)
set slice_libs [list SS $views/dlc_slice_SS.lib FF $views/dlc_slice_FF.lib]

# The slices block M1 to M7, so every net runs in the spine and the channels.

if {$step eq "global"} {
    load_scenes 5_clock 1 $slice_libs
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # global route and repair
    lassign [route_globally] usage overflow crowded
    limit_repair_area 10
    # Hold is repaired without padding here and gets its margin on the extracted wires, as in the slice.
    lassign [repair_on_global_routes 10 -0.5] overflow crowded
    puts "moved [clear_channels dlc_slice] cells out of the channels"
    check_plain_channels dlc_slice

    check_placement -verbose
    global_connect
    save_stage
    report_scene_timing
    append_summary $results/summary.rpt [dict create gr_usage_pct $usage gr_overflow $overflow gr_crowded_pct $crowded]
    exit 0
}

# detailed route
load_scenes 6_global_route 1 $slice_libs
# As in the slice, a miss of up to 40 ps at global route is taken as nearly met. The updated routes keep
# one gcell edge short of a track, which the detailed route clears, so one such edge is let through.
check_global_route 6_global_route -40 1
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
# Routing starts at M2, because a router wire on M1 widened M1 around a cell's V0, which the kit's deck
# marks (V0.M1.AUX.3).
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Hold keeps 3 ps in hand where the slice keeps 8. The slice's margin is for flat timing, which reads hold
# inside a block a little worse, while the top's own paths read the same either way, and each picosecond
# more would pad many endpoints that already meet hold.
repair_routed_layout $platform/rcx_patterns.rules 3 5 3 \
    [list -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]

global_connect
check_supplies $supply_nets
check_plain_channels dlc_slice
save_stage
report_scene_timing
append_summary $results/summary.rpt [dict create router_markers [count_markers $results/route_drc.rpt]]
