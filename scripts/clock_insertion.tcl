# Clock arrival at the registers and memories of a level, and at the port registers of each interface group
# LEVEL, CORNER, CONSTRAINTS, NETLIST, SPEF (with SLICE_NETLIST and SLICE_SPEF at the top) and REPORT from the
# environment

set level $::env(LEVEL)
set corner $::env(CORNER)
set label "clock insertion $level $corner"

source [file join [file dirname [info script]] sta_common.tcl]

# libraries
foreach file [kit_libraries $corner {dlc_slice dlc_top}] {
    read_liberty $file
}

# netlists and parasitics, the slice's once for each instance
set slice_spef ""
if {[info exists ::env(SLICE_NETLIST)] && $::env(SLICE_NETLIST) ne ""} {
    capture {read_verilog [input_file SLICE_NETLIST]}
    set slice_spef [input_file SLICE_SPEF]
}
capture {read_verilog [input_file NETLIST]}
capture {link_design $level}
set spef_messages [capture {read_spef [input_file SPEF]}]
set slices {}
if {$slice_spef ne ""} {
    set slices [get_cells -quiet -filter "ref_name == dlc_slice"]
    if {[llength $slices] == 0} {
        give_up "no slice instance in the netlist"
    }
    foreach slice $slices {
        append spef_messages [capture {read_spef -path [get_full_name $slice] $slice_spef}]
    }
}
set unread [regexp -all -line {^(Warning|Error)} $spef_messages]
if {$unread > 0} {
    give_up "$unread SPEF lines not read"
}
set slice_names [lmap slice $slices {get_full_name $slice}]

# constraints, with the budgets counted from the built tree
set ::clock_tree_built 1
set messages [capture {read_sdc [input_file CONSTRAINTS]}]
if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    give_up "the constraints match nothing: $line"
}
set_propagated_clock [all_clocks]

# The timer must have run once before a pin's arrival is read, or the read crashes it.
sta::worst_slack_cmd max

set memories {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} {
        lappend memories [get_name $cell]
    }
}

# A register's arrival is taken midway between its early and late arrival at its active edge, as for the port
# budgets. For a rising-edge register the transition from the active edge is the earlier of the two and for a
# falling-edge one the later, whatever the inversions on the way. Registers that drive a clock are dividers, not
# sinks of the tree, and are left out.
set arrival {}
set kind_of {}
set clock_of {}
set port_delay {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        give_up "clock $name has [llength $sources] sources"
    }

    # The driving cell that the constraints put on the port delays the clock by the time it reaches the port's
    # first loads, and that time is taken off, so arrivals count from the port. The driver's slew still counts.
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $sources]] -filter "direction == input"]
    if {[llength $loads] == 0} {
        give_up "the port of $name drives nothing"
    }
    foreach edge {rise fall} order {0 1} {
        set at_port {}
        foreach load $loads {
            set values [list [get_property $load arrival_min_$edge] [get_property $load arrival_max_$edge]]
            foreach value $values {
                if {![string is double -strict $value] || abs($value) > 1e6} {
                    give_up "no clock arrival at [get_full_name $load]"
                }
            }
            lappend at_port [expr {[tcl::mathop::+ {*}$values] / 2}]
        }
        set time [tcl::mathfunc::min {*}$at_port]
        dict set port_delay $name $edge [expr {$time - [sta::time_sta_ui [$clock time $edge]]}]
        foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
            set instance [get_cells -of_objects $pin]
            set instance_name [get_full_name $instance]
            if {[dict exists $arrival $name $instance_name]} {
                continue
            }
            set divider 0
            foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    set divider 1
                }
            }
            if {$divider} {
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
                    give_up "no clock arrival at [get_full_name $pin]"
                }
            }
            set index [expr {([lindex $late 0] > [lindex $late 1]) ^ $order}]
            dict set arrival $name $instance_name \
                [expr {([lindex $early $index] + [lindex $late $index]) / 2 - $time}]

            set place top
            foreach slice $slice_names {
                if {[string first $slice/ $instance_name] == 0} {
                    set place slices
                }
            }
            set type registers
            if {[get_property $instance ref_name] in $memories} {
                set type memories
            }
            dict set kind_of $instance_name [list $type $place]
            dict lappend clock_of $instance_name $name
        }
    }
}

