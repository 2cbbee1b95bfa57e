# dlc_top ECO and final database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/eco.tcl

set views $::env(PNR_SLICE_VIEWS)
load_scenes 8_finish 1 [list SS $views/dlc_slice_SS.lib FF $views/dlc_slice_FF.lib]
read_spef $::env(PNR_BUILD)/8_finish/$design.spef
set before [report_scene_timing]
start_eco

# far clock sinks
set clock_buffers [buffer_far_clock_sinks 40 BUFx6f_ASAP7_75t_L]

# repair as in the slice
repair_design
repair_timing -setup -setup_margin 15 -sequence size,vt_swap
# Hold at FF stays above release 1.0's +5.6 ps: the ECO mends the ends under 6.5 ps, the flow having read
# the top's hold within 0.3 ps of sign-off, and only those ends, so that no end that meets it is padded.
if {[worst_hold_ps] < 6.5} {
    repair_hold 6.5 -hold_missed_only
}
set changes [finish_eco [list -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]]
check_plain_channels dlc_slice

set after [finish_layout $::env(PNR_FINAL)]
write_eco_report $results/eco.rpt $changes $clock_buffers $before $after
