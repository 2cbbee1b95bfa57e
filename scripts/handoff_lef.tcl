# hand-off abstract read-back

set level $::env(LEVEL)
set lef $::env(LEF)
set edge $::env(EDGE)
set platform $::env(FLOW_HOME)/platforms/asap7
set faults 0

proc result {passed item text} {
    if {!$passed} {
        incr ::faults
    }
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
}

proc finish {} {
    set view [file tail $::lef]
    if {$::faults > 0} {
        puts "view $view - FAIL: $::faults checks failed in the placer"
        exit 1
    }
    puts "view $view - PASS: read by the placer, one instance placed, every check passed"
    exit 0
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# netlist ports as {name direction}
set ports {}
set widths {}
foreach {line direction range high low name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} [read_text $::env(NETLIST)]] {
    if {$range eq ""} {
        lappend ports $name $direction
        dict set widths $name {}
        continue
    }
    set bits {}
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]" $direction
        lappend bits "$name\[$bit\]"
    }
    dict set widths $name $bits
}
if {[llength $ports] == 0} {
    result 0 netlist "no port declared in $::env(NETLIST)"
    finish
}

# routing limits
set limits [read_text $::env(LIMITS)]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> top_layer]
        || ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer]} {
    result 0 limits "no top_layer and top_supply_layer under \[routing\] in $::env(LIMITS)"
    finish
}

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[catch {read_lef $lef} message]} {
    result 0 read "$lef: $message"
    finish
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    result 0 read "$lef has no macro $level"
    finish
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# scratch design
set scratch [file join $::env(WORK) ${level}_scratch.v]
set file [open $scratch w]
puts $file "module handoff_scratch ();\n  $level u_block ();\nendmodule"
close $file
read_verilog $scratch
link_design handoff_scratch
set die [list 0 0 [expr {$width / $dbu + 20.0}] [expr {$height / $dbu + 20.0}]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
place_inst -name u_block -location {10 10} -orientation R0 -status FIRM
set instance [[ord::get_db_block] findInst u_block]
set outline [$instance getBBox]
result [expr {[$outline xMin] == 10 * $dbu && [$outline yMin] == 10 * $dbu}] placement \
    [format "u_block placed at (%.3f, %.3f), %.3f x %.3f um" [expr {[$outline xMin] / double($dbu)}] \
        [expr {[$outline yMin] / double($dbu)}] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# pins against the ports
set signal_pins {}
set supply_layers {}
set missing {}
set wrong {}
set high_pins {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set layers {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[$term getSigType] in {POWER GROUND}} {
        dict lappend supply_layers [$term getSigType] {*}$layers
        continue
    }
    if {[llength $layers] == 0} {
        lappend missing $name
        continue
    }
    dict set signal_pins $name [$term getIoType]
    foreach layer $layers {
        if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
            lappend high_pins "$name on $layer"
        }
    }
}
foreach {name direction} $ports {
    if {![dict exists $signal_pins $name]} {
        lappend missing $name
    } elseif {[dict get $signal_pins $name] ne [string toupper $direction]} {
        lappend wrong "$name [dict get $signal_pins $name] for $direction"
    }
}
set extra {}
dict for {name direction} $signal_pins {
    if {[lsearch -exact $ports $name] < 0} {
        lappend extra $name
    }
}
set port_count [expr {[llength $ports] / 2}]
result [expr {[llength $missing] + [llength $wrong] + [llength $extra] == 0}] pins \
    "$port_count ports of the netlist, [dict size $signal_pins] signal pins;\
    [llength $missing] without a pin ([lrange $missing 0 3]), [llength $wrong] of another direction\
    ([lrange $wrong 0 3]), [llength $extra] not ports ([lrange $extra 0 3])"
result [expr {[llength $high_pins] == 0}] pin_layers \
    "signal pins at or below $top_layer, [llength $high_pins] above ([lrange $high_pins 0 3])"

# supply pins on top layer
set supply_text {}
set supply_passed 1
foreach type {POWER GROUND} {
    set layers [lsort -unique [expr {[dict exists $supply_layers $type] ? [dict get $supply_layers $type] : {}}]]
    lappend supply_text "[string tolower $type] on [expr {[llength $layers] ? [join $layers {, }] : "nothing"}]"
    if {$supply_layer ni $layers} {
        set supply_passed 0
    }
    foreach layer $layers {
        if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $supply_layer] getRoutingLevel]} {
            set supply_passed 0
        }
    }
}
result $supply_passed supply "[join $supply_text {, }], top supply layer $supply_layer"

# blockages on every routing layer
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend blocked [$layer getName]
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    set level_number [$layer getRoutingLevel]
    if {$level_number > 0 && $level_number <= [[$tech findLayer $top_layer] getRoutingLevel]
            && [$layer getName] ni $blocked} {
        lappend open_layers [$layer getName]
    }
}
result [expr {[llength $open_layers] == 0}] blockages \
    "whole block blocked on [join [lsort -unique $blocked] { }], open up to $top_layer: [llength $open_layers] ($open_layers)"

