# timing scenes for the late stages

# Capture and BIST are timed in the functional mode, because test_mode has no function and BIST runs on
# the functional clock. Shift leaves scan_en free, so its scenes time the chains' hold.
set scene_modes {func shift}
set scene_corners {ss SS ff FF}

# libraries of every corner
proc read_scene_libraries {block_libs} {
    global scene_corners

    read_platform_lefs

    set libraries {}
    foreach {name corner} $scene_corners {
        # The macros have a typical view only, so both corners read it and the constraints derate it.
        set files [corner_liberty $corner]
        if {[dict exists $block_libs $corner]} {
            lappend files {*}[dict get $block_libs $corner]
        }
        foreach file $files {
            if {![info exists ::read_liberty_files($file)]} {
                read_liberty $file
                set ::read_liberty_files($file) 1
            }
        }
        dict set libraries $name $files
    }
    return $libraries
}

# Set ::clock_tree_built before reading a mode's constraints, because once the tree stands the budgets
# count from the mean clock arrival.
proc read_mode_constraints {mode sdc} {
    tee -variable sdc_messages [list read_sdc -mode $mode $sdc]
    set misses [constraint_misses $sdc_messages]
    if {[llength $misses] > 0} {
        fail_check constraints "$mode constraints match nothing" $misses
    }
}

proc define_timing_scenes {libraries} {
    global scene_modes scene_corners

    foreach mode $scene_modes {
        foreach {name corner} $scene_corners {
            define_scene ${mode}_$name -mode $mode -liberty [dict get $libraries $name]
        }
    }
    set_mode func
}

proc propagate_clocks {} {
    global scene_modes

    foreach mode $scene_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# stage database with every scene
proc load_scenes {stage tree_built {block_libs {}}} {
    global design

    set libraries [read_scene_libraries $block_libs]
    read_db $::env(PNR_BUILD)/$stage/$design.odb
    set ::clock_tree_built $tree_built
    read_mode_constraints func $::env(PNR_SDC)
    read_mode_constraints shift $::env(PNR_SHIFT_SDC)
    define_timing_scenes $libraries
    if {$tree_built} {
        propagate_clocks
    }

    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use_cells
}

# worst slacks per scene
proc scene_slacks {} {
    global scene_modes scene_corners

    set slacks {}
    foreach mode $scene_modes {
        foreach {name corner} $scene_corners {
            set scene ${mode}_$name
            foreach {side key} {max setup min hold} {
                set text ""
                tee -quiet -variable text [list report_checks -scenes $scene -path_delay $side \
                    -format slack_only -digits 1]
                set slack ""
                foreach line [split $text \n] {
                    if {[regexp {^\S+\s+(-?[\d.]+)\s*$} $line -> value]
                        && ($slack eq "" || $value < $slack)} {
                        set slack $value
                    }
                }
                dict set slacks $scene $key $slack
            }
        }
    }
    return $slacks
}

# stage timing summary and paths
proc report_scene_timing {} {
    global results

    set summary [area_summary]
    set worst_setup ""
    set worst_hold ""
    dict for {scene slacks} [scene_slacks] {
        dict set summary ${scene}_setup_ps [dict get $slacks setup]
        dict set summary ${scene}_hold_ps [dict get $slacks hold]
        foreach {key name} {setup worst_setup hold worst_hold} {
            set value [dict get $slacks $key]
            if {$value ne "" && ([set $name] eq "" || $value < [set $name])} {
                set $name $value
            }
        }
    }
    set_mode func
    dict set summary setup_wns_ps $worst_setup
    dict set summary hold_wns_ps $worst_hold
    set tns ""
    catch {set tns [format %.1f [sta::total_negative_slack -max]]}
    dict set summary setup_tns_ps $tns
    set latency [clock_pin_latency clk func_ss]
    if {[llength $latency] > 0} {
        lassign $latency low mean high count
        dict set summary clk_latency_ss_ps [format "%.1f to %.1f, mean %.1f at %d registers" $low $high $mean $count]
    }
    write_summary $results/summary.rpt $summary

    report_checks -scenes func_ss -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $results/setup_paths.rpt
    report_checks -scenes func_ss -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
        -format end -digits 1 > $results/setup_endpoints.rpt
    report_checks -scenes func_ff -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1 > $results/hold_paths.rpt
    report_checks -scenes shift_ff -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1 > $results/shift_hold_paths.rpt
    report_clock_skew -scenes func_ss -digits 1 > $results/clock_skew.rpt
    report_clock_skew -hold -scenes func_ff -digits 1 >> $results/clock_skew.rpt
    report_clock_latency -scenes func_ss -digits 1 >> $results/clock_skew.rpt
    report_cell_usage -verbose > $results/cell_usage.rpt
    puts "timing: setup WNS $worst_setup ps, TNS $tns ps, hold WNS $worst_hold ps,\
        [dict get $summary cells] cells, SLVT [dict get $summary slvt_pct]%"
    return $summary
}
