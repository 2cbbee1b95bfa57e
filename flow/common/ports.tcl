# port registers and their placement region

proc is_register_master {master} {
    set name [$master getName]
    return [expr {[string match SDF* $name] || [string match DFF* $name]}]
}

# The last register of each output and the first registers of each input, found from the ports' cones. An input
# that reaches more than max_fanout registers, such as a reset or a ready, is a broadcast, and its registers stay
# with the logic they serve.
proc port_registers {max_fanout} {
    set block [ord::get_db_block]
    set names {}
    foreach port [get_ports -filter "direction == output"] {
        foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
            lappend names [get_full_name $cell]
        }
    }
    foreach port [get_ports -filter "direction == input"] {
        set first [get_fanout -from $port -endpoints_only -only_cells]
        if {[llength $first] <= $max_fanout} {
            foreach cell $first {
                lappend names [get_full_name $cell]
            }
        }
    }
    set registers {}
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [is_register_master [$inst getMaster]]} {
            lappend registers $inst
        }
    }
    return $registers
}

# A region keeps its group's cells inside its box and lets other cells in too.
proc hold_in_region {name insts x_min y_min x_max y_max} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x_min] [ord::microns_to_dbu $y_min] \
        [ord::microns_to_dbu $x_max] [ord::microns_to_dbu $y_max]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $group
}

# Global placement leaves the registers against the band's inner edge, pulled there by their logic. Within
# each strip of rows they are moved east, in their order from west to east, so that they fill the band evenly;
# one that already stands further east stays.
proc spread_in_band {insts x_min x_max strip} {
    set strips {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict lappend strips [expr {int($y / [ord::microns_to_dbu $strip])}] [list $x $y $inst]
    }
    set low [ord::microns_to_dbu $x_min]
    set span [expr {[ord::microns_to_dbu $x_max] - $low}]
    set moved 0
    dict for {key members} $strips {
        set members [lsort -integer -index 0 $members]
        set count [llength $members]
        set index 0
        foreach member $members {
            lassign $member x y inst
            set target [expr {$low + int(($span - [[$inst getMaster] getWidth]) * ($index + 0.5) / $count)}]
            if {$target > $x} {
                $inst setLocation $target $y
                incr moved
            }
            incr index
        }
    }
    return $moved
}
