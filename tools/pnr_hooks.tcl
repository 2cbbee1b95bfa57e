# laypnr hooks for the flow scripts

# repair settings
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

proc limit_repair_area {area_per_period} {
    set_opt_config -area_per_period $area_per_period
}

# clock tree
proc build_clock_tree {root_buffer buffers max_skew max_slew cluster_diameter} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -no_inverters \
        -max_skew $max_skew -max_slew $max_slew -sink_clustering_max_diameter $cluster_diameter
}

# routed repair
proc repair_routed_layout {rules rounds setup_margin hold_margin route_args {hold_args {}}} {
    set_extraction_rules_file $rules
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args $route_args -hold_args $hold_args
    extract_parasitics -for_timing -ext_model_file $rules
}

# routed DRC check
proc check_routed_drc {report} {
    detailed_route -check_only -output_drc $report
}

# congestion from a trial route
proc report_crowding {report} {
    tee -variable text [list check_routability -report_file $report]
    if {[regexp {(\d+)% of the die asks for over 100%} $text -> crowded]} {
        return $crowded
    }
    return ?
}

# crowding after a global route
proc global_route_crowding {log} {
    set crowded ?
    regexp {([\d.]+)% of the die is above 100%} $log -> crowded
    return $crowded
}

# The router prints nothing after an incremental global route when the routes fit, so an empty log reads as
# 0 overflow. A line of any other kind gives ? rather than a figure.
proc updated_route_overflow {log} {
    set overflow 0
    foreach line [split $log \n] {
        if {[string trim $line] eq ""
            || [regexp {^\[INFO LPN-0001\] global_route: } $line]
            || [regexp {^\[INFO GRT-0752\] Incremental routing of \d+ nets left an overflow of \d+\.} $line]} {
            continue
        }
        if {[regexp {(\d+) gcell edges have more wires than free tracks} $line -> edges]
            || [regexp {(\d+) gcell edges short of free tracks} $line -> edges]
            || [regexp {(\d+) gcell edges exceed the adjusted capacity by \d+ tracks} $line -> edges]} {
            set overflow [expr {max($overflow, $edges)}]
            continue
        }
        return ?
    }
    return $overflow
}

# constraints that match or do nothing
proc constraint_misses {messages} {
    set misses {}
    foreach line [split $messages \n] {
        if {[regexp {not found|does nothing} $line]} {
            lappend misses $line
        }
    }
    return $misses
}

# timing checks
# Findings come back as {kind count items}, one for each check_setup heading. A line that is neither a heading,
# a name under one, nor the run time gives kind unread.
proc timing_setup_findings {} {
    tee -variable text [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks -clock_gating]
    set kinds {
        {unconstrained endpoint} unconstrained
        {unclocked register/latch pin} unclocked
        {with multiple clocks} multiple_clock
        {combinational loop} loop
        {generated clock} generated_clock
        {clock gating check} clock_gating
        {missing set_input_delay} no_input_delay
        {missing set_output_delay} no_output_delay
    }
    set findings {}
    set current ""
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^\[INFO LPN-0001\] check_setup: } $line]} {
            continue
        }
        if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count heading]} {
            if {$current ne ""} {
                lappend findings $current
            }
            set kind unread
            foreach {phrase name} $kinds {
                if {[string first $phrase $heading] >= 0} {
                    set kind $name
                    break
                }
            }
            set current [list $kind $count [expr {$kind eq "unread" ? [list $line] : {}}]]
            continue
        }
        if {$current ne "" && [regexp {^  (\S.*)$} $line -> item]} {
            lset current 2 [concat [lindex $current 2] [list $item]]
            continue
        }
        if {$current ne ""} {
            lappend findings $current
            set current ""
        }
        lappend findings [list unread 1 [list $line]]
    }
    if {$current ne ""} {
        lappend findings $current
    }
    return $findings
}
