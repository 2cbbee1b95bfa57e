# Distances between the slice's ports and the cells that drive or capture them

source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] kit_libraries.tcl]
source [file join [file dirname [info script]] report_common.tcl]
set label "port distance"

if {![info exists ::env(DEF)] || ![file isfile $::env(DEF)]} {
    give_up "no DEF file"
}

# The kit's own Liberty files carry a known warning on some output timing groups, so only the layout is held
# to a clean read. The corner does not matter for the cones.
foreach file [kit_libraries SS dlc_slice] {
    read_liberty $file
}
read_quietly "layout $::env(DEF)" {read_views dlc_slice $::env(DEF)}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Distances are Manhattan, from the middle of the port's pin to the middle of the cell's pin, in um.
proc port_point {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        give_up "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Register pins of a cone, the farthest and the nearest from the port, as {count far far_pin near near_pin}
proc reach {point pins} {
    set far {-1 ""}
    set near {1e9 ""}
    foreach pin $pins {
        set length [distance $point [iterm_point [sta::sta_to_db_pin $pin]]]
        if {$length > [lindex $far 0]} {
            set far [list $length [get_full_name $pin]]
        }
        if {$length < [lindex $near 0]} {
            set near [list $length [get_full_name $pin]]
        }
    }
    return [list [llength $pins] {*}$far {*}$near]
}

# outputs
# The cone's startpoints are register and memory clock pins, or input ports where an output is reached without
# a register on the way.
set measures {driver {} register {} far {} near {}}
set rows {}
set unregistered {}
foreach port [lsort -dictionary [lmap port [get_ports -filter "direction == output"] {get_full_name $port}]] {
    set point [port_point $port]
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        give_up "output $port has no net"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        give_up "output $port has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set driver_length [distance $point [iterm_point $driver]]
    dict lappend measures driver [list $driver_length $port [[$driver getInst] getName]]

    set registers {}
    set inputs {}
    foreach pin [get_fanin -to [get_ports $port] -startpoints_only] {
        if {[$pin is_top_level_port]} {
            lappend inputs [get_full_name $pin]
        } elseif {[get_property $pin is_register_clock]} {
            lappend registers $pin
        } else {
            give_up "startpoint [get_full_name $pin] of $port is neither a register clock pin nor a port"
        }
    }
    lassign [reach $point $registers] count far far_pin
    if {$count > 0} {
        dict lappend measures register [list $far $port [regsub {/[^/]+$} $far_pin {}]]
    } else {
        lappend unregistered "output $port"
    }
    lappend rows [format "output %-22s driver %7.1f %-44s registers %4d farthest %7s %s%s" $port $driver_length \
        [[$driver getInst] getName] $count [expr {$count ? [format %.1f $far] : "-"}] [regsub {/[^/]+$} $far_pin {}] \
        [expr {[llength $inputs] ? " (also from [join $inputs { }])" : ""}]]
}

# inputs
# A port whose cone ends only on register clock pins is a clock and stays out of the figures.
set clock_ports {}
foreach port [lsort -dictionary [lmap port [get_ports -filter "direction == input"] {get_full_name $port}]] {
    set point [port_point $port]
    set registers {}
    set outputs {}
    set clocked 0
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
        if {[$pin is_top_level_port]} {
            lappend outputs [get_full_name $pin]
        } else {
            lappend registers $pin
            incr clocked [get_property $pin is_register_clock]
        }
    }
    if {[llength $registers] > 0 && $clocked == [llength $registers]} {
        lappend clock_ports $port
        lappend rows [format "input  %-22s clock of %d registers" $port $clocked]
        continue
    }
    lassign [reach $point $registers] count far far_pin near near_pin
    if {$count > 0} {
        dict lappend measures far [list $far $port [regsub {/[^/]+$} $far_pin {}]]
        dict lappend measures near [list $near $port [regsub {/[^/]+$} $near_pin {}]]
        lappend rows [format "input  %-22s registers %4d farthest %7.1f %-44s nearest %7.1f %s" $port $count \
            $far [regsub {/[^/]+$} $far_pin {}] $near [regsub {/[^/]+$} $near_pin {}]]
    } else {
        set net [[$block findBTerm $port] getNet]
        set reason [expr {$net eq "NULL" || [llength [$net getITerms]] == 0 ? "not connected" : "no register"}]
        if {[llength $outputs] > 0} {
            append reason ", only outputs [join $outputs { }]"
        }
        lappend unregistered "input $port ($reason)"
        lappend rows [format "input  %-22s %s" $port $reason]
    }
}

# Percentiles take the nearest rank.
proc rank {sorted fraction} {
    set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max($index, 0)}]]
}

set titles {
    driver   {"output, driver" "outputs, driver of the port's net to the pin"}
    register {"output, register" "outputs, farthest register of the fan-in cone to the pin"}
    far      {"input, farthest" "inputs, pin to the farthest first register"}
    near     {"input, nearest" "inputs, pin to the nearest first register"}
}
set lines [list "# $label, [file tail $::env(DEF)], Manhattan pin to pin in um" \
    [format "%-17s %5s %6s %6s %6s %6s %6s %8s %8s %8s" measure ports 0-10 10-20 20-40 40-80 >80 median p90 max]]
set worst {}
dict for {measure items} $measures {
    lassign [dict get $titles $measure] name title
    if {[llength $items] == 0} {
        lappend lines [format "%-17s %5d" $name 0]
        continue
    }
    set sorted [lsort -real -index 0 $items]
    set lengths [lmap item $sorted {lindex $item 0}]
    set bins {0 0 0 0 0}
    foreach length $lengths {
        set bin [expr {$length < 10 ? 0 : $length < 20 ? 1 : $length < 40 ? 2 : $length < 80 ? 3 : 4}]
        lset bins $bin [expr {[lindex $bins $bin] + 1}]
    }
    lappend lines [format "%-17s %5d %6d %6d %6d %6d %6d %8.1f %8.1f %8.1f" $name [llength $lengths] {*}$bins \
        [rank $lengths 0.5] [rank $lengths 0.9] [lindex $lengths end]]
    lappend worst "" "Five worst, $title"
    foreach item [lreverse [lrange $sorted end-4 end]] {
        lappend worst [format "%8.1f  %-22s %s" {*}$item]
    }
}
lappend lines {*}$worst "" "Clock inputs, left out: [join $clock_ports { }]" \
    "Ports without a register, left out: [expr {[llength $unregistered] ? [join $unregistered {, }] : "none"}]"

set text [join [concat $lines [list "" "Every port"] $rows] \n]
if {[info exists ::env(REPORT)]} {
    set file [open $::env(REPORT) w]
    puts $file $text
    close $file
}
puts [join $lines \n]
puts "\n$label: done, [llength [dict get $measures driver]] outputs and\
    [llength [get_ports -filter "direction == input"]] inputs"
