# layout check against floorplan targets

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
set targets {
    dlc_slice {aspect {0.9 1.1} utilization {0.51 0.55} edge east top_layer 6 supply_layer 7 chains 4
               orients {fakeram_256x128 {R0 MY} fakeram7_128x64 {R0 MY}} spare_groups 43 spare_reach 29.2}
    dlc_top   {aspect {1.4 1.6} edge south top_layer 7 supply_layer 9 chains 16 channel 12.0
               orients {fakeregfile_128x64 {R0 MY} fakeregfile_64x64 {R0 MY} dlc_slice {R0 MY}}
               spare_groups 60 spare_reach 40.0}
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

# macro placement and orientation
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

# slice columns and mirroring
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

# Once the cells are legalized none may sit on a macro. Global placement may still leave a few there, which
# legalization moves, so they are only counted.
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
    set pairs 0
    foreach lower $boxes {
        foreach upper $boxes {
            if {[$upper yMin] >= [$lower yMax] && [$upper xMin] < [$lower xMax] && [$lower xMin] < [$upper xMax]} {
                set widest [expr {max($widest, [um [expr {[$upper yMin] - [$lower yMax]}]])}]
                incr pairs
            }
        }
    }
    set limit [dict get $target channel]
    verdict channels [expr {[llength $boxes] == 4 && $pairs == 2 && $widest <= $limit}] \
        [format "%d slices in %d columns of two, widest channel between a column's slices %.1f um (at most %.1f)" \
        [llength $boxes] $pairs $widest $limit]
}

# pin edges and layers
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

# top pin order
if {$level eq "dlc_top"} {
    set groups {
        request {^req_} response {^rsp_} fill {^fill_} writeback {^wb_} miss {^miss_} core {^(clk|rst_n)$}
        register {^csr_} tap {^(tck|trst_n|tap_)} scan {^(test_mode|scan_)}
    }
    set order [dict keys $groups]
    set faults {}
    set rank -1
    set placed {}
    foreach pin [lsort -real -index 0 $south] {
        set name [lindex $pin 1]
        lappend placed $name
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
    }

    # pin order file, buses expanded
    set listed {}
    set order_file [file join [file dirname [info script]] .. flow $level pin_order.txt]
    if {[info exists ::env(PIN_ORDER)]} {
        set order_file $::env(PIN_ORDER)
    }
    if {![file exists $order_file]} {
        lappend faults "no pin order file at $order_file"
    } else {
        set bits {}
        foreach name $placed {
            if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
                dict lappend bits $bus $bit
            }
        }
        set absent {}
        set file [open $order_file]
        foreach line [split [read $file] \n] {
            set port [string trim $line]
            if {$port eq "" || [string match #* $port]} {
                continue
            }
            if {[dict exists $bits $port]} {
                foreach bit [lsort -integer [dict get $bits $port]] {
                    lappend listed "$port\[$bit\]"
                }
            } elseif {$port in $placed} {
                lappend listed $port
            } else {
                lappend absent $port
            }
        }
        close $file
    }

    # positions of listed pins
    set present {}
    set unlisted {}
    foreach name $placed {
        if {$name in $listed} {
            lappend present $name
        } else {
            lappend unlisted $name
        }
    }
    set wanted {}
    foreach name $listed {
        if {$name in $present} {
            lappend wanted $name
        }
    }
    set misplaced 0
    foreach name $present other $wanted {
        if {$name ne $other} {
            if {$misplaced < 3} {
                lappend faults "$name stands where the order has $other"
            }
            incr misplaced
        }
    }
    if {$misplaced > 3} {
        lappend faults "[expr {$misplaced - 3}] more pins out of order"
    }
    if {[llength $unlisted] > 0} {
        lappend faults "[llength $unlisted] pins are not in the pin order: [some $unlisted]"
    }
    if {[info exists absent] && [llength $absent] > 0} {
        lappend faults "[llength $absent] ports of the pin order have no pin: [some $absent]"
    }
    verdict pin_order [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [some $faults] : \
        "[llength $placed] pins from the west exactly as [file tail $order_file] lists them"}]
}

# routing layers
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
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [regexp {^M(\d+)$} [$layer getName] -> number] && $number > $top_layer} {
            lappend faults "[$net getName] runs on [$layer getName]"
            break
        }
    }
}
verdict layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [some $faults] : "settings and $wired routed nets at M$top_layer or below"}]

