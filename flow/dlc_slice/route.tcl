# dlc_slice global and detailed routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl

set step $::env(PNR_ROUTE_STEP)

# Layers
# Signals on M2 to M6 and the tree on M4 to M6.  The crowded places are the
# mouths of the memory channels and the 4 um gap between the two memory rows.
# A reserve of 5 to 35% on the layers left 4 to 3,000 tracks of overflow
# there, all within the free tracks, so the global router keeps no reserve
# and the router's own estimate of what detailed routing fills is read
# instead.
set global_adjustments {}

if {$step eq "global"} {
    load_scenes 5_clock 1
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer share} $global_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }

    # Global route and repair on its wires
    lassign [route_globally] usage overflow crowded
    # Setup misses here lie on long nets between the port edge and the memory
    # channels, which buffering mends at little area.  Hold is repaired
    # without padding here, because padding narrow ends cost 40 ps of setup,
    # and gets its margin on the extracted wires.
    set_opt_config -area_per_period 10
    lassign [repair_on_global_routes 10 -0.5] overflow crowded

    check_placement -verbose
    global_connect
    save_stage
    set summary [report_scene_timing]
    set file [open $results/summary.rpt a]
    puts $file [format "%-18s %s" gr_usage_pct $usage]
    puts $file [format "%-18s %s" gr_overflow $overflow]
    puts $file [format "%-18s %s" gr_crowded_pct $crowded]
    close $file
    exit 0
}

# Detailed route
# Repair on the extracted wires of the first detailed route has gained 20 to
# 30 ps over the global route's estimate, so a miss of up to 40 ps there is
# taken as nearly met.
load_scenes 6_global_route 1
check_global_route 6_global_route -40
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $global_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route
# M1 stays inside the cells: a router wire on it widened M1 around a cell's V0,
# which the kit's deck marks (V0.M1.AUX.3).
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# Repair on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 8 \
    -route_args [list -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

global_connect
check_supplies $supply_nets
save_stage
set summary [report_scene_timing]
set file [open $results/summary.rpt a]
puts $file [format "%-18s %s" router_markers [count_markers $results/route_drc.rpt]]
close $file
