# Placed design and flow settings against the floorplan and scan targets of a level
# LEVEL and DEF from the environment, and at the top SLICE_LEF and SLICE_CHAINS (the slice's chain definitions)

source [file join [file dirname [info script]] read_views.tcl]
set level $::env(LEVEL)
read_views $level $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed 0

proc verdict {name passed text} {
    puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failed
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc some {items} {
    set shown [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} {
        append shown " and [expr {[llength $items] - 5}] more"
    }
    return $shown
}

# targets
# Slices are nearly square at 53% utilization, with every port on the edge that faces the spine (east before
# mirroring), signals on M1 to M6 and supply pins at most on M7. The top is about 1.5 times wider than tall, has
# every pin on its south edge in the neighbors' order, routes on M1 to M7 under its M8 and M9 grid, and leaves
# plain channels of 12 um at most between slices.
set targets {
    dlc_slice {aspect {0.9 1.1} utilization {0.51 0.55} edge east top_layer 6 supply_layer 7 chains 4
               orients {fakeram_256x128 {R0 MY} fakeram7_128x64 {R0 MY}}}
    dlc_top   {aspect {1.4 1.6} edge south top_layer 7 supply_layer 9 chains 16 channel 12.0
               orients {fakeregfile_128x64 {R0 MY} fakeregfile_64x64 {R0 MY} dlc_slice {R0 MY}}}
}
set target [dict get $targets $level]

# instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match DECAP* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline and utilization
# Utilization counts standard cells, taps and macros over the core, as the floorplan does.
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$width / $height}]
lassign [dict get $target aspect] low high
verdict outline [expr {$aspect >= $low && $aspect <= $high}] \
    [format "core %.1f x %.1f um, width over height %.2f (%.1f to %.1f)" $width $height $aspect $low $high]
if {[dict exists $target utilization]} {
    set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
    lassign [dict get $target utilization] low high
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% of the core (%.0f to %.0f%%)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# macros
# Each lies inside the core, overlaps no other and is turned one of the ways its pins allow.
set faults {}
set orients [dict get $target orients]
foreach inst $macros {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[dict exists $orients $cell] && [$inst getOrient] ni [dict get $orients $cell]} {
        lappend faults "$name ($cell) is turned [$inst getOrient]"
    }
    foreach other $macros {
        set second [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
            && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
verdict macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
    [expr {[llength $faults] ? [some $faults] : "[llength $macros] macros inside the core, apart and turned as allowed"}]

# The slices stand in two columns, ports towards the spine: the west column as drawn, the east one mirrored.
if {$level eq "dlc_top"} {
    set faults {}
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "dlc_slice"} {
            continue
        }
        set box [$inst getBBox]
        set wanted [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "R0" : "MY"}]
        if {[$inst getOrient] ne $wanted} {
            lappend faults "[$inst getName] is [$inst getOrient], not $wanted"
        }
    }
    verdict slice_sides [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [some $faults] : "slices face the spine"}]
}

# keep-outs
# Once the cells are legalized none may sit on a macro. Global placement may still leave a few there, which
# legalization moves, so they are only counted. At the top the plain channel between the two slices of a
# column is 12 um at most.
set faults {}
set legal 1
set rows {}
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [list [[$row getBBox] xMin] [[$row getSite] getWidth]]
}
foreach inst $cells {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
        set legal 0
    } else {
        lassign [dict get $rows [$box yMin]] origin site
        if {([$box xMin] - $origin) % $site != 0} {
            set legal 0
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set outline [$macro getBBox]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
            lappend faults "[$inst getName] on [$macro getName]"
            break
        }
    }
}
if {$legal} {
    verdict macro_keepout [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? "[llength $faults] cells sit on macros: [some $faults]" : "no cell sits on a macro"}]
} else {
    puts "NOTE macro_keepout not legalized yet: [llength $faults] cells over macros are left to legalization"
}
if {[dict exists $target channel]} {
    set boxes {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "dlc_slice"} {
            lappend boxes [$inst getBBox]
        }
    }
    set widest 0.0
    foreach lower $boxes {
        foreach upper $boxes {
            if {[$upper yMin] >= [$lower yMax] && [$upper xMin] < [$lower xMax] && [$lower xMin] < [$upper xMax]} {
                set widest [expr {max($widest, [um [expr {[$upper yMin] - [$lower yMax]}]])}]
            }
        }
    }
    set limit [dict get $target channel]
    verdict channels [expr {[llength $boxes] == 4 && $widest <= $limit}] \
        [format "%d slices, widest channel between a column's slices %.1f um (at most %.1f)" [llength $boxes] $widest $limit]
}

# pins
# Every signal pin lies on the level's port edge, on a layer it may route on; supply pins stay at or below the
# level's top supply layer.
set edge [dict get $target edge]
set top_layer [dict get $target top_layer]
set supply_layer [dict get $target supply_layer]
set faults {}
set south {}
set count 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    incr count [expr {!$supply}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            regexp {^M(\d+)$} [[$box getTechLayer] getName] -> number
            if {$supply} {
                if {$number > $supply_layer} {
                    lappend faults "[$bterm getName] is on M$number"
                }
                continue
            }
            if {$edge eq "east" ? [$box xMax] != [$die xMax] : [$box yMin] != [$die yMin]} {
                lappend faults "[$bterm getName] is off the $edge edge"
            }
            if {$number > $top_layer} {
                lappend faults "[$bterm getName] is on M$number"
            }
            lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
        }
    }
}
verdict pin_sides [expr {$count > 0 && [llength $faults] == 0}] \
    [expr {[llength $faults] ? [some $faults] : "$count signal pins on the $edge edge at M$top_layer or below, supplies at M$supply_layer or below"}]

