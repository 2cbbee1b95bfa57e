# dlc_slice ECO and final database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/eco.tcl

load_scenes 8_finish 1
read_spef $::env(PNR_BUILD)/8_finish/$design.spef
set before [report_scene_timing]
start_eco

# sinks beyond the 40 um clusters
set clock_buffers [buffer_far_clock_sinks 40 BUFx6f_ASAP7_75t_L]

# repair
repair_design
# Setup by sizes and thresholds only, which keeps the wires of every other net. Hold is repaired only
# below the margin that flat timing of the top needs, and only at the ends that miss it: without
# -hold_missed_only one end 0.4 ps short padded 1,162 others. It is judged after the far-sink buffers,
# which clock their registers later.
repair_timing -setup -setup_margin 15 -sequence size,vt_swap
if {[worst_hold_ps] < 8} {
    repair_hold 8 -hold_missed_only
}
set changes [finish_eco [list -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6]]

set after [finish_layout $::env(PNR_FINAL)]
write_eco_report $results/eco.rpt $changes $clock_buffers $before $after
