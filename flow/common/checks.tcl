# checks that stop a stage

# inputs bounded by set_max_delay
proc bounded_inputs {} {
    global results

    write_sdc $results/bounds.sdc
    set file [open $results/bounds.sdc]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set ports {}
    foreach line [split $text \n] {
        if {![string match set_max_delay* $line] || ![regexp -- {-from (.*)} $line -> from]} {
            continue
        }
        regexp {^(.*?) -to } $from -> from
        foreach {whole name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
            lappend ports $name
        }
    }
    return $ports
}

# check_setup takes endpoints that only set_max_delay inputs reach (asynchronous resets, scan inputs
# outside shift) for unconstrained, though sign-off does not, so we let those pass. Every other finding
# stops the stage.
proc check_timing_setup {} {
    set findings [timing_setup_findings]
    set bounded [bounded_inputs]
    set faults {}
    set unread {}
    set excused 0
    foreach finding $findings {
        lassign $finding kind count items
        if {$kind eq "unread"} {
            lappend unread {*}$items
            continue
        }
        if {[llength $items] != $count} {
            lappend faults "$kind: $count stated, [llength $items] listed"
        }
        foreach name $items {
            if {$kind eq "unconstrained"} {
                set pins [get_pins [string map {[ \\[ ] \\]} $name]]
                set starts [get_fanin -to $pins -startpoints_only]
                set free 0
                foreach start $starts {
                    if {![get_property $start is_port]
                        || [lsearch -exact $bounded [get_property $start name]] < 0} {
                        incr free
                    }
                }
                if {[llength $starts] > 0 && $free == 0} {
                    incr excused
                    continue
                }
            }
            lappend faults "$kind $name"
        }
    }
    if {[llength $unread] > 0} {
        fail_check setup "check_setup printed [llength $unread] lines that the check cannot read" $unread
    }
    if {[llength $faults] > 0} {
        fail_check setup "check_setup found [llength $faults] unconstrained or unclocked items" $faults
    }
    pass_check setup "every endpoint constrained and every register clocked\
        ($excused reached only from inputs under set_max_delay)"
}

# legal macro placement
proc check_macros {allowed_orients} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        set cell [$master getName]
        set box [$inst getBBox]
        set lx [$box xMin]
        set ly [$box yMin]
        set ux [$box xMax]
        set uy [$box yMax]

        if {[lsearch -exact {FIRM LOCKED FIXED} [$inst getPlacementStatus]] < 0} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$lx % $grid != 0 || $ly % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[dict exists $allowed_orients $cell]} {
            set orient [$inst getOrient]
            if {[lsearch -exact [dict get $allowed_orients $cell] $orient] < 0} {
                lappend faults "$name ($cell) is turned $orient"
            }
        }
        foreach {other olx oly oux ouy} $boxes {
            if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $lx $ly $ux $uy
    }

    if {[llength $boxes] == 0} {
        fail_check macros "no macro found"
    }
    if {[llength $faults] > 0} {
        fail_check macros "[llength $faults] macro placement faults" $faults
    }
    pass_check macros "[expr {[llength $boxes] / 5}] macros legal"
}

# supply pins and grid connectivity
proc check_supplies {nets args} {
    set block [ord::get_db_block]
    set faults {}

    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ne "POWER" && $kind ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        fail_check supplies "[llength $faults] supply pins unconnected" $faults
    }

    foreach net $nets {
        if {[catch {check_power_grid -net $net {*}$args} connected] || $connected != 1} {
            fail_check supplies "the $net grid is not connected" [list $connected]
        }
    }
    pass_check supplies "every supply pin connected, grids of [join $nets {, }] whole"
}

# chain balance and chain ends
proc check_scan_chains {definitions tolerance {segments {}}} {
    set lengths {}
    set faults {}
    foreach definition $definitions {
        lassign $definition index source sink length elements
        if {[dict exists $segments $index]} {
            incr length [lindex [dict get $segments $index] 2]
        }
        lappend lengths $length
        set last ""
        foreach element $elements {
            if {[lindex $element 0] eq "flop"} {
                set last [lindex $element 1]
            }
        }
        if {[string match *sync_stage1* $last]} {
            lappend faults "chain $index ends on $last"
        }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > $tolerance * $longest} {
        lappend faults "chains run from $shortest to $longest flops"
    }
    if {[llength $faults] > 0} {
        fail_check scan "[llength $faults] chain faults" $faults
    }
    pass_check scan "[llength $lengths] chains of $shortest to $longest flops"
}

# column channels {lx ly ux uy}
proc block_channels {cell} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set channels {}
    foreach lower $boxes {
        foreach upper $boxes {
            lassign $lower lx ly ux uy
            lassign $upper olx oly oux ouy
            if {$lx == $olx && $ux == $oux && $oly > $uy} {
                lappend channels [list $lx $uy $ux $oly]
            }
        }
    }
    return $channels
}

# cells standing in a channel
proc channel_cells {channels} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        lassign [inst_center $inst] x y
        foreach channel $channels {
            lassign $channel lx ly ux uy
            if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
                lappend found [list $inst $channel]
            }
        }
    }
    return $found
}

# Cells in a channel are pushed a little into the spine beside it and legalized again until none is left,
# because the channels' soft blockage keeps out neither repair buffers nor the legalizer.
proc clear_channels {cell} {
    set channels [block_channels $cell]
    set die [[ord::get_db_block] getDieArea]
    set moved 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set found [channel_cells $channels]
        if {[llength $found] == 0} {
            break
        }
        set step [expr {2000 * $pass}]
        foreach item $found {
            lassign $item inst channel
            lassign $channel lx ly ux uy
            lassign [$inst getLocation] x y
            if {$lx == [$die xMin]} {
                set x [expr {$ux + $step}]
            } else {
                set x [expr {$lx - $step - [[$inst getMaster] getWidth]}]
            }
            $inst setLocation $x $y
            incr moved
        }
        detailed_placement
    }
    return $moved
}

proc check_plain_channels {cell} {
    set channels [block_channels $cell]
    set faults {}
    foreach item [channel_cells $channels] {
        lassign [inst_center [lindex $item 0]] x y
        lappend faults [format "%s stands in a channel at (%.2f, %.2f)" [[lindex $item 0] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {[llength $faults] > 0} {
        fail_check channels "[llength $faults] cells in the channels between blocks" $faults
    }
    pass_check channels "[llength $channels] channels between blocks hold no cells"
}
