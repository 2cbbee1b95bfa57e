# dlc_slice legalization and placed timing

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_global

# repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# checks
check_placement -verbose
global_connect
check_supplies $supply_nets
check_macros $allowed_orients

# reports
report_placed_timing

# early timing view for the top
write_timing_model $results/$design.lib

save_stage
report_congestion