# scan chains
proc chain_definitions {path} {
    set chains {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) in (\S+) out (\S+) flops (\d+)$} $line -> index in out count]} {
            dict set chains $index [dict create in $in out $out length $count elements {}]
        } elseif {[regexp {^\s+(flop|lockup) (\S+) } $line -> kind name]} {
            dict with chains $index {
                lappend elements [list $kind $name]
            }
        } elseif {[regexp {^\s+segment (\S+) (\d+) (\d+)$} $line -> instance chain count]} {
            dict with chains $index {
                lappend elements [list segment [list $instance $chain]]
            }
        } elseif {![regexp {^(#.*|\s*)$} $line]} {
            close $file
            error "unread line in $path: $line"
        }
    }
    close $file
    return $chains
}

source [file join [file dirname [info script]] clock_root.tcl]

proc inst_clock {inst} {
    set pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [clock_root $::block [$iterm getNet]]
}

# chain steps: {kind object pin inverters}
proc chain_steps {net} {
    set found {}
    set visited {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverters
        if {$net eq "NULL" || [dict exists $visited [$net getName]] || [dict size $visited] > 256} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                lappend found [list end $bterm [$bterm getName] $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $cell] && $pin eq "SI"} {
                lappend found [list flop $inst $pin $inverters]
            } elseif {[regexp {^D[HL]L} $cell] && $pin eq "D"} {
                lappend found [list lockup $inst $pin $inverters]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin]} {
                lappend found [list segment $inst $pin $inverters]
            } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverters]
            } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "A"} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
            }
        }
    }
    return $found
}

# Follows one chain from its scan input: {elements inverters fault}, each element {kind name domain}
proc trace_chain {index} {
    set bterm [$::block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} 0 "has no connected scan_in\[$index\]"]
    }
    set net [$bterm getNet]
    set elements {}
    set inverters 0
    set last "scan_in\[$index\]"
    set seen {}
    while 1 {
        set steps [chain_steps $net]
        if {[llength $steps] == 0} {
            return [list $elements $inverters "stops after $last"]
        }
        if {[llength $steps] > 1} {
            set names [lmap step $steps {expr {[lindex $step 0] eq "end" ? [lindex $step 2] : [[lindex $step 1] getName]}}]
            return [list $elements $inverters "forks after $last into [some $names]"]
        }
        lassign [lindex $steps 0] kind object pin passed
        incr inverters $passed
        if {$kind eq "end"} {
            if {$pin ne "scan_out\[$index\]"} {
                return [list $elements $inverters "ends on $pin"]
            }
            return [list $elements $inverters ""]
        }
        set name [$object getName]
        if {[dict exists $seen $name]} {
            return [list $elements $inverters "loops back to $name"]
        }
        dict set seen $name 1
        switch $kind {
            flop {
                lappend elements [list flop $name [inst_clock $object]]
                set net [[$object findITerm QN] getNet]
            }
            lockup {
                lappend elements [list lockup $name [inst_clock $object]]
                set net [[$object findITerm Q] getNet]
            }
            segment {
                regexp {\[(\d+)\]} $pin -> inner
                lappend elements [list segment [list $name $inner] [inst_clock $object]]
                set net [[$object findITerm "scan_out\[$inner\]"] getNet]
            }
        }
        set last $name
        if {$net eq "NULL"} {
            return [list $elements $inverters "stops after $last"]
        }
    }
}

proc element_text {element} {
    lassign $element kind name
    if {$kind eq ""} {
        return "nothing"
    }
    if {$kind eq "segment"} {
        return "chain [lindex $name 1] of [lindex $name 0]"
    }
    return $name
}

# slice number of an instance
proc slice_number {name} {
    if {[regexp {^u_slice(\d+)$} $name -> number]} {
        return $number
    }
    return -1
}

