# routing helpers

# global route with congestion reports
proc route_globally {} {
    global results

    tee -file $results/global_route.rpt [list global_route -verbose \
        -congestion_report_file $results/congestion_markers.rpt]
    report_crowding $results/crowded.rpt
    set file [open $results/global_route.rpt]
    set text [read $file]
    close $file
    set usage ?
    set overflow ?
    regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+\d+ /\s+\d+ /\s+(\d+)} $text -> usage overflow
    set crowded [global_route_crowding $text]
    puts "global route: $usage% of the tracks used, overflow $overflow,\
        $crowded% of the die above what detailed routing fills"
    return [list $usage $overflow $crowded]
}

# repairs on the global routes
proc repair_on_global_routes {setup_margin hold_margin} {
    global results

    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_hold $hold_margin
    detailed_placement
    tee -file $results/global_route_update.rpt [list global_route -end_incremental]
    # The route update moves hold too, so hold is repaired once more. The stage is then judged on the
    # updated routes, since a new global route would differ from the routes that the repairs saw.
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_hold $hold_margin
    detailed_placement
    tee -append -file $results/global_route_update.rpt [list global_route -end_incremental]
    estimate_parasitics -global_routing

    set file [open $results/global_route_update.rpt]
    set text [read $file]
    close $file
    set overflow [updated_route_overflow $text]
    set crowded [report_crowding $results/crowded.rpt]
    return [list $overflow $crowded]
}

# ready for detailed routing
proc check_global_route {stage least_slack {most_overflow 0}} {
    set overflow [report_figure $::env(PNR_BUILD)/$stage/summary.rpt gr_overflow]
    set slack [report_figure $::env(PNR_BUILD)/$stage/summary.rpt setup_wns_ps]
    set faults {}
    if {![string is integer -strict $overflow] || $overflow > $most_overflow} {
        lappend faults "global route overflow $overflow, over $most_overflow"
    }
    if {$slack eq "" || $slack < $least_slack} {
        lappend faults "setup WNS $slack ps at global route, under $least_slack ps"
    }
    if {[llength $faults] > 0} {
        fail_check global_route "not ready for detailed routing" $faults
    }
    pass_check global_route "overflow $overflow, setup WNS $slack ps"
}

# router markers in a DRC report
proc count_markers {report} {
    if {![file exists $report]} {
        fail_check drc "the router left no DRC report at $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        fail_check drc "no marker read from a DRC report that is not empty ($report)"
    }
    return $count
}

# fill, checks, database and parasitics
proc finish_layout {{final ""}} {
    global design results platform supply_nets allowed_orients

    # The kit's decaps go in ahead of the plain fillers, as in the kit's own flow, because fillers alone
    # would add many times more cells.
    set fill {}
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_*
    }
    filler_placement $fill
    global_connect
    check_placement -verbose
    check_supplies $supply_nets
    check_macros $allowed_orients
    check_routed_drc $results/final_drc.rpt
    set markers [count_markers $results/final_drc.rpt]

    # Save ahead of extraction, which drops the router's patches.
    save_stage
    if {$final ne ""} {
        file mkdir $final
        write_db $final/final.odb
        write_def $final/final.def
    }

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/$design.spef
    read_spef $results/$design.spef
    set summary [report_scene_timing]
    append_summary $results/summary.rpt [dict create router_markers $markers]
    return $summary
}
