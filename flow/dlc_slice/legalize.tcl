# dlc_slice repair, detailed placement and placed timing

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_global

# Repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# Checks
check_placement -verbose
global_connect
check_supplies $supply_nets
check_macros $allowed_orients

# Reports
report_placed_timing

# Timing view for the top's placement, from ideal clocks and estimated wires
write_timing_model $results/$design.lib

save_stage
report_congestion
