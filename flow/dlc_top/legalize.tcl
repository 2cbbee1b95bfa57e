# dlc_top legalization and placed timing

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_global

# repair
estimate_parasitics -placement
repair_design
detailed_placement
clear_channels dlc_slice
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
puts "moved [clear_channels dlc_slice] cells out of the channels"

# checks
check_placement -verbose
global_connect
check_supplies $supply_nets
check_macros $allowed_orients
check_plain_channels dlc_slice

# reports
report_placed_timing

save_stage
report_congestion