# Spare flops stay off the chains.
set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
if {$scan_flops == 0} {
    verdict chains 0 "no scan flip-flops: the layout has no chains"
} else {
    set count [dict get $target chains]
    set definitions {}
    set segment_lengths {}
    set faults {}
    # The flow writes the chain definitions once, at stitching, and later stages keep them.
    set chains_file [file join [file dirname [info script]] .. build $level pnr 3_global scan_chains.txt]
    if {[info exists ::env(CHAINS)]} {
        set chains_file $::env(CHAINS)
    }
    if {![file exists $chains_file]} {
        lappend faults "no chain definitions at $chains_file"
    } elseif {[catch {chain_definitions $chains_file} definitions]} {
        lappend faults $definitions
        set definitions {}
    }
    if {$level eq "dlc_top"} {
        if {![info exists ::env(SLICE_CHAINS)]} {
            lappend faults "no chain definitions of the slice (SLICE_CHAINS)"
        } elseif {[catch {chain_definitions $::env(SLICE_CHAINS)} slice_definitions]} {
            lappend faults $slice_definitions
        } else {
            dict for {index chain} $slice_definitions {
                dict set segment_lengths $index [dict get $chain length]
            }
        }
    }

    set traced {}
    set lengths {}
    set on_chain 0
    set followed 0
    for {set index 0} {$index < $count} {incr index} {
        lassign [trace_chain $index] elements inverters fault
        if {$fault ne ""} {
            lappend faults "chain $index $fault"
        }
        set length 0
        foreach element $elements {
            lassign $element kind name
            if {$kind eq "flop"} {
                incr length
                incr on_chain
            } elseif {$kind eq "segment"} {
                set inner [lindex $name 1]
                if {[dict exists $segment_lengths $inner]} {
                    incr length [dict get $segment_lengths $inner]
                } else {
                    lappend faults "chain $index: no length for slice chain $inner"
                }
            }
        }
        incr followed $inverters
        dict set traced $index [dict create elements $elements inverters $inverters length $length]
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max 0 {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    foreach index [dict keys $traced] length $lengths {
        if {$length < 0.98 * $longest} {
            lappend faults "chain $index has $length flops, under 98% of $longest"
        }
    }
    if {$on_chain != $scan_flops} {
        lappend faults "$on_chain of $scan_flops scan flip-flops are on chains"
    }
    verdict chains [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [some $faults] : \
        "$count chains of $shortest to $longest flops, through $followed inverters on scan nets"}]

    # lockup latches
    set faults {}
    set latches 0
    dict for {index chain} $traced {
        set elements [dict get $chain elements]
        set domain ""
        set latched {}
        foreach element $elements {
            lassign $element kind name clock
            if {$clock eq ""} {
                lappend faults "chain $index: $name has no clock from a port"
            }
            if {$kind eq "lockup"} {
                lappend latched $clock
                incr latches
                continue
            }
            if {$domain ne "" && $clock ne $domain && $domain ni $latched} {
                lappend faults "chain $index passes from $domain to $clock at $name without a lockup latch"
            }
            if {$kind eq "segment" && $domain ni $latched} {
                lappend faults "chain $index enters [lindex $name 0] without a lockup latch"
            }
            set domain $clock
            set latched {}
        }
        set kinds [lmap element $elements {lindex $element 0}]
        if {$level eq "dlc_slice" && [lindex $kinds end] ne "lockup"} {
            lappend faults "chain $index reaches scan_out without a lockup latch"
        }
        if {$level eq "dlc_top"} {
            set segments [lsearch -all -exact $kinds segment]
            if {[llength $segments] != 1 || [lindex $segments 0] != [llength $kinds] - 1} {
                lappend faults "chain $index does not end in exactly one slice chain"
            } else {
                lassign [lindex $elements end 1] instance inner
                set wanted [expr {$index / 4}]
                if {[slice_number $instance] != $wanted || $inner != $index % 4} {
                    lappend faults "chain $index runs into chain $inner of $instance, not chain [expr {$index % 4}] of slice $wanted"
                }
            }
        }
    }
    verdict lockups [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [some $faults] : \
        "$latches lockup latches at every change of clock and ahead of every partition edge"}]

    # A synchronizer's first stage may be metastable, so no chain ends on one where scan leaves a level.
    set faults {}
    dict for {index chain} $traced {
        set flops [lsearch -all -inline -index 0 [dict get $chain elements] flop]
        set final [lindex $flops end 1]
        if {[string match *sync_stage1* $final]} {
            lappend faults "chain $index ends on $final"
        }
    }
    verdict chain_ends [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [some $faults] : \
        "no chain ends on a synchronizer's first stage"}]

    # The chains must be what their definitions say, element by element, and invert as their flops do, since
    # every SDFH shifts through QN.
    set faults {}
    dict for {index chain} $traced {
        if {![dict exists $definitions $index]} {
            lappend faults "chain $index is not defined"
            continue
        }
        set defined [dict get $definitions $index]
        set names [lmap element [dict get $chain elements] {lrange $element 0 1}]
        set wanted [dict get $defined elements]
        if {$names ne $wanted} {
            set position 0
            while {[lindex $names $position] eq [lindex $wanted $position]} {
                incr position
            }
            lappend faults "chain $index has [element_text [lindex $names $position]] where its definition has\
                [element_text [lindex $wanted $position]] (element $position)"
        }
        if {[dict get $chain length] != [dict get $defined length]} {
            lappend faults "chain $index has [dict get $chain length] flops, its definition [dict get $defined length]"
        }
        if {[dict get $chain inverters] % 2} {
            lappend faults "chain $index passes [dict get $chain inverters] inverters, so it shifts inverted against its definition"
        }
    }
    verdict chain_definitions [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [some $faults] : \
        "chains as defined, flop by flop, and even inverters on every chain"}]
}