proc spread {values} {
    list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]
}

# every clock
set rows {}
set faults {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups {}
    if {[dict exists $arrival $name]} {
        dict for {instance value} [dict get $arrival $name] {
            lassign [dict get $kind_of $instance] type place
            dict lappend groups [list $type all] $value
            if {[llength $slice_names] > 0} {
                dict lappend groups [list $type $place] $value
            }
        }
    }
    if {![dict exists $groups {registers all}]} {
        lappend faults "$name reaches no register"
        continue
    }
    foreach type {registers memories} {
        foreach place {all top slices} {
            if {[dict exists $groups [list $type $place]]} {
                lappend rows [list $name $type $place {*}[spread [dict get $groups [list $type $place]]]]
            }
        }
    }
}

# port registers of each interface group
# A group's registers are those that its input ports reach and those that reach its output ports through logic
# alone, so the chip knows where to balance the neighbour's clock on that interface.
set interface_rows {}
if {$level eq "dlc_top"} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach {group patterns} {
        request {req_*} response {rsp_*} fill {fill_*} write-back {wb_*} miss {miss_*}
        registers {csr_req csr_write csr_addr* csr_wdata* csr_ack csr_rdata*} TAP {tap_*}
    } {
        set inputs {}
        set outputs {}
        foreach port [get_ports $patterns] {
            if {[get_full_name $port] in $clock_ports} {
                continue
            }
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
        set pins {}
        if {[llength $inputs] > 0} {
            lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
        }
        if {[llength $outputs] > 0} {
            lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]
        }
        set instances {}
        foreach pin $pins {
            if {[string first / [get_full_name $pin]] < 0} {
                continue
            }
            dict set instances [get_full_name [get_cells -of_objects $pin]] 1
        }
        set by_clock {}
        foreach instance [dict keys $instances] {
            if {![dict exists $clock_of $instance]} {
                continue
            }
            foreach name [dict get $clock_of $instance] {
                lassign [dict get $kind_of $instance] type place
                dict lappend by_clock [list $name $type] [dict get $arrival $name $instance]
            }
        }
        if {[dict size $by_clock] == 0} {
            lappend faults "no register on the $group ports"
        }
        dict for {key values} $by_clock {
            lappend interface_rows [list $group {*}$key {*}[spread $values]]
        }
    }
}

# report
set mean_of {}
foreach row $rows {
    lassign $row name type place count earliest mean latest
    if {$type eq "registers" && $place eq "all"} {
        dict set mean_of $name $mean
    }
}
set lines {}
lappend lines "Clock arrival in the functional mode at $corner, from the clock port, in ps. Each register counts midway\
    between its early and late arrival."
dict for {name delays} $port_delay {
    lappend lines [format "%s: %.1f ps up to the port's first loads (its driving cell) is not counted" $name \
        [dict get $delays rise]]
}
lappend lines [format "%-8s %-10s %-7s %6s %9s %9s %9s" clock kind where count earliest mean latest]
foreach row $rows {
    lassign $row name type place count earliest mean latest
    lappend lines [format "%-8s %-10s %-7s %6d %9.1f %9.1f %9.1f" $name $type $place $count $earliest $mean $latest]
}
if {[llength $interface_rows] > 0} {
    lappend lines "" "Port registers of each interface group (offset of their mean from the mean of all registers)"
    lappend lines [format "%-11s %-8s %-10s %6s %9s %9s %9s %9s" group clock kind count earliest mean latest offset]
    foreach row $interface_rows {
        lassign $row group name type count earliest mean latest
        lappend lines [format "%-11s %-8s %-10s %6d %9.1f %9.1f %9.1f %+9.1f" $group $name $type $count $earliest \
            $mean $latest [expr {$mean - [dict get $mean_of $name]}]]
    }
}
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $faults] > 0} {
    puts "$label: FAIL, [join $faults {; }]"
    exit 1
}
set means [lmap {name mean} $mean_of {format "%s %.1f ps" $name $mean}]
puts "$label: PASS, mean register arrival [join $means {, }]"
