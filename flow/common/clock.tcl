# clock tree helpers

# detached pins as {instance pin net}
proc detach_clock_pins {cells pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $cells [[$inst getMaster] getName]] < 0} {
            continue
        }
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            lappend detached [list $inst $pin [$iterm getNet]]
            $iterm disconnect
        }
    }
    return $detached
}

proc is_buffer_master {master} {
    return [string match BUF* [$master getName]]
}

# register leaf nets {net driver_inst}
proc register_leaf_nets {root} {
    set leaves {}
    set work [list $root]
    while {[llength $work] > 0} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            # Nets behind clock gates are left out, so that a macro never lands on a gated branch.
            if {[is_buffer_master $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend work $out
                }
            } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
                incr registers
            }
        }
        if {$registers > 0} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver ne ""} {
                lappend leaves [list $net $driver]
            }
        }
    }
    return $leaves
}

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# macro clock buffers, {pin net} pairs
proc attach_clock_pins {detached cell {lift 0} {near_feed 0}} {
    set attached {}
    set leaves_of {}
    foreach item $detached {
        lassign $item inst pin root
        set key [$root getName]
        if {![dict exists $leaves_of $key]} {
            dict set leaves_of $key [register_leaf_nets $root]
        }
        set iterm [$inst findITerm $pin]
        set at [iterm_center $iterm]
        set best ""
        foreach leaf [dict get $leaves_of $key] {
            lassign $leaf net driver
            if {![is_buffer_master [$driver getMaster]]} {
                continue
            }
            set length [distance $at [inst_center $driver]]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $driver]
            }
        }
        # The pin is fed from the net above its nearest leaf buffer, one level higher for each lift, so that
        # the macro is clocked about as deep as its registers rather than far ahead of them on a branch of
        # its own or late as one more heavy load on a leaf.
        set feed $root
        if {$best ne ""} {
            set feed [[[lindex $best 1] findITerm A] getNet]
            for {set level 0} {$level < $lift} {incr level} {
                set driver [tree_driver $feed]
                if {$driver eq "" || ![is_buffer_master [$driver getMaster]]} {
                    break
                }
                set feed [[$driver findITerm A] getNet]
            }
        }
        # With near_feed the buffer stands at the feed's load pin nearest the macro and drives the wire to the
        # macro itself. At the pin, that wire loaded a tree net that was sized for its registers alone, and
        # every register below it was clocked late.
        set place $at
        if {$near_feed} {
            set place [nearest_load_pin $feed $at]
        }
        $iterm connect $feed
        set name [$inst getName]/$pin
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
            -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
            -buffer_name clkbuf_macro -net_name clknet_macro]
        # A long wire gets a second buffer at the macro, which keeps the edge at its pin sharp.
        if {$near_feed && [distance $place $at] > [ord::microns_to_dbu $::macro_clock_reach]} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
                -location [list [ord::dbu_to_microns [lindex $at 0]] [ord::dbu_to_microns [lindex $at 1]]] \
                -buffer_name clkbuf_macro_pin -net_name clknet_macro_pin
        }
        lappend attached [list $name [$feed getName]]
    }
    return $attached
}

# centre of a net's input pin nearest a point
proc nearest_load_pin {net at} {
    set best ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set centre [iterm_center $iterm]
        set length [distance $at $centre]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $centre]
        }
    }
    if {$best eq ""} {
        return $at
    }
    return [lindex $best 1]
}

# pin latency {min mean max count}
proc clock_pin_latency {clock scene {macros 0}} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set is_macro [get_property [get_cells -of_objects $pin] is_macro]
        if {$is_macro != $macros} {
            continue
        }
        set text ""
        tee -quiet -variable text [list report_arrival -scene $scene -digits 2 $pin]
        if {[regexp {\(clock \w+\)\s+r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]
            || [regexp {r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            lappend values [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $values] == 0} {
        return {}
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] [llength $values]]
}

# scan enable root and branches
proc root_scan_enable {fanout {middle_fanout 3}} {
    set net [port_net scan_en]
    $net setDoNotTouch 0
    set trunks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend trunks $iterm
            [$iterm getInst] setDoNotTouch 0
        }
    }
    # Placement hangs every trunk buffer on the port's net, far past the slew limit, so a root at the port
    # and branch buffers by patch take that net apart, with middle buffers where the branches are many (at
    # the top the root alone drove seven branches at 0.38 ns of slew). The root's own net is left to
    # repair_design.
    set branches [buffer_pin_groups [bisect_pins $trunks $fanout] BUFx12f_ASAP7_75t_R scan_en_branch]
    set middles {}
    set root_loads $branches
    if {[llength $branches] > $middle_fanout} {
        set middles [buffer_pin_groups [bisect_pins $branches $middle_fanout] BUFx12f_ASAP7_75t_R scan_en_middle]
        set root_loads $middles
    }
    set root_net [odb::dbNet_create [ord::get_db_block] scan_en_root_net]
    foreach pin $root_loads {
        $pin connect $root_net
    }
    set root [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] scan_en_root]
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $root_net
    set port [[[ord::get_db_block] findBTerm scan_en] getBBox]
    $root setLocation [$port xMin] [$port yMin]
    $root setPlacementStatus PLACED

    foreach buffer [lmap pin [concat $middles $branches $trunks] {$pin getInst}] {
        $buffer setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    $root setDoNotTouch 1
    $net setDoNotTouch 1
    return [list [llength $trunks] [llength $branches] [llength $middles]]
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

# buffers at bare ports, and with reach at ports whose repeaters stand further than that from the pin
proc buffer_bare_ports {cell skip {reach ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [lsearch -exact $skip [$bterm getName]] >= 0} {
            continue
        }
        set bare 0
        set driver ""
        set box [$bterm getBBox]
        set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            if {![is_repeater [$iterm getInst]]} {
                set bare 1
            } elseif {$reach ne "" && [distance $pin [inst_center [$iterm getInst]]] > [ord::microns_to_dbu $reach]} {
                set bare 1
            }
        }
        if {!$bare || [llength [$net getITerms]] == 0} {
            continue
        }
        set name port_buffer_$added
        set buffer [odb::dbInst_create $block $master $name]
        set inner [odb::dbNet_create $block ${name}_net]
        # The port keeps its net, which bears its name in the netlist, and the cells move behind the buffer.
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            $iterm disconnect
            [$inst findITerm $pin] connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr added
    }
    return $added
}

# supply strap centre lines
proc strap_centres {layer} {
    set centres {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                if {[$box getDY] > 10 * [$box getDX]} {
                    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
    }
    return [lsort -integer -unique $centres]
}

# clock buffers under the straps
proc align_clock_buffers {layer} {
    set centres [strap_centres $layer]
    if {[llength $centres] == 0} {
        error "no supply straps on $layer"
    }
    set site [ord::microns_to_dbu 0.054]
    set moved 0
    # Each clock buffer slides along its row under the nearest strap, where the vias are, because clock
    # buffers draw the largest currents and the 18 nm rails that feed them drop several millivolts over a
    # micron or two.
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set centre [expr {$x + $width / 2}]
        set best [lindex $centres 0]
        foreach strap $centres {
            if {abs($strap - $centre) < abs($best - $centre)} {
                set best $strap
            }
        }
        set new_x [expr {(($best - $width / 2) / $site) * $site}]
        if {$new_x != $x} {
            $inst setLocation $new_x $y
            incr moved
        }
    }
    return $moved
}
