# scan insertion on the database

# scan twin of a plain flop
proc scan_twin {cell} {
    if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $cell -> edge drive vt]} {
        return ""
    }
    set db [ord::get_db]
    foreach step {0 1 -1 2 -2 3} {
        set twin SDF${edge}x[expr {$drive + $step}]_ASAP7_75t_$vt
        if {[$db findMaster $twin] ne "NULL"} {
            return $twin
        }
    }
    return ""
}

proc scan_ready_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# swap flops for scan twins
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0

    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }

        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_enable
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# register's clock port and edge
proc clock_domain {flop} {
    set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? "fall" : "rise"}]
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $edge]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match INV* $cell]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK" || $pin eq "A"} {
                    set input $iterm
                }
            }
        }
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    return [list "" $edge]
}

# clock gate driving a register
proc clock_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# registers grouped by clock gate
proc gate_order {flops} {
    set groups {}
    set places {}
    set index 0
    foreach flop $flops {
        set gate [clock_gate $flop]
        dict lappend groups $gate $flop
        dict lappend places $gate $index
        incr index
    }
    set ranked {}
    dict for {gate members} $groups {
        set positions [dict get $places $gate]
        lappend ranked [list $gate [expr {double([tcl::mathop::+ {*}$positions]) / [llength $positions]}]]
    }
    set ordered {}
    foreach item [lsort -real -index 1 $ranked] {
        lappend ordered {*}[serpentine_order [dict get $groups [lindex $item 0]]]
    }
    return $ordered
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc term_center {spec} {
    lassign $spec kind name
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set box [[$block findBTerm $name] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [split $name /] inst_name pin
    set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# serpentine order of registers
proc serpentine_order {flops} {
    if {[llength $flops] == 0} {
        return {}
    }
    set points {}
    set ly 1e12
    set uy -1e12
    set lx 1e12
    set ux -1e12
    foreach flop $flops {
        lassign [inst_center $flop] x y
        lappend points [list $flop $x $y]
        set lx [expr {min($lx, $x)}]
        set ux [expr {max($ux, $x)}]
        set ly [expr {min($ly, $y)}]
        set uy [expr {max($uy, $y)}]
    }
    set area [expr {max(1.0, ($ux - $lx)) * max(1.0, ($uy - $ly))}]
    # This strip height makes the expected step between neighbours shortest.
    set strip [expr {max(1000.0, sqrt(3.0 * $area / [llength $flops]))}]

    set keyed {}
    foreach point $points {
        lassign $point flop x y
        set row [expr {int(($y - $ly) / $strip)}]
        set along [expr {$row % 2 == 0 ? -$x : $x}]
        lappend keyed [list $flop $row $along]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
        lappend ordered [lindex $item 0]
    }
    return $ordered
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# detach a sink and what drove only it
proc free_sink {spec} {
    lassign $spec kind name
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set term [$block findBTerm $name]
    } else {
        lassign [split $name /] inst_name pin
        set term [[$block findInst $inst_name] findITerm $pin]
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        remove_unread_net $old
    }
    return $term
}

# A tied output reaches its port through buffers from synthesis, so they go with the tie.
proc remove_unread_net {net} {
    set readers [llength [$net getBTerms]]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers > 0} {
        return
    }
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[string match BUF* $master]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$input ne "NULL"} {
                remove_unread_net $input
            }
        }
    }
    odb::dbNet_destroy $net
}

# lockup latch on the launch clock
proc add_lockup {name launch data_net location} {
    set block [ord::get_db_block]
    set edge [lindex [clock_domain $launch] 1]
    set cell [expr {$edge eq "fall" ? "DHLx1_ASAP7_75t_R" : "DLLx1_ASAP7_75t_R"}]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    # The latch stands where its output goes, because the path into it has a whole cycle and the path out
    # of it only half.
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    return [list $latch $out]
}

