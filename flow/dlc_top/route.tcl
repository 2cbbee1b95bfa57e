# dlc_top global and detailed routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl

set step $::env(PNR_ROUTE_STEP)
set views $::env(PNR_SLICE_VIEWS)
set slice_libs [list SS $views/dlc_slice_SS.lib FF $views/dlc_slice_FF.lib]

# Layers
# Signals on M2 to M7 and the trees on M4 to M7, under the M8 and M9 mesh.
# The slices block M1 to M7, so every net runs in the spine and the channels.

if {$step eq "global"} {
    load_scenes 5_clock 1 $slice_libs
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # Global route and repair on its wires
    # Hold is repaired without padding here and gets its margin on the
    # extracted wires, as in the slice.
    lassign [route_globally] usage overflow crowded
    set_opt_config -area_per_period 10
    lassign [repair_on_global_routes 10 -0.5] overflow crowded
    puts "moved [clear_channels dlc_slice] cells out of the channels"
    check_plain_channels dlc_slice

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
# As in the slice, a miss of up to 40 ps at global route is taken as nearly
# met, since repair on the extracted wires gains that much.
load_scenes 6_global_route 1 $slice_libs
check_global_route 6_global_route -40
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
# M1 stays inside the cells: a router wire on it widened M1 around a cell's V0,
# which the kit's deck marks (V0.M1.AUX.3).
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Repair on extracted wires
# Hold keeps 3 ps in hand, where the slice keeps 8.  The slice's margin is
# for flat timing, which reads hold inside a block a few picoseconds worse
# than the block alone; the top's own paths read the same either way.  With
# 8 ps here, 4,952 hold buffers went in where 145 endpoints missed.
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 3 \
    -route_args [list -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

global_connect
check_supplies $supply_nets
check_plain_channels dlc_slice
save_stage
set summary [report_scene_timing]
set file [open $results/summary.rpt a]
puts $file [format "%-18s %s" router_markers [count_markers $results/route_drc.rpt]]
close $file
