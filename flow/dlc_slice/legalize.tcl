# dlc_slice legalization and placed timing

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_global

# repair
estimate_parasitics -placement
repair_design
detailed_placement

# Cell moves in the repair and the annealing would draw the port registers back against the band's inner edge.
set band [[ord::get_db_block] findGroup port_registers]
set registers {}
foreach inst [$band getInsts] {
    if {[is_register_master [$inst getMaster]]} {
        $inst setPlacementStatus LOCKED
        lappend registers $inst
    }
}

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
foreach inst $registers {
    $inst setPlacementStatus PLACED
}

# The legalizer keeps every cell outside a group out of its region, so the band goes once the registers are
# placed, and port and repair buffers can then stand beside them.
set region [$band getRegion]
odb::dbGroup_destroy $band
odb::dbRegion_destroy $region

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
