# ECO helpers for the routed layout

# cell name without its threshold
proc cell_footprint {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} footprint
    return $footprint
}

# pin signature of a net
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [cell_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc routed_net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set signatures [$net getName] [net_signature $net]
        }
    }
    return $signatures
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# snapshot before the edits
proc start_eco {} {
    global eco_signatures eco_masters signal_layers clock_layers

    remove_fillers
    set eco_signatures [routed_net_signatures]
    set eco_masters [cell_masters]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
}

# buffers for far clock sinks
proc buffer_far_clock_sinks {limit cell} {
    set block [ord::get_db_block]
    set limit_dbu [ord::microns_to_dbu $limit]
    set added {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            # Clock gates and memories are left alone, because a buffer ahead of a gate delays its whole
            # branch and its paths then need hold buffers.
            set sink [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![string match {[SD]DF*} $sink] && ![string match DLL* $sink]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $limit_dbu} {
                lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set count [llength $far]
        set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $far -location $location \
            -buffer_name eco_clkbuf -net_name eco_clknet]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        lappend added [list [$net getName] $count]
    }
    return $added
}

# worst hold of every scene
proc worst_hold_ps {} {
    set worst ""
    dict for {scene slacks} [scene_slacks] {
        set value [dict get $slacks hold]
        if {$value ne "" && ($worst eq "" || $value < $worst)} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        error "no hold slack in any scene"
    }
    return $worst
}

# legalize and reroute the edits
proc finish_eco {route_args} {
    global eco_signatures eco_masters

    set block [ord::get_db_block]
    set locked {}
    set added {}
    set resized 0
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $eco_masters $name]} {
            dict incr added [cell_footprint $master]
            continue
        }
        set before [dict get $eco_masters $name]
        if {[cell_footprint $before] ne [cell_footprint $master]} {
            incr resized
            continue
        }
        if {$before ne $master} {
            incr swapped
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set removed 0
    dict for {name master} $eco_masters {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $eco_signatures $name] || [dict get $eco_signatures $name] ne [net_signature $net]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    global_route -end_incremental
    if {$unrouted > 0} {
        detailed_route {*}$route_args
    }
    return [dict create added $added resized $resized swapped $swapped removed $removed \
        rerouted $rerouted routed $unrouted]
}

# ECO report
proc write_eco_report {path changes clock_buffers before after} {
    set file [open $path w]
    set total 0
    dict for {cell count} [dict get $changes added] {
        incr total $count
    }
    puts $file [format "%-28s %s" cells_added $total]
    dict for {cell count} [dict get $changes added] {
        puts $file [format "    %-24s %d" $cell $count]
    }
    foreach key {resized swapped removed} {
        puts $file [format "%-28s %s" cells_$key [dict get $changes $key]]
    }
    puts $file [format "%-28s %s" nets_rerouted [dict get $changes rerouted]]
    puts $file [format "%-28s %s" nets_routed [dict get $changes routed]]
    puts $file [format "%-28s %d" far_clock_sinks_buffered [llength $clock_buffers]]
    foreach item $clock_buffers {
        puts $file "    [lindex $item 0]: [lindex $item 1] sinks"
    }
    puts $file "\n[format {%-24s %12s %12s} figure before after]"
    dict for {key value} $before {
        if {[string match *_ps $key] && [dict exists $after $key]} {
            puts $file [format "%-24s %12s %12s" $key $value [dict get $after $key]]
        }
    }
    close $file
}
