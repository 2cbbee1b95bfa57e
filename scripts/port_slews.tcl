# Worst slews at the slice's edge at one corner: at the slice's own outputs in its own timing (LEVEL dlc_slice),
# or at the pins of the four slices as the top times them through the slice's view (LEVEL dlc_top)

source [file join [file dirname [info script]] sta_common.tcl]
source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] report_common.tcl]
set label "port slews"
set constraints [file join [file dirname [info script]] .. constraints]

foreach name {LEVEL CORNER} {
    if {![info exists ::env($name)]} {
        give_up "no $name"
    }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
if {$level ni {dlc_slice dlc_top}} {
    give_up "no level $level"
}
set def [input_file DEF]
set spef [input_file SPEF]

# libraries
# The kit's own Liberty files carry a known warning on some output timing groups, so only the slice's view is
# held to a clean read.
foreach file [kit_libraries $corner $level] {
    read_liberty $file
}
if {$level eq "dlc_top"} {
    input_file SLICE_LEF
    read_quietly "slice view [input_file SLICE_LIB]" {read_liberty $::env(SLICE_LIB)}
}

# layout, parasitics, and the functional mode's constraints on the built tree
# The parasitics are read once to hold them to a clean read, and again after the constraints, whose loads
# the timer would otherwise take wrongly.
read_quietly "layout $def" {read_views $level $def}
read_quietly "parasitics $spef" {read_spef $spef}
set ::clock_tree_built 1
set messages [capture {read_sdc $constraints/${level}_func.sdc}]
if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    give_up "the constraints match nothing: $line"
}
set_propagated_clock [all_clocks]
read_quietly "parasitics $spef, again" {read_spef $spef}

# worst of rise and fall, in ps
proc pin_slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        give_up "no slew at [get_full_name $pin]"
    }
    return [expr {max($rise, $fall)}]
}

# worst {slew pin count} of a list of pins
proc worst {pins} {
    set best {-1 none 0}
    foreach pin $pins {
        set slew [pin_slew $pin]
        if {$slew > [lindex $best 0]} {
            set best [list $slew [get_full_name $pin] 0]
        }
    }
    lset best 2 [llength $pins]
    return $best
}

if {$level eq "dlc_slice"} {
    set rows [list outputs [worst [get_ports -filter "direction == output"]]]
} else {
    set slices [get_cells -quiet -filter "ref_name == dlc_slice"]
    if {[llength $slices] != 4} {
        give_up "[llength $slices] slice instances in $def"
    }
    set outputs {}
    set inputs {}
    foreach slice $slices {
        foreach pin [get_pins -of_objects $slice] {
            # A pin that nothing drives or reads has no slew to judge.
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {{} NULL}} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            } else {
                lappend inputs $pin
            }
        }
    }
    set rows [list "slice outputs" [worst $outputs] "slice inputs" [worst $inputs]]
}

puts "# port slews, $level at $corner from [file tail $def] and [file tail $spef], worst of rise and fall"
puts [format "%-14s %6s %10s  %s" pins count "slew (ps)" "worst pin"]
foreach {name row} $rows {
    lassign $row slew pin count
    if {$count == 0} {
        give_up "no $name"
    }
    puts [format "%-14s %6d %10.1f  %s" $name $count $slew $pin]
}
puts "port slews: done"
