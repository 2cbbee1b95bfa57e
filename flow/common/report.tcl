# stage reports

# area and utilization summary
proc area_summary {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    set count 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [master_area $master]
        set name [$master getName]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[string match TAPCELL* $name]} {
            set taps [expr {$taps + $area}]
        } elseif {![string match FILL* $name] && ![string match DECAP* $name]} {
            set cells [expr {$cells + $area}]
            incr count
            if {[string match *_SL $name]} {
                incr slvt
            }
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [dict create \
        die_um [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
        core_um [format "%.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
        core_area_um2 [format %.1f $core_area] \
        cells $count \
        cell_area_um2 [format %.1f $cells] \
        tap_area_um2 [format %.1f $taps] \
        macro_area_um2 [format %.1f $macros] \
        slvt_pct [format %.1f [expr {$count ? 100.0 * $slvt / $count : 0}]] \
        utilization_pct [format %.2f [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]]
}

proc write_summary {path summary {access w}} {
    set file [open $path $access]
    dict for {key value} $summary {
        puts $file [format "%-18s %s" $key $value]
    }
    close $file
}

proc append_summary {path summary} {
    write_summary $path $summary a
}

# one figure of a report
proc report_figure {path key} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line "^$key\\s+(\\S+)" $text -> value]} {
        error "$path states no $key"
    }
    return $value
}

proc macro_table {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend lines [format "%-40s %-20s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
                [[$inst getMaster] getName] [$inst getOrient] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    return [lsort $lines]
}

# floorplan report with scan flops
proc report_floorplan {target} {
    global results

    set summary [area_summary]
    set scan_area [scan_ready_cell_area]
    set core_area [dict get $summary core_area_um2]
    set full [expr {[dict get $summary tap_area_um2] + [dict get $summary macro_area_um2] + $scan_area}]
    dict set summary scan_cell_area_um2 [format %.1f $scan_area]
    dict set summary scan_utilization_pct [format %.2f [expr {100.0 * $full / $core_area}]]
    if {$target > 0} {
        dict set summary target_pct [format %.1f [expr {100.0 * $target}]]
    }
    write_summary $results/floorplan.rpt $summary

    set file [open $results/floorplan.rpt a]
    puts $file "\nmacros (instance, cell, orientation, box in um)"
    foreach line [macro_table] {
        puts $file $line
    }
    close $file
    puts "floorplan [dict get $summary die_um] um, [dict get $summary scan_utilization_pct]% with scan flops"
}

# placed timing at SS
proc report_placed_timing {} {
    global results

    estimate_parasitics -placement
    set summary [area_summary]
    dict set summary setup_wns_ps [format %.1f [sta::worst_slack -max]]
    dict set summary setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
    dict set summary hold_wns_ps [format %.1f [sta::worst_slack -min]]
    write_summary $results/summary.rpt $summary

    report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $results/setup_paths.rpt
    report_checks -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
        -format end -digits 1 > $results/setup_endpoints.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1 > $results/hold_paths.rpt
    report_cell_usage -verbose > $results/cell_usage.rpt
    puts "placed: setup WNS [dict get $summary setup_wns_ps] ps, TNS [dict get $summary setup_tns_ps] ps,\
        utilization [dict get $summary utilization_pct]%"
    return $summary
}

# Trial global route for the congestion figures. Its routes are not kept, since the stage's database is
# written before it runs.
proc report_congestion {} {
    global results

    tee -file $results/congestion.rpt [list global_route -allow_congestion -verbose \
        -congestion_report_file $results/congestion_markers.rpt]
    set file [open $results/congestion.rpt]
    set text [read $file]
    close $file
    set usage ?
    set overflow ?
    regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+\d+ /\s+\d+ /\s+(\d+)} $text -> usage overflow
    set crowded [global_route_crowding $text]
    append_summary $results/summary.rpt [dict create gr_usage_pct $usage gr_overflow $overflow gr_crowded_pct $crowded]
    puts "global route: $usage% of the tracks used, overflow $overflow,\
        $crowded% of the die above what detailed routing fills"
}