# Each chain is {source sink}, an end being {port NAME} or {pin INST/PIN}.
proc stitch_scan_chains {chains {by_gate 0}} {
    set block [ord::get_db_block]

    # registers in chain order
    set domains {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict lappend domains [clock_domain $inst] $inst
        }
    }
    set root_size {}
    dict for {domain flops} $domains {
        dict incr root_size [lindex $domain 0] [llength $flops]
    }
    set ranked {}
    dict for {domain flops} $domains {
        lassign $domain root edge
        lappend ranked [list $domain [dict get $root_size $root] $root [expr {$edge eq "fall" ? 0 : 1}]]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 [lsort -index 2 [lsort -integer -index 3 $ranked]]] {
        set flops [serpentine_order [dict get $domains [lindex $item 0]]]
        if {$by_gate} {
            set flops [gate_order $flops]
        }
        lappend ordered {*}$flops
    }

    # pieces of nearly equal length
    set count [llength $chains]
    set total [llength $ordered]
    set pieces {}
    set begin 0
    for {set index 0} {$index < $count} {incr index} {
        set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        lappend pieces [lrange $ordered $begin [expr {$begin + $size - 1}]]
        incr begin $size
    }

    # nearest free piece, either way round
    set free [index_list $count]
    set definitions {}
    set chain_index 0
    foreach chain $chains {
        lassign $chain source sink
        set source_at [term_center $source]
        set sink_at [term_center $sink]
        set best ""
        foreach candidate $free {
            set piece [lindex $pieces $candidate]
            set first [inst_center [lindex $piece 0]]
            set last [inst_center [lindex $piece end]]
            set forward [expr {[distance $source_at $first] + [distance $last $sink_at]}]
            set backward [expr {[distance $source_at $last] + [distance $first $sink_at]}]
            foreach cost [list $forward $backward] reversed {0 1} {
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $candidate $reversed]
                }
            }
        }
        lassign $best cost candidate reversed
        set free [lsearch -all -inline -not -exact $free $candidate]
        set piece [lindex $pieces $candidate]
        if {$reversed} {
            set piece [lreverse $piece]
        }

        lappend definitions [wire_chain $chain_index $source $sink $piece]
        incr chain_index
    }
    return $definitions
}

proc index_list {count} {
    set values {}
    for {set value 0} {$value < $count} {incr value} {
        lappend values $value
    }
    return $values
}

# A synchronizer's first stage must not end a chain or a run of its domain, since it would then also drive
# a lockup latch, so the run's last other register moves to its end.
proc keep_first_stages_inside {piece} {
    set count [llength $piece]
    set run_start 0
    for {set position 0} {$position < $count} {incr position} {
        set root [lindex [clock_domain [lindex $piece $position]] 0]
        set next_root ""
        if {$position + 1 < $count} {
            set next_root [lindex [clock_domain [lindex $piece [expr {$position + 1}]]] 0]
        }
        if {$next_root eq $root} {
            continue
        }
        for {set keeper $position} {$keeper >= $run_start} {incr keeper -1} {
            if {![string match *sync_stage1* [[lindex $piece $keeper] getName]]} {
                break
            }
        }
        if {$keeper >= $run_start && $keeper != $position} {
            set flop [lindex $piece $keeper]
            set piece [linsert [lreplace $piece $keeper $keeper] $position $flop]
        }
        set run_start [expr {$position + 1}]
    }
    return $piece
}

proc wire_chain {index source sink piece} {
    set piece [keep_first_stages_inside $piece]
    set net [port_net [lindex $source 1]]
    set elements {}
    set previous ""
    set lockups 0
    foreach flop $piece {
        if {$previous ne "" && [lindex [clock_domain $previous] 0] ne [lindex [clock_domain $flop] 0]} {
            lassign [add_lockup scan_lockup_${index}_$lockups $previous $net [$flop getLocation]] latch net
            lappend elements [list lockup [$latch getName] [[$latch getMaster] getName] [clock_domain $previous]]
            incr lockups
        }
        [$flop findITerm SI] connect $net
        lappend elements [list flop [$flop getName] [[$flop getMaster] getName] [clock_domain $flop]]
        # Scan flops shift through QN, so each one inverts the shifted value.
        set net [output_net $flop QN]
        set previous $flop
    }

    lassign [add_lockup scan_lockup_${index}_$lockups $previous $net [term_center $sink]] latch out
    lappend elements [list lockup [$latch getName] [[$latch getMaster] getName] [clock_domain $previous]]
    [free_sink $sink] connect $out
    return [list $index $source $sink [llength $piece] $elements]
}