# signal pins on their edge
set off_edge {}
set along {}
foreach iterm [$instance getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![dict exists $signal_pins $name]} {
        continue
    }
    set box [$iterm getBBox]
    switch $edge {
        south {set on [expr {[$box yMin] == [$outline yMin]}]; set position [expr {[$box xMin] + [$box xMax]}]}
        north {set on [expr {[$box yMax] == [$outline yMax]}]; set position [expr {[$box xMin] + [$box xMax]}]}
        west {set on [expr {[$box xMin] == [$outline xMin]}]; set position [expr {[$box yMin] + [$box yMax]}]}
        east {set on [expr {[$box xMax] == [$outline xMax]}]; set position [expr {[$box yMin] + [$box yMax]}]}
        default {error "EDGE must be south, north, west or east"}
    }
    if {!$on} {
        lappend off_edge $name
    }
    lappend along [list $position $name]
}
result [expr {[llength $off_edge] == 0}] edge \
    "[expr {[dict size $signal_pins] - [llength $off_edge]}] signal pins on the $edge edge, [llength $off_edge] elsewhere\
    ([lrange $off_edge 0 3])"

# order along the south edge
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    set lines [split [read_text $::env(PIN_TABLE)] \n]
    set start [lsearch -exact $lines "South edge pins"]
    set borders {}
    if {$start >= 0} {
        for {set index $start} {$index < [llength $lines] && [llength $borders] < 3} {incr index} {
            if {[regexp {^=+( +=+)+ *$} [lindex $lines $index]]} {
                lappend borders $index
            }
        }
    }
    set groups {}
    if {[llength $borders] == 3} {
        set border [lindex $lines [lindex $borders 0]]
        set columns [regexp -all -inline -indices {=+} $border]
        lassign [lindex $columns 1] group_start
        lassign [lindex $columns 2] signal_start
        lassign [lindex $columns 3] pins_start
        for {set index [expr {[lindex $borders 1] + 1}]} {$index < [lindex $borders 2]} {incr index} {
            set line [lindex $lines $index]
            set order [string trim [string range $line 0 $group_start-1]]
            set signals [regexp -all -inline {``([A-Za-z0-9_]+)``} [string range $line $signal_start $pins_start-1]]
            set signals [lmap {quoted signal} $signals {set signal}]
            if {$order ne ""} {
                lappend groups [list [string trim [string range $line $group_start $signal_start-1]] $signals \
                    [string trim [string range $line $pins_start end]]]
            } elseif {[llength $groups] > 0} {
                lset groups end 1 [concat [lindex $groups end 1] $signals]
            }
        }
    }
    set expected {}
    set count_faults {}
    foreach group $groups {
        lassign $group name signals pins
        set bits {}
        foreach signal $signals {
            if {![dict exists $widths $signal]} {
                lappend count_faults "$signal is no port"
            } elseif {[dict get $widths $signal] eq ""} {
                lappend bits $signal
            } else {
                lappend bits {*}[dict get $widths $signal]
            }
        }
        if {$pins ne [llength $bits]} {
            lappend count_faults "$name has [llength $bits] pins, the table $pins"
        }
        lappend expected {*}$bits
    }
    result [expr {[llength $groups] > 0 && [llength $count_faults] == 0}] pin_table \
        "[llength $groups] groups and [llength $expected] pins in the table of $::env(PIN_TABLE)\
        ([lrange $count_faults 0 3])"

    set actual [lmap item [lsort -integer -index 0 $along] {lindex $item 1}]
    set first ""
    for {set index 0} {$index < max([llength $actual], [llength $expected])} {incr index} {
        if {[lindex $actual $index] ne [lindex $expected $index]} {
            set first "pin [expr {$index + 1}] from the west is [lindex $actual $index], the table has\
                [lindex $expected $index]"
            break
        }
    }
    set misplaced 0
    foreach name $actual wanted $expected {
        if {$name ne $wanted} {
            incr misplaced
        }
    }
    result [expr {$first eq ""}] pin_order \
        "[expr {$first eq "" ? "every pin in the order of the table" : "$misplaced pins out of order, $first"}]"

    # group positions along the edge
    if {$first eq ""} {
        set origin [lindex [$instance getLocation] 0]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set sorted [lsort -integer -index 0 $along]
        set next 0
        foreach group $groups {
            lassign $group name signals pins
            set west [expr {([lindex $sorted $next 0] / 2.0 - $origin) / $dbu}]
            set east [expr {([lindex $sorted [expr {$next + $pins - 1}] 0] / 2.0 - $origin) / $dbu}]
            puts [format "group %-10s %4d pins, centres at %.3f to %.3f um from the west edge" $name $pins $west $east]
            incr next $pins
        }
    }
}

finish
