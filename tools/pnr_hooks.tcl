# laypnr's own commands, options and messages, under the plain names that the scripts in flow/ call

# repair settings
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

proc limit_repair_area {area_per_period} {
    set_opt_config -area_per_period $area_per_period
}

# clock tree
# Buffers only, with the skew and slew bounds given.
proc build_clock_tree {root_buffer buffers max_skew max_slew cluster_diameter} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -no_inverters \
        -max_skew $max_skew -max_slew $max_slew -sink_clustering_max_diameter $cluster_diameter
}

# routed repair
# Rounds of repair on extracted wires, each routed again, after which the design is timed on a fresh
# extraction with the same rules.
proc repair_routed_layout {rules rounds setup_margin hold_margin route_args} {
    set_extraction_rules_file $rules
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args $route_args
    extract_parasitics -for_timing -ext_model_file $rules
}

# The router's check of the wires as they stand, written as a DRC report
proc check_routed_drc {report} {
    detailed_route -check_only -output_drc $report
}

# congestion
# A trial route of a copy that writes the crowded places to a report. Returns the share of the die, in
# percent, that asks for over 100% of what detailed routing fills, or ? where the router states none.
proc report_crowding {report} {
    tee -variable text [list check_routability -report_file $report]
    if {[regexp {(\d+)% of the die asks for over 100%} $text -> crowded]} {
        return $crowded
    }
    return ?
}

# Share of the die above 100% in the log of a whole global route; 0 where the log states none
proc global_route_crowding {log} {
    set crowded 0
    regexp {([\d.]+)% of the die is above 100%} $log -> crowded
    return $crowded
}

# Overflow left by an incremental global route, read from its log: the gcell edges that it says are over
# capacity, 0 for a log without a line (the router says nothing when the routes fit), and ? for a log with a
# line of any other kind.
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

# constraints
# Lines of read_sdc's messages that tell of a name that matched nothing or a command that had no effect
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
# Runs check_setup on every kind of gap and returns its findings as {kind count items}, one for each heading
# that it prints, with the names listed under it. A line that is neither a heading, a name under one, nor the
# tool's run time gives a finding of kind unread.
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
