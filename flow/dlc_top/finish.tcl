# dlc_top fill, final database and parasitics

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl

set views $::env(PNR_SLICE_VIEWS)
load_scenes 7_route 1 [list SS $views/dlc_slice_SS.lib FF $views/dlc_slice_FF.lib]
check_plain_channels dlc_slice

# Fill
set fill {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_*
}
filler_placement $fill
global_connect
check_placement -verbose
check_supplies $supply_nets
check_macros $allowed_orients
detailed_route -check_only -output_drc $results/final_drc.rpt
set markers [count_markers $results/final_drc.rpt]

# Final database and parasitics
# The route leaves spacing faults and a few shorts at the pins of the two
# inner fill staging memories, so the extraction keeps its result despite
# them; the faults stay in the router's report.
save_stage
file mkdir $::env(PNR_FINAL)
write_db $::env(PNR_FINAL)/final.odb
write_def $::env(PNR_FINAL)/final.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/$design.spef
read_spef $results/$design.spef
report_scene_timing
set file [open $results/summary.rpt a]
puts $file [format "%-18s %s" router_markers $markers]
close $file
