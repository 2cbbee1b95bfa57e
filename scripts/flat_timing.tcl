# Flat timing of dlc_top with its four slices, one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set label "flat timing $mode $corner"
set constraints [file join [file dirname [info script]] .. constraints]

source [file join [file dirname [info script]] sta_common.tcl]

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
    if {![file exists $::env($name)]} {
        give_up "no $name at $::env($name)"
    }
}

# libraries
# The macros have a typical view only, which both corners read and the derates below widen.
foreach file [kit_libraries $corner {dlc_slice dlc_top}] {
    read_liberty $file
}

# netlists, the slice's once for its four instances
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dlc_top
set slices [get_cells -filter "ref_name == dlc_slice"]
if {[llength $slices] != 4} {
    give_up "[llength $slices] slice instances in the top netlist"
}

# parasitics
# A line that the reader cannot place (such as a node of a net that shares its name with an instance) leaves
# that net's parasitics wrong, so it is counted as a fault.
set spef_messages [capture {
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
}]
set unread_lines [regexp -all -line {^(Warning|Error)} $spef_messages]
set unread_nets {}
foreach {line net} [regexp -all -line -inline {pin ([^ :]+)\S* not found} $spef_messages] {
    lappend unread_nets $net
}
set unread_nets [lsort -unique $unread_nets]

# constraints
# Budgets count from the mean clock arrival once the tree is built, so that is set before they are read.
set ::clock_tree_built $::env(TREE)
set messages [capture {read_sdc $constraints/dlc_top_$mode.sdc}]
if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    give_up "the constraints match nothing: $line"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# In the top's constraints the slice is a block, so its own macros get their typical-view derate here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# annotation
# A driver without a load has no wire, so the extractor writes no net for it: an unused input port, an output
# left open, or a net of one pin such as an unused carry. Before the tree the clock is ideal and the estimate
# leaves its nets out, which the timer would not use anyway. Those are listed, and any other driver that lacks
# all or part of its parasitics fails the run.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set listed {unannotated {} partial {}}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict lappend listed $section $name
    }
}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> \
        unannotated_count partial_count] || [llength [dict get $listed unannotated]] != $unannotated_count
        || [llength [dict get $listed partial]] != $partial_count} {
    give_up "the parasitic annotation report lists other than it counts"
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set exempt {}
set unwired {}
set partial {}
foreach section {unannotated partial} {
    foreach name [dict get $listed $section] {
        set driver [get_pins -quiet $name]
        set port [expr {$driver eq ""}]
        if {$port} {
            set driver [get_ports -quiet $name]
        }
        if {[llength $driver] != 1} {
            lappend unwired $name
            continue
        }
        set loads 0
        foreach edge [get_timing_edges -from $driver] {
            if {[string match "* wire" [get_full_name $edge]]} {
                incr loads
            }
        }
        if {$port} {
            set kind "unused input ports"
            set clocked [expr {$name in $clock_ports}]
        } else {
            # get_nets gives NULL for a pin that is left open
            set kind "nets of one pin"
            if {[get_nets -quiet -of_objects $driver] in {{} NULL}} {
                set kind "outputs left open"
            }
            set clocked [expr {[llength [get_property $driver clocks]] > 0}]
        }
        if {$loads == 0} {
            dict lappend exempt $kind $name
        } elseif {$clocked && !$::clock_tree_built} {
            dict lappend exempt "nets of the ideal clock" $name
        } elseif {$section eq "unannotated"} {
            lappend unwired $name
        } else {
            lappend partial $name
        }
    }
}
set unloaded_count 0
dict for {kind names} $exempt {
    if {$kind ne "nets of the ideal clock"} {
        incr unloaded_count [llength $names]
    }
}
set ideal_count [expr {[llength [concat {*}[dict values $exempt]]] - $unloaded_count}]

# slack
set slack {}
foreach {side name} {max setup min hold} {
    set value [worst_slack -$side]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        give_up "no $name paths"
    }
    dict set slack $name $value
}

# port registers
# A register's clock arrival is taken midway between its early and late arrival at its active edge, as for the
# budgets. The mean is over every register of the clock in the flat netlist, so the slices' count too, and
# memories are left out of both.
set memories {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} {
        lappend memories [get_name $cell]
    }
}
set edges {}
foreach line [split [capture {report_clock_properties}] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+([0-9.]+)} $line -> name rise fall]} {
        dict set edges $name [list $rise $fall]
    }
}

# A clock pin sees one transition from each clock edge. For a rising-edge register the transition from the
# active edge is the earlier of the two and for a falling-edge one the later, whatever the inversions on the
# way, as long as the rise and fall latencies differ by less than half a period.
set latency {}
set register_of {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $edges $name]} {
        give_up "no edges of clock $name"
    }
    foreach edge {rise fall} time [dict get $edges $name] order {0 1} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set pin_name [get_full_name $pin]
            if {[dict exists $latency $name $pin_name]
                    || [get_property [get_cells -of_objects $pin] ref_name] in $memories} {
                continue
            }
            set early {}
            set late {}
            foreach transition {rise fall} {
                lappend early [get_property $pin arrival_min_$transition]
                lappend late [get_property $pin arrival_max_$transition]
            }
            foreach value [concat $early $late] {
                if {![string is double -strict $value] || abs($value) > 1e6} {
                    give_up "no clock arrival at $pin_name"
                }
            }
            set index [expr {([lindex $late 0] > [lindex $late 1]) ^ $order}]
            dict set latency $name $pin_name [expr {([lindex $early $index] + [lindex $late $index]) / 2 - $time}]
            dict set register_of $name [regsub {/[^/]+$} $pin_name {}] $pin_name
        }
    }
}

