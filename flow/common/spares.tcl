# spare cell groups for metal-only ECOs

# one group, by role
set spare_group {
    nand     NAND2x1_ASAP7_75t_R
    nor      NOR2x1_ASAP7_75t_R
    inv0     INVx2_ASAP7_75t_R
    inv1     INVx2_ASAP7_75t_R
    buf      BUFx2_ASAP7_75t_R
    aoi      AOI22x1_ASAP7_75t_R
    oai      OAI22x1_ASAP7_75t_R
    ao       AO22x1_ASAP7_75t_R
    flop     SDFHx1_ASAP7_75t_R
    tie_high TIEHIx1_ASAP7_75t_R
    tie_low  TIELOx1_ASAP7_75t_R
}

# A tile with less of its area in rows than this is left to its neighbours' groups.
set spare_tile_share 0.2

proc cut_interval {intervals low high} {
    set kept {}
    foreach interval $intervals {
        lassign $interval from to
        if {$high <= $from || $low >= $to} {
            lappend kept $interval
            continue
        }
        if {$low > $from} {
            lappend kept [list $from $low]
        }
        if {$high < $to} {
            lappend kept [list $high $to]
        }
    }
    return $kept
}

proc cut_rows {rows height boxes} {
    dict for {y intervals} $rows {
        foreach box $boxes {
            lassign $box lx ly ux uy
            if {$y < $uy && $y + $height > $ly} {
                set intervals [cut_interval $intervals $lx $ux]
            }
        }
        dict set rows $y $intervals
    }
    return $rows
}

# Placeable rows as {y {{x0 x1} ...}} in DBU: every row, less blockages (soft ones too, which keep the
# top's channels clear) and block instances. With fixed set, fixed cells such as taps are cut out as well.
proc placeable_rows {fixed} {
    set block [ord::get_db_block]
    set rows {}
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        set height [$box dy]
    }
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {[[$inst getMaster] isBlock] || ($fixed && $status in {FIRM LOCKED FIXED COVER})} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [list [cut_rows $rows $height $boxes] $height]
}