# compact pin groups by bisection
proc bisect_pins {pins most} {
    set work [list [list $pins [expr {max(1, int(ceil(double([llength $pins]) / $most)))}]]]
    set groups {}
    while {[llength $work] > 0} {
        lassign [lindex $work end] group parts
        set work [lrange $work 0 end-1]
        if {$parts == 1} {
            lappend groups $group
            continue
        }
        set points {}
        foreach pin $group {
            lassign [inst_center [$pin getInst]] x y
            lappend points [list $pin $x $y]
        }
        set xs [lsort -real -index 1 $points]
        set ys [lsort -real -index 2 $points]
        set spread_x [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
        set spread_y [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
        set sorted [expr {$spread_x >= $spread_y ? $xs : $ys}]
        set left_parts [expr {$parts / 2}]
        set cut [expr {round(double([llength $sorted]) * $left_parts / $parts)}]
        lappend work [list [lmap point [lrange $sorted 0 [expr {$cut - 1}]] {lindex $point 0}] $left_parts]
        lappend work [list [lmap point [lrange $sorted $cut end] {lindex $point 0}] [expr {$parts - $left_parts}]]
    }
    return $groups
}

proc centroid {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [inst_center [$pin getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# one level of buffers by group
proc buffer_pin_groups {groups cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    set index 0
    foreach group $groups {
        set name ${prefix}_$index
        set buffer [odb::dbInst_create $block $master $name]
        # The net is named apart from the buffer, since a Verilog module holds both in one name space.
        set net [odb::dbNet_create $block ${name}_net]
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm Y] connect $net
        lassign [centroid $group] x y
        set width [$master getWidth]
        $buffer setLocation [expr {$x - $width / 2}] $y
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

# scan enable tree
proc buffer_scan_enable {leaf_fanout trunk_fanout} {
    set net [port_net scan_en]
    $net setDoNotTouch 0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set leaves [buffer_pin_groups [bisect_pins $loads $leaf_fanout] BUFx4_ASAP7_75t_R scan_en_leaf]
    set trunks [buffer_pin_groups [bisect_pins $leaves $trunk_fanout] BUFx8_ASAP7_75t_R scan_en_trunk]
    foreach pin $trunks {
        $pin connect $net
    }
    $net setDoNotTouch 1
    foreach pin [concat $leaves $trunks] {
        set buffer [$pin getInst]
        $buffer setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    return [list [llength $loads] [llength $leaves] [llength $trunks]]
}

# chain definitions file
proc write_scan_chains {path definitions {segments {}}} {
    set file [open $path w]
    puts $file "# chain INDEX in PORT out PORT flops COUNT; then one element a line:"
    puts $file "# flop|lockup INSTANCE CELL CLOCK EDGE, or segment INSTANCE CHAIN COUNT"
    foreach definition $definitions {
        lassign $definition index source sink length elements
        set out [lindex $sink 1]
        if {[dict exists $segments $index]} {
            lassign [dict get $segments $index] instance chain count out
            incr length $count
        }
        puts $file "chain $index in [lindex $source 1] out $out flops $length"
        foreach element $elements {
            lassign $element kind name cell domain
            puts $file "  $kind $name $cell [join $domain { }]"
        }
        if {[dict exists $segments $index]} {
            puts $file "  segment $instance $chain $count"
        }
    }
    close $file
}
