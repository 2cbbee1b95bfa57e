# dlc_slice global and detailed routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl

set step $::env(PNR_ROUTE_STEP)

# The global router keeps no reserve on the layers, and its own estimate of what detailed routing fills is
# read instead.

if {$step eq "global"} {
    load_scenes 5_clock 1
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # global route and repair
    lassign [route_globally] usage overflow crowded
    # Setup misses here lie on long nets between the port edge and the memory channels, which buffering
    # mends at little area. Hold is repaired without padding here, because padding narrow ends costs
    # setup, and gets its margin on the extracted wires.
    limit_repair_area 10
    lassign [repair_on_global_routes 10 -0.5] overflow crowded

    check_placement -verbose
    global_connect
    save_stage
    report_scene_timing
    append_summary $results/summary.rpt [dict create gr_usage_pct $usage gr_overflow $overflow gr_crowded_pct $crowded]
    exit 0
}

# detailed route
load_scenes 6_global_route 1
# Repair on the extracted wires of the first detailed route has gained 20 to 30 ps over the global
# route's estimate, so a miss of up to 40 ps there is taken as nearly met.
check_global_route 6_global_route -40
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
# Routing starts at M2, because a router wire on M1 widened M1 around a cell's V0, which the kit's deck
# marks (V0.M1.AUX.3).
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# repair on extracted wires
# Hold is mended only at the ends that miss its margin: padding every end that met it narrowly took
# 1,423 buffers for 68 ends short of 8 ps.
repair_routed_layout $platform/rcx_patterns.rules 3 5 8 \
    [list -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6] \
    [list -hold_missed_only]

global_connect
check_supplies $supply_nets
save_stage
report_scene_timing
append_summary $results/summary.rpt [dict create router_markers [count_markers $results/route_drc.rpt]]