# area and centre of the rows in one region
proc rows_in {rows height lx ly ux uy} {
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    dict for {y intervals} $rows {
        set middle [expr {$y + $height / 2.0}]
        if {$middle < $ly || $middle >= $uy} {
            continue
        }
        foreach interval $intervals {
            lassign $interval from to
            set from [expr {max($from, $lx)}]
            set to [expr {min($to, $ux)}]
            if {$to > $from} {
                set length [expr {($to - $from) * double($height)}]
                set area [expr {$area + $length}]
                set sum_x [expr {$sum_x + $length * ($from + $to) / 2.0}]
                set sum_y [expr {$sum_y + $length * $middle}]
            }
        }
    }
    if {$area == 0} {
        return [list 0.0 0 0]
    }
    return [list $area [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
}

# cells of a group in two rows, widest first into the shorter row
proc pack_group {roles} {
    set db [ord::get_db]
    set sized {}
    foreach {role cell} $roles {
        lappend sized [list $role $cell [[$db findMaster $cell] getWidth]]
    }
    set lines {{} {}}
    set fill {0 0}
    foreach item [lsort -integer -decreasing -index 2 $sized] {
        set line [expr {[lindex $fill 0] <= [lindex $fill 1] ? 0 : 1}]
        lset lines $line [concat [lindex $lines $line] [list $item]]
        lset fill $line [expr {[lindex $fill $line] + [lindex $item 2]}]
    }
    return [list $lines [tcl::mathfunc::max {*}$fill]]
}

# free spot of two rows nearest a point, {cost left lower} or {} if there is none
proc free_spot {rows height site x y width} {
    set best {}
    foreach lower [lsort -integer [dict keys $rows]] {
        set upper [expr {$lower + $height}]
        if {![dict exists $rows $upper]} {
            continue
        }
        set rise [expr {abs($upper - $y)}]
        if {[llength $best] > 0 && $rise >= [lindex $best 0]} {
            continue
        }
        foreach low_interval [dict get $rows $lower] {
            foreach high_interval [dict get $rows $upper] {
                set from [expr {max([lindex $low_interval 0], [lindex $high_interval 0])}]
                set to [expr {min([lindex $low_interval 1], [lindex $high_interval 1])}]
                set from [expr {(($from + $site - 1) / $site) * $site}]
                set last [expr {(($to - $width) / $site) * $site}]
                if {$last < $from} {
                    continue
                }
                set left [expr {min(max(round(($x - $width / 2.0) / $site) * $site, $from), $last)}]
                set cost [expr {abs($left + $width / 2.0 - $x) + $rise}]
                if {[llength $best] == 0 || $cost < [lindex $best 0]} {
                    set best [list $cost $left $lower]
                }
            }
        }
    }
    return $best
}

proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "no row at $y"
}

# The pitch follows from the placeable area and the nominal group count, and each tile with enough rows
# gets one group. The flop is not dont_touch, because the tree builder stops on a dont_touch sink.
proc place_spare_groups {nominal clock_port} {
    global spare_group spare_tile_share results

    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]

    # placeable area and grid
    lassign [placeable_rows 0] rows height
    set area 0.0
    set lx 1e18
    set ly 1e18
    set ux -1e18
    set uy -1e18
    dict for {y intervals} $rows {
        foreach interval $intervals {
            lassign $interval from to
            set area [expr {$area + ($to - $from) * double($height)}]
            set lx [expr {min($lx, $from)}]
            set ux [expr {max($ux, $to)}]
            set ly [expr {min($ly, $y)}]
            set uy [expr {max($uy, $y + $height)}]
        }
    }
    set pitch [expr {sqrt($area / $nominal)}]
    set columns [expr {int(ceil(($ux - $lx) / $pitch))}]
    set lines [expr {int(ceil(($uy - $ly) / $pitch))}]
    set tile_x [expr {double($ux - $lx) / $columns}]
    set tile_y [expr {double($uy - $ly) / $lines}]

    # tiles with rows
    set targets {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {$lx + $column * $tile_x}]
            set y0 [expr {$ly + $line * $tile_y}]
            lassign [rows_in $rows $height $x0 $y0 [expr {$x0 + $tile_x}] [expr {$y0 + $tile_y}]] share x y
            if {$share >= $spare_tile_share * $tile_x * $tile_y} {
                lappend targets [list $column $line $x $y]
            }
        }
    }

    # free spots
    lassign [placeable_rows 1] free height
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [pack_group $spare_group] packed width
    set spots {}
    set faults {}
    foreach target $targets {
        lassign $target column line x y
        set spot [free_spot $free $height $site $x $y $width]
        if {[llength $spot] == 0} {
            lappend faults "tile $column,$line has no free spot"
            continue
        }
        lassign $spot cost left lower
        lappend spots [list $column $line $x $y $cost $left $lower]
        set box [list [list $left $lower [expr {$left + $width}] [expr {$lower + 2 * $height}]]]
        set free [cut_rows $free $height $box]
    }
    if {[llength $faults] > 0} {
        fail_check spares "[llength $faults] tiles without a spare group" $faults
    }

    # groups
    set clock_net [port_net $clock_port]
    set index 0
    set cells 0
    set report {}
    foreach spot $spots {
        lassign $spot column line x y cost left lower
        set prefix spare_$index
        set low [odb::dbNet_create $block ${prefix}_low]
        foreach line_cells $packed offset {0 1} {
            set row_y [expr {$lower + $offset * $height}]
            set orient [row_orient $row_y]
            set at $left
            foreach item $line_cells {
                lassign $item role cell cell_width
                set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$role]
                $inst setOrient $orient
                $inst setLocation $at $row_y
                $inst setPlacementStatus PLACED
                set at [expr {$at + $cell_width}]
                incr cells
                if {$role eq "tie_low"} {
                    [$inst findITerm L] connect $low
                } elseif {$role eq "flop"} {
                    [$inst findITerm CLK] connect $clock_net
                    foreach pin {D SI SE} {
                        [$inst findITerm $pin] connect $low
                    }
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $low
                        }
                    }
                }
                if {$role ne "flop"} {
                    $inst setDoNotTouch 1
                }
            }
        }
        $low setDoNotTouch 1
        lappend report [format "%-10s %3d %3d %9.3f %9.3f %8.3f" $prefix $column $line \
            [expr {double($left + $width / 2.0) / $dbu}] [expr {double($lower + $height) / $dbu}] \
            [expr {$cost / $dbu}]]
        incr index
    }

    # report
    set summary [dict create \
        placeable_um2 [format %.1f [expr {$area / $dbu / $dbu}]] \
        nominal_groups $nominal \
        pitch_um [format %.3f [expr {$pitch / $dbu}]] \
        grid "$columns x $lines" \
        tile_um [format "%.3f x %.3f" [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}]] \
        groups $index \
        cells $cells \
        group_um [format "%.3f x %.3f" [expr {double($width) / $dbu}] [expr {2.0 * $height / $dbu}]]]
    write_summary $results/spares.rpt $summary
    set file [open $results/spares.rpt a]
    puts $file "\ngroup      column line   x (um)    y (um)   off the rows' centre (um)"
    foreach line $report {
        puts $file $line
    }
    close $file
    puts "spares: $index groups, $cells cells, on a $columns x $lines grid of\
        [dict get $summary tile_um] um tiles (pitch [dict get $summary pitch_um] um)"
    return [list $index $cells]
}

# spare flops' clock pins as {instance pin net}, off the clock net while the tree is built and repaired
proc detach_spare_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_flop [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne "NULL"} {
            lappend detached [list $inst CLK [$iterm getNet]]
            $iterm disconnect
        }
    }
    return $detached
}

# Each spare flop joins the ungated leaf net whose register stands nearest, once the tree is repaired,
# because the tree and its repairs then see the registers alone. The flop hangs on a buffer beside that
# register, so that its wire does not load the leaf, and a flop farther than the limit gets a second
# buffer beside it for a sharp edge.
proc attach_spare_clocks {detached limit cell} {
    set sinks_of {}
    set lengths {}
    set buffers 0
    foreach item $detached {
        lassign $item inst pin root
        set key [$root getName]
        if {![dict exists $sinks_of $key]} {
            set sinks {}
            foreach leaf [register_leaf_nets $root] {
                lassign $leaf net driver
                if {![is_buffer_master [$driver getMaster]]} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend sinks [list $net [iterm_center $iterm]]
                    }
                }
            }
            dict set sinks_of $key $sinks
        }
        set iterm [$inst findITerm $pin]
        set at [iterm_center $iterm]
        set best ""
        foreach sink [dict get $sinks_of $key] {
            set length [distance $at [lindex $sink 1]]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length {*}$sink]
            }
        }
        if {$best eq ""} {
            fail_check spares "no leaf of the $key tree for [$inst getName]"
        }
        lassign $best length net tap
        $iterm connect $net
        lappend lengths $length
        set places [list $tap]
        if {$length > [ord::microns_to_dbu $limit]} {
            lappend places $at
        }
        foreach place $places {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/$pin] \
                -location [lmap value $place {ord::dbu_to_microns $value}] \
                -buffer_name clkbuf_spare -net_name clknet_spare]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            incr buffers
        }
    }
    return [list $lengths $buffers]
}
