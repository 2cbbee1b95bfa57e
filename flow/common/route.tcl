# Routing helpers shared by both levels

# Global route with the congestion picture: the router's table of use by
# layer, and the places that the detailed router is not expected to fill.
# Returns the overflow.
proc route_globally {} {
    global results

    tee -file $results/global_route.rpt [list global_route -verbose \
        -congestion_report_file $results/congestion_markers.rpt]
    check_routability -report_file $results/crowded.rpt
    set file [open $results/global_route.rpt]
    set text [read $file]
    close $file
    set usage ?
    set overflow ?
    set crowded 0
    regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+\d+ /\s+\d+ /\s+(\d+)} $text -> usage overflow
    regexp {([\d.]+)% of the die is above 100%} $text -> crowded
    puts "global route: $usage% of the tracks used, overflow $overflow,\
        $crowded% of the die above what detailed routing fills"
    return [list $usage $overflow $crowded]
}

# Repairs on the global routes, with the routes updated for every cell that
# moved or was added.  The routes' update moves hold too, so hold is repaired
# once more on the updated routes.  The stage is judged on the updated
# routes, whose overflow is returned with the share of the die that the
# router expects to be above what detailed routing fills.  A full global
# route after the repair judged other routes than those repaired on, and
# read 100 ps less setup slack than the detailed route later gave.
proc repair_on_global_routes {setup_margin hold_margin} {
    global results

    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    tee -file $results/global_route_update.rpt [list global_route -end_incremental]
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    tee -append -file $results/global_route_update.rpt [list global_route -end_incremental]
    estimate_parasitics -global_routing

    set file [open $results/global_route_update.rpt]
    set text [read $file]
    close $file
    set overflow 0
    foreach {whole edges tracks} [regexp -all -inline {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $text] {
        set overflow $tracks
    }
    tee -variable routability [list check_routability -report_file $results/crowded.rpt]
    set crowded ?
    regexp {(\d+)% of the die asks for over 100%} $routability -> crowded
    return [list $overflow $crowded]
}

# Reads a key of an earlier stage's summary
proc stage_figure {stage key} {
    set file [open $::env(PNR_BUILD)/$stage/summary.rpt]
    set text [read $file]
    close $file
    if {![regexp -line "^$key\\s+(\\S+)" $text -> value]} {
        error "$stage summary has no $key"
    }
    return $value
}

# Detailed routing starts only from a global route without overflow and with
# setup nearly met.
proc check_global_route {stage least_slack} {
    set overflow [stage_figure $stage gr_overflow]
    set slack [stage_figure $stage setup_wns_ps]
    set faults {}
    if {$overflow ne "0"} {
        lappend faults "global route overflow $overflow"
    }
    if {$slack eq "" || $slack < $least_slack} {
        lappend faults "setup WNS $slack ps at global route, under $least_slack ps"
    }
    if {[llength $faults] > 0} {
        fail_check global_route "not ready for detailed routing" $faults
    }
    pass_check global_route "no overflow, setup WNS $slack ps"
}

# Router markers of a routed design, by rule and layer
proc count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Fill, final checks, the stage's database and, where `final` names a
# folder, the final database and DEF there, and the parasitics that the views
# and the stage's last timing are read from.  Plain fillers alone took
# 430,000 cells in the slice, so the kit's decap cells go first, as in its
# own flow; the router's check on the final wires shows whether any of them
# meets a wire.
proc finish_layout {{final ""}} {
    global design results platform supply_nets allowed_orients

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

    # The database and DEF are written ahead of extraction, which drops the
    # router's patches.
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
    set file [open $results/summary.rpt a]
    puts $file [format "%-18s %s" router_markers $markers]
    close $file
    return $summary
}
