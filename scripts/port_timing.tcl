# Port timing of a level against its clock ports, from its Liberty model or from its flat netlist
# SIDE (liberty or flat), LEVEL, CORNER, CONSTRAINTS, INPUT_SLEW (ps), OUTPUT_LOAD (fF) and TABLE from the
# environment, then LIBERTY for the model, or NETLIST and SPEF (with SLICE_NETLIST and SLICE_SPEF at the top)

set side $::env(SIDE)
set level $::env(LEVEL)
set corner $::env(CORNER)
set label "port timing $side $level $corner"

source [file join [file dirname [info script]] sta_common.tcl]

# design
if {$side eq "liberty"} {
    set liberty [input_file LIBERTY]
    capture {read_liberty $liberty}
    set cell [get_lib_cells -quiet */$level]
    if {[llength $cell] != 1} {
        give_up "no cell $level in $liberty"
    }

    # The model is placed once in a wrapper whose ports take the names of its pins.
    set singles {}
    set buses {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            continue
        }
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
            dict set bus_direction $bus $direction
        } else {
            dict set singles $name $direction
        }
    }
    set names {}
    set declarations {}
    set connections {}
    dict for {name direction} $singles {
        if {![dict exists $buses $name]} {
            lappend names $name
            lappend declarations "  $direction $name;"
            lappend connections ".$name\($name\)"
        }
    }
    dict for {bus bits} $buses {
        lappend names $bus
        lappend declarations [format "  %s \[%d:%d\] %s;" [dict get $bus_direction $bus] \
            [tcl::mathfunc::max {*}$bits] [tcl::mathfunc::min {*}$bits] $bus]
        lappend connections ".$bus\($bus\)"
    }
    set wrapper [file rootname $::env(TABLE)]_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${level}_model ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $level model ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    capture {read_verilog $wrapper}
    capture {link_design ${level}_model}
    foreach pin [get_pins model/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {{} NULL} || [get_full_name $net] ne [regsub {^model/} [get_full_name $pin] {}]} {
            give_up "model pin [get_full_name $pin] is not on its own port"
        }
    }
} elseif {$side eq "flat"} {
    foreach file [kit_libraries $corner {dlc_slice dlc_top}] {
        read_liberty $file
    }

    set slice_spef ""
    if {[info exists ::env(SLICE_NETLIST)] && $::env(SLICE_NETLIST) ne ""} {
        capture {read_verilog [input_file SLICE_NETLIST]}
        set slice_spef [input_file SLICE_SPEF]
    }
    set netlist [input_file NETLIST]
    set spef [input_file SPEF]
    capture {read_verilog $netlist}
    capture {link_design $level}

    # parasitics, the slice's once for each instance
    set spef_messages [capture {read_spef $spef}]
    if {$slice_spef ne ""} {
        set slices [get_cells -quiet -filter "ref_name == dlc_slice"]
        if {[llength $slices] == 0} {
            give_up "no slice instance in $netlist"
        }
        foreach slice $slices {
            append spef_messages [capture {read_spef -path [get_full_name $slice] $slice_spef}]
        }
    }
    set unread [regexp -all -line {^(Warning|Error)} $spef_messages]
    if {$unread > 0} {
        give_up "$unread SPEF lines not read, first: [lindex [regexp -line -inline {^(?:Warning|Error).*$} $spef_messages] 0]"
    }
} else {
    give_up "SIDE is neither liberty nor flat"
}

# constraints
# Both sides read the clocks of the views' constraints and get the same slew at every input and the same load at
# every output. Clocks are propagated and kept apart, so each port is timed against its own clock only.
set constraints [input_file CONSTRAINTS]
set messages [capture {read_sdc $constraints}]
if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    give_up "the constraints match nothing: $line"
}
if {[llength [all_clocks]] == 0} {
    give_up "no clock in $constraints"
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
    give_up "the session's units are not ps and fF"
}
set slew $::env(INPUT_SLEW)
set load $::env(OUTPUT_LOAD)
set_propagated_clock [all_clocks]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
if {[llength [all_clocks]] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] {list -group [get_name $clock]}]]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}

# clock to output
# Without input delays every arrival at an output comes from a register or latch, and its tag names the launching
# clock and edge, so the edge's own time is taken off.
sta::worst_slack_cmd max
set rows {}
foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    set times {}
    foreach edge {rise fall} {
        foreach limit {max min} {
            set paths [$vertex path_iterator $edge $limit]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]
                        || [string match "*(clock *" [$path tag]]} {
                    continue
                }
                set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                dict lappend times [list $clock $limit $edge] [sta::time_sta_ui [expr {[$path arrival] - $launch}]]
            }
            $paths finish
        }
    }
    dict for {key values} $times {
        lassign $key clock limit edge
        set value [expr {$limit eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
        lappend rows [list "clock to output $limit" [get_full_name $port] $clock $edge $value]
    }
}

# setup and hold
# Each input is launched at a rising edge of one clock at a time. Setup counts back from the next rising edge and
# hold forward from the launching one, on both sides alike, so a check on a falling edge keeps its half period.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
        foreach edge {rise fall} {
            set slack [get_property $port slack_max_$edge]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                lappend rows [list setup [get_full_name $port] $name $edge [expr {$period - $slack}]]
            }
            set slack [get_property $port slack_min_$edge]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                lappend rows [list hold [get_full_name $port] $name $edge [expr {-$slack}]]
            }
        }
    }
    unset_input_delay -clock $clock $data_inputs
}

if {[llength $rows] == 0} {
    give_up "no port is timed against a clock"
}
set file [open $::env(TABLE) w]
puts $file "# $label, input slew $slew ps, output load $load fF"
foreach row $rows {
    lassign $row kind port clock edge value
    puts $file [format "%s\t%s\t%s\t%s\t%.2f" $kind $port $clock $edge $value]
}
close $file
puts "$label: [llength $rows] arcs on [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"