# The top's pins run from the west in the neighbors' order: request, response, fill and write-back, each bus
# least significant bit first, then the miss channel, clock and reset, register port, TAP and scan.
if {$level eq "dlc_top"} {
    set groups {
        request {^req_} response {^rsp_} fill {^fill_} writeback {^wb_} miss {^miss_} core {^(clk|rst_n)$}
        register {^csr_} tap {^(tck|trst_n|tap_)} scan {^(test_mode|scan_)}
    }
    set order [dict keys $groups]
    set faults {}
    set rank -1
    set last_bit {}
    foreach pin [lsort -real -index 0 $south] {
        set name [lindex $pin 1]
        set group ""
        dict for {key pattern} $groups {
            if {[regexp $pattern $name]} {
                set group $key
                break
            }
        }
        set position [lsearch -exact $order $group]
        if {$position < 0} {
            lappend faults "$name belongs to no group"
        } elseif {$position < $rank} {
            lappend faults "$name ($group) stands east of [lindex $order $rank] pins"
        } else {
            set rank $position
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            if {[dict exists $last_bit $bus] && $bit < [dict get $last_bit $bus]} {
                lappend faults "$name stands east of a higher bit"
            }
            dict set last_bit $bus $bit
        }
    }
    verdict pin_order [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [some $faults] : "pins in the neighbors' order"}]
}

# routing layers
# The flow's layer settings and any wires drawn so far stay at or below the level's top layer.
set settings [file join [file dirname [info script]] .. flow $level setup.tcl]
set faults {}
if {![file exists $settings]} {
    lappend faults "no settings in $settings"
} else {
    set file [open $settings]
    set text [read $file]
    close $file
    foreach kind {signal_layers clock_layers} {
        if {![regexp "set $kind M(\\d+)-M(\\d+)" $text -> lowest highest]} {
            lappend faults "$kind is not set as Mn-Mm"
        } elseif {$highest > $top_layer} {
            lappend faults "$kind reach M$highest"
        }
    }
}
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [regexp {^M(\d+)$} [$layer getName] -> number] && $number > $top_layer} {
            lappend faults "[$net getName] runs on [$layer getName]"
            break
        }
    }
}
verdict layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [some $faults] : "settings and $wired routed nets at M$top_layer or below"}]

# scan chains
# Each chain is traced from its scan input through scan inputs (SI) and lockup latches to its scan output.
# Chains are judged once the flop swap has put scan flip-flops in; then every one must be on a chain, and
# each chain within 2% of the longest. A slice's own chain counts with the length that its definitions give.
proc slice_chain_lengths {} {
    set lengths {}
    if {![info exists ::env(SLICE_CHAINS)]} {
        return $lengths
    }
    set file [open $::env(SLICE_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) .* flops (\d+)} $line -> index count]} {
            dict set lengths $index $count
        }
    }
    close $file
    return $lengths
}

set scan_flops {}
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
if {[llength $scan_flops] == 0} {
    puts "SKIP chains       no scan flip-flops yet"
} else {
    set slice_lengths [slice_chain_lengths]
    set lengths {}
    set faults {}
    set on_chain 0
    for {set index 0} {$index < [dict get $target chains]} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend faults "scan_in\[$index\] is missing"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set ended 0
        for {set step 0} {$step < 1000000 && !$ended} {incr step} {
            set next ""
            foreach iterm [$net getITerms] {
                set cell [[$iterm getInst] getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDF* [$cell getName]] && $pin eq "SI"} {
                    incr length
                    set next [[[$iterm getInst] findITerm QN] getNet]
                } elseif {[string match DLL* [$cell getName]] && $pin eq "D"} {
                    set next [[[$iterm getInst] findITerm Q] getNet]
                } elseif {[$cell isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
                    if {![dict exists $slice_lengths $inner]} {
                        lappend faults "no length for chain $inner of [[$iterm getInst] getName]"
                    } else {
                        incr length [dict get $slice_lengths $inner]
                    }
                    set next [[[$iterm getInst] findITerm "scan_out\[$inner\]"] getNet]
                }
                if {$next ne ""} {
                    break
                }
            }
            if {[llength [lsearch -all -regexp [lmap term [$net getBTerms] {$term getName}] {^scan_out\[}]] > 0} {
                set ended 1
            } elseif {$next eq "" || $next eq "NULL"} {
                break
            } else {
                set net $next
            }
        }
        if {!$ended} {
            lappend faults "chain $index does not reach a scan output"
        }
        lappend lengths $length
        incr on_chain $length
    }
    set longest [tcl::mathfunc::max 0 {*}$lengths]
    set index 0
    foreach length $lengths {
        if {$length < 0.98 * $longest} {
            lappend faults "chain $index has $length flops, under 98% of $longest"
        }
        incr index
    }
    if {$level eq "dlc_slice" && $on_chain != [llength $scan_flops]} {
        lappend faults "$on_chain of [llength $scan_flops] scan flip-flops are on chains"
    }
    verdict chains [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [some $faults] : "[llength $lengths] chains of [join $lengths {, }] flops"}]
}

if {$failed} {
    puts "layout check FAIL: $failed items"
    exit 1
}
puts "layout check PASS"