# Port paths are taken from each clock's own path group, where every path starts at a clocked point, and a path
# from a port of another clock is a crossing and stays out.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
set port_table {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $latency $name]} {
        continue
    }
    set arrivals [dict values [dict get $latency $name]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Each search frees the paths of the one before, so a list is read before the next search.
    set ports {}
    foreach {side other through} [list endpoint startpoint [list -from $data_inputs] \
                                       startpoint endpoint [list -to [all_outputs]]] {
        set ends [find_timing_paths {*}$through -path_group $name -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            if {[get_name [get_property $end startpoint_clock]] ne $name} {
                continue
            }
            set instance [regsub {/[^/]+$} [get_full_name [get_property $end $side]] {}]
            if {[dict exists $register_of $name $instance]} {
                dict lappend ports [dict get $register_of $name $instance] [get_full_name [get_property $end $other]]
            }
        }
    }

    set offsets {}
    dict for {pin through} $ports {
        set offset [expr {round(10 * ([dict get $latency $name $pin] - $mean)) / 10.0}]
        lappend offsets [list [expr {abs($offset)}] $offset $pin [lindex $through 0]]
    }
    set offsets [lsort -real -decreasing -index 0 $offsets]
    set signed [lsort -real [lmap item $offsets {lindex $item 1}]]
    set limit [expr {0.05 * [get_property $clock period]}]
    dict set port_table $name [list [llength $arrivals] $mean [dict size $ports] $limit [lrange $offsets 0 9] \
        [lindex $signed 0] [lindex $signed end]]
}

set file [open $::env(REPORT) w]
puts $file "$label, wires $::env(PARASITICS)"
puts $file "$unread_lines SPEF lines not read, on nets [join $unread_nets { }]"
puts $file "drivers with a load and no parasitics [llength $unwired]: [join $unwired { }]"
puts $file "drivers with part of their parasitics [llength $partial]: [join $partial { }]"
puts $file "drivers without a load or on the ideal clock, which need no wire, [expr {$unloaded_count + $ideal_count}]:"
dict for {kind names} $exempt {
    puts $file "  $kind [llength $names]: [join $names { }]"
}
puts $file [join [lrange [split [string trim $spef_messages] \n] 0 99] \n]
puts $file ""
puts $file "Port registers against the mean clock arrival of the flat netlist (limit 5% of the period)"
puts $file [format "%-8s %9s %9s %9s %11s %11s %9s" clock registers "mean ps" "on ports" "earliest ps" "latest ps" \
    "limit ps"]
dict for {name row} $port_table {
    lassign $row count mean ports limit farthest earliest latest
    set range {- -}
    if {$ports > 0} {
        set range [list [format %+.1f $earliest] [format %+.1f $latest]]
    }
    puts $file [format "%-8s %9d %9.1f %9d %11s %11s %9.1f" $name $count $mean $ports {*}$range $limit]
}
dict for {name row} $port_table {
    puts $file ""
    puts $file "Farthest port registers of $name (offset ps, clock pin, a port on its paths)"
    foreach item [lindex $row 4] {
        lassign $item size offset pin port
        puts $file [format "%+9.1f  %s  %s" $offset $pin $port]
    }
}
puts $file ""
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(REPORT)

set setup [dict get $slack setup]
set hold [dict get $slack hold]
set missing [expr {[llength $unwired] + [llength $partial]}]
set spread {}
dict for {name row} $port_table {
    set farthest [lindex $row 4 0]
    if {[llength $farthest] > 0} {
        lappend spread [format "%s %+.1f ps" $name [lindex $farthest 1]]
    }
}
if {[llength $spread] == 0} {
    set spread none
}
set exempt_text "$unloaded_count without a load"
if {$ideal_count > 0} {
    append exempt_text ", $ideal_count on the ideal clock"
}
set summary [format "setup %.1f ps, hold %.1f ps, wires %s, %d drivers without parasitics (%s),\
    port registers %s from the mean" $setup $hold $::env(PARASITICS) $missing $exempt_text [join $spread {, }]]
set faults {}
if {$setup < 0} {
    lappend faults "negative setup"
}
if {$hold < 0} {
    lappend faults "negative hold"
}
if {$unread_lines > 0} {
    set shown [join [lrange $unread_nets 0 2] {, }]
    lappend faults "$unread_lines SPEF lines not read on [llength $unread_nets] nets ($shown ...)"
}
if {[llength $unwired] > 0} {
    lappend faults "drivers with a load and no parasitics: [llength $unwired] ([join [lrange $unwired 0 2] {, }] ...)"
}
if {[llength $partial] > 0} {
    lappend faults "drivers with part of their parasitics: [llength $partial] ([join [lrange $partial 0 2] {, }] ...)"
}
if {![dict exists $port_table clk] || [lindex [dict get $port_table clk] 2] == 0} {
    lappend faults "no register on a port path of clk"
}
dict for {name row} $port_table {
    lassign [lindex $row 4 0] size offset pin
    if {[llength [lindex $row 4]] > 0 && $size > [lindex $row 3]} {
        lappend faults [format "%s port register %s %+.1f ps from the mean, over %.0f ps" $name $pin $offset \
            [lindex $row 3]]
    }
}
if {[llength $faults] > 0} {
    puts "$label: FAIL, $summary; [join $faults {; }]"
    exit 1
}
puts "$label: PASS, $summary"
