# hand-off read-back at one corner

source [file join [file dirname [info script]] handoff_libraries.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set level_dir $::env(HANDOFF_DIR)/$level
set modes {func bist shift capture}

# view verdicts
set failed_views 0
proc verdict {view passed text} {
    if {!$passed} {
        incr ::failed_views
    }
    puts "view $view $::corner [expr {$passed ? "PASS" : "FAIL"}]: $text"
}

# captured output
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text "\nError: $result"
    }
    return $text
}

proc faults {text} {
    set found {}
    foreach line [split $text \n] {
        if {[regexp {Warning|Error|not found} $line]} {
            lappend found [string trim $line]
        }
    }
    return $found
}

# libraries
set libraries [level_libraries $level $corner $::env(HANDOFF_DIR)]
set messages [capture {
    foreach file $libraries {
        read_liberty $file
    }
}]
if {[regexp -line {^Error.*$} $messages line]} {
    verdict libraries 0 $line
    exit 1
}
set lib_file $level_dir/${level}_$corner.lib
set lib_faults [faults [capture {read_liberty $lib_file}]]
set model [get_lib_cells -quiet ${level}_$corner/$level]

# netlist
set messages [capture {
    read_verilog $level_dir/$level.v
    link_design $level
}]
set netlist_faults [faults $messages]
set instances [llength [get_cells -quiet *]]
set note "$instances instances"
if {$level eq "dlc_top"} {
    set slices [get_cells -quiet -filter "ref_name == dlc_slice" *]
    set from_liberty 0
    foreach slice $slices {
        if {![get_property $slice is_hierarchical]} {
            incr from_liberty
        }
    }
    if {$from_liberty != 4} {
        lappend netlist_faults "$from_liberty of 4 slices linked to the slice's Liberty"
    }
    append note ", 4 dlc_slice linked to dlc_slice_$corner.lib"
}
if {$instances == 0} {
    lappend netlist_faults "no instance linked"
}
verdict $level.v [expr {[llength $netlist_faults] == 0}] \
    [expr {[llength $netlist_faults] ? [lindex $netlist_faults 0] : $note}]
if {[llength $netlist_faults]} {
    exit 1
}

# level's Liberty
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
set pins {}
if {$model ne ""} {
    foreach pin [get_lib_pins -of_objects $model] {
        set name [get_name $pin]
        if {![$pin is_bus] && [get_property $pin direction] ni {ground power}} {
            dict set pins $name [get_property $pin direction]
        }
    }
    set arcs [llength [$model timing_arc_sets]]
}
if {$model eq ""} {
    lappend lib_faults "no cell $level in library ${level}_$corner"
} else {
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            lappend lib_faults "port $name has no pin"
        } elseif {[dict get $pins $name] ne $direction} {
            lappend lib_faults "pin $name is [dict get $pins $name], the port $direction"
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $ports $name]} {
            lappend lib_faults "pin $name is no port"
        }
    }
    if {$arcs == 0} {
        lappend lib_faults "no timing arcs"
    }
}
set lib_passed [expr {[llength $lib_faults] == 0}]
verdict [file tail $lib_file] $lib_passed [expr {$lib_passed ? "cell $level, area [format %.1f [get_property $model area]] um2,\
    [dict size $pins] pins as the netlist's ports, $arcs arcs" : "[llength $lib_faults] faults: [join [lrange $lib_faults 0 4] {; }]"}]

# A driver without a load has no wire and needs no parasitics: an unused input or a pin left open. Any other
# driver that lacks all or part of its parasitics fails the SPEF.
set spef_file $level_dir/${level}_$corner.spef
set spef_faults [faults [capture {read_spef $spef_file}]]
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set section ""
set counted {}
set unloaded {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section "no parasitics"
        dict set counted $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section "part of their parasitics"
        dict set counted $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        set loads 0
        if {[llength $driver] == 1} {
            foreach edge [get_timing_edges -from $driver] {
                if {[string match "* wire" [get_full_name $edge]]} {
                    incr loads
                }
            }
        } else {
            incr loads
        }
        if {$loads > 0} {
            lappend spef_faults "$name has a load and $section"
        } else {
            lappend unloaded $name
        }
    }
}
if {[dict size $counted] != 2} {
    lappend spef_faults "the annotation report was not read"
}
set spef_passed [expr {[llength $spef_faults] == 0}]
puts "drivers without a load: [join $unloaded { }]"
verdict [file tail $spef_file] $spef_passed [expr {$spef_passed ? "every loaded net annotated,\
    [llength $unloaded] drivers without a load" : "[llength $spef_faults] faults: [join [lrange $spef_faults 0 4] {; }]"}]

# Every mode's file is read before the first scene is defined, which the timer needs.
set sdc_faults {}
foreach mode $modes {
    dict set sdc_faults $mode [faults [capture {read_sdc -mode $mode $level_dir/${level}_$mode.sdc}]]
}
foreach mode $modes {
    if {[llength [dict get $sdc_faults $mode]] == 0} {
        dict set sdc_faults $mode [faults [capture {define_scene $mode -mode $mode -liberty $libraries}]]
    }
}

set report [open $::env(REPORT) w]
foreach mode $modes {
    set view ${level}_$mode.sdc
    set mode_faults [dict get $sdc_faults $mode]
    set slack {}
    if {[llength $mode_faults] == 0} {
        foreach side {max min} name {setup hold} {
            set value [worst_slack -scene $mode -$side]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                lappend mode_faults "no $name path"
            }
            lappend slack $value
        }
    }
    if {[llength $mode_faults] == 0} {
        verdict $view 1 [format "setup %.1f ps, hold %.1f ps" {*}$slack]
        puts $report [capture {report_checks -scenes $mode -path_delay max -format full_clock_expanded -digits 1}]
        puts $report [capture {report_checks -scenes $mode -path_delay min -format full_clock_expanded -digits 1}]
    } else {
        verdict $view 0 "[llength $mode_faults] faults: [join [lrange $mode_faults 0 4] {; }]"
    }
}
close $report
exit [expr {$failed_views > 0}]