# spare groups
set spare_roles {
    nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R ao AO22x1_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R tie_high TIEHIx1_ASAP7_75t_R tie_low TIELOx1_ASAP7_75t_R
}
set groups {}
set faults {}
set spare_cells 0
foreach inst $cells {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match spare_* $name]} {
        continue
    }
    incr spare_cells
    if {![regexp {^spare_(\d+)_(\w+)$} $name -> group role] || ![dict exists $spare_roles $role]} {
        lappend faults "$name is no role of a group"
        continue
    }
    if {[dict exists $groups $group $role]} {
        lappend faults "$name stands twice"
    }
    dict set groups $group $role $inst
}
set complete 0
dict for {group members} $groups {
    set missing {}
    dict for {role cell} $spare_roles {
        if {![dict exists $members $role]} {
            lappend missing $role
        } elseif {[[[dict get $members $role] getMaster] getName] ne $cell} {
            lappend faults "spare_${group}_$role is [[[dict get $members $role] getMaster] getName], not $cell"
        }
    }
    if {[llength $missing] > 0} {
        lappend faults "group $group lacks [join $missing {, }]"
    } else {
        incr complete
    }
}
set wanted [dict get $target spare_groups]
if {[dict size $groups] != $wanted} {
    lappend faults "[dict size $groups] groups, not $wanted"
}
set others [expr {[llength $cells] - $spare_cells}]
foreach inst $cells {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        incr others -1
    }
}
verdict spare_groups [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [some $faults] : [format \
    "%d groups of %d cells, %d spare cells against %d other standard cells (%.2f%%)" $complete \
    [dict size $spare_roles] $spare_cells $others [expr {100.0 * $spare_cells / max(1, $others)}]]}]

# first clock gate up the clock path of a net
proc clock_gate_above {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Every input of a group is held by its own low tie cell, and nothing reads an output. The flop takes the
# core clock, and its data, scan input and scan enable are tied, so it shifts in no chain.
set faults {}
dict for {group members} $groups {
    set low ""
    if {[dict exists $members tie_low]} {
        set low [[[dict get $members tie_low] findITerm L] getNet]
    }
    dict for {role inst} $members {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$role eq "tie_low"} {
                    continue
                }
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend faults "spare_${group}_$role/$pin drives [$net getName]"
                }
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$role eq "flop" && $pin eq "CLK"} {
                if {$net eq "NULL" || [clock_root $block $net] ne "clk"} {
                    lappend faults "spare_${group}_flop is not clocked from clk"
                } elseif {[clock_gate_above $net] ne ""} {
                    lappend faults "spare_${group}_flop is clocked behind [clock_gate_above $net]"
                }
            } elseif {$low eq "" || $low eq "NULL" || $net ne $low} {
                lappend faults "spare_${group}_$role/$pin is not tied to spare_${group}_tie_low"
            }
        }
    }
}
if {[dict size $groups] == 0} {
    lappend faults "no spare groups"
}
verdict spare_ties [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [some $faults] : \
    "every spare input tied low within its group, no output read, every spare flop on ungated clk and off the chains"}]

# Placeable points: row centres every micron and at each end, on every other row, outside blockages and
# blocks. A group stands at the mean of its cells' centres.
set places {}
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    dict for {role inst} $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend places [list [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
}
set obstacles {}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
foreach inst $macros {
    lappend obstacles [$inst getBBox]
}
set reach [expr {[dict get $target spare_reach] * $dbu}]
set farthest 0.0
set where ""
set points 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] / [$box dy] % 2} {
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        if {$y <= [$obstacle yMin] || $y >= [$obstacle yMax]} {
            continue
        }
        set kept {}
        foreach span $spans {
            lassign $span from to
            if {[$obstacle xMax] <= $from || [$obstacle xMin] >= $to} {
                lappend kept $span
                continue
            }
            if {[$obstacle xMin] > $from} {
                lappend kept [list $from [$obstacle xMin]]
            }
            if {[$obstacle xMax] < $to} {
                lappend kept [list [$obstacle xMax] $to]
            }
        }
        set spans $kept
    }
    foreach span $spans {
        lassign $span from to
        set xs {}
        for {set x $from} {$x < $to} {incr x $dbu} {
            lappend xs $x
        }
        lappend xs $to
        foreach x $xs {
            incr points
            set nearest 1e18
            foreach place $places {
                set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set where [format "(%.1f, %.1f)" [um $x] [um $y]]
            }
        }
    }
}
if {[llength $places] == 0 || $points == 0} {
    verdict spare_reach 0 "[llength $places] spare groups and $points placeable points to measure"
} else {
    verdict spare_reach [expr {$farthest <= $reach}] [format \
        "farthest of %d placeable points %.1f um from a spare group at %s (at most %.1f)" $points [um $farthest] \
        $where [um $reach]]
}

if {$failed} {
    puts "layout check FAIL: $failed items"
    exit 1
}
puts "layout check PASS"
