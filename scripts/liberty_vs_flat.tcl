# Liberty model against flat timing

lassign $argv limit note folder
set corners [lrange $argv 3 end]
set label "liberty against flat timing"

proc give_up {text} {
    puts "$::label FAIL: $text"
    exit 1
}

# port table of one side
proc read_table {path} {
    if {![file isfile $path]} {
        give_up "no table $path"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    set header [lindex $lines 0]
    if {![regexp {^# port timing \S+ (\S+) \S+, input slew (\S+) ps, output load (\S+) fF$} $header -> level slew load]} {
        give_up "$path has no header"
    }
    set values {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
            give_up "unreadable line in $path: $line"
        }
        dict set values [lrange $fields 0 3] [lindex $fields 4]
    }
    if {[dict size $values] == 0} {
        give_up "$path has no arc"
    }
    return [list $level $slew $load $values]
}

# one section of a run record
proc section_text {path title} {
    if {$path eq "-" || ![file isfile $path]} {
        return ""
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set text ""
    set inside 0
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
        set line [lindex $lines $index]
        set next [lindex $lines $index+1]
        set titled [expr {[string trim $line] ne "" && [regexp {^([=\-~^"'`#*+])\1{2,}\s*$} $next]}]
        if {$titled} {
            if {$inside} {
                break
            }
            set inside [expr {[string trim $line] eq $title}]
        }
        if {$inside} {
            append text $line \n
        }
    }
    return $text
}

set kinds {setup hold {clock to output max} {clock to output min}}
set total 0
set over_total 0
set one_sided_total 0
set worst_all {}
set over_arcs {}
set summary {}
foreach corner $corners {
    lassign [read_table $folder/liberty_$corner.txt] level slew load model
    lassign [read_table $folder/flat_$corner.txt] flat_level flat_slew flat_load flat
    if {$level ne $flat_level || $slew != $flat_slew || $load != $flat_load} {
        give_up "the two sides at $corner differ in level, input slew or output load"
    }

    set rows {}
    set one_sided {}
    dict for {key value} $model {
        if {[dict exists $flat $key]} {
            set difference [expr {$value - [dict get $flat $key]}]
            lappend rows [list {*}$key $value [dict get $flat $key] $difference]
        } else {
            lappend one_sided [list liberty {*}$key]
        }
    }
    dict for {key value} $flat {
        if {![dict exists $model $key]} {
            lappend one_sided [list flat {*}$key]
        }
    }
    set rows [lmap item [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 6])}] $row}]] {
        lindex $item 1
    }]

    # full table, largest difference first
    set file [open $folder/liberty_vs_flat_$corner.txt w]
    puts $file "Liberty model against flat timing of $level at $corner, input slew $slew ps, output load $load fF"
    puts $file "Setup counts back from the next rising clock edge, hold and clock to output from the launching edge."
    puts $file [format "%-20s %-16s %-8s %-5s %10s %10s %10s" kind port clock edge "liberty ps" "flat ps" "diff ps"]
    foreach row $rows {
        lassign $row kind port clock edge value reference difference
        puts $file [format "%-20s %-16s %-8s %-5s %10.2f %10.2f %+10.2f" $kind $port $clock $edge $value $reference \
            $difference]
    }
    foreach item $one_sided {
        lassign $item side kind port clock edge
        puts $file [format "%-20s %-16s %-8s %-5s only on the %s side" $kind $port $clock $edge $side]
    }
    close $file

    # worst difference of each kind
    lappend summary "" "$level at $corner, input slew $slew ps, output load $load fF: [llength $rows] arcs on both sides,\
        [llength $one_sided] on one side only"
    lappend summary [format "  %-20s %6s %9s %9s  %-16s %-8s %-5s %10s %10s" kind arcs over "worst ps" port clock \
        edge "liberty ps" "flat ps"]
    foreach kind $kinds {
        set of_kind [lsearch -all -inline -index 0 -exact $rows $kind]
        if {[llength $of_kind] == 0} {
            lappend summary [format "  %-20s %6d" $kind 0]
            continue
        }
        set over [llength [lmap row $of_kind {if {abs([lindex $row 6]) > $limit} {set row} else continue}]]
        lassign [lindex $of_kind 0] kind port clock edge value reference difference
        lappend summary [format "  %-20s %6d %9d %+9.1f  %-16s %-8s %-5s %10.1f %10.1f" $kind [llength $of_kind] $over \
            $difference $port $clock $edge $value $reference]
        foreach row $of_kind {
            if {abs([lindex $row 6]) > $limit} {
                lappend over_arcs [list $corner {*}$row]
            }
        }
        incr over_total $over
    }
    foreach item [lrange $one_sided 0 9] {
        lappend summary "  only on the [lindex $item 0] side: [lrange $item 1 end]"
    }
    incr total [llength $rows]
    incr one_sided_total [llength $one_sided]
    set worst [lindex $rows 0]
    if {[llength $worst_all] == 0 || abs([lindex $worst 6]) > abs([lindex $worst_all 6])} {
        set worst_all [concat $worst $corner]
    }
}

puts [join [lrange $summary 1 end] \n]
puts ""
if {$over_total == 0 && $one_sided_total == 0} {
    puts [format "%s PASS: all %d arcs at %s within %s ps" $label $total [join $corners {, }] $limit]
    exit 0
}

# An arc over the limit is explained when the run record's section lists it on a line of its own (corner, kind,
# port, clock, edge, Liberty, flat and difference, as the table gives them) and the model errs on the safe side
# for a neighbour: a larger setup or hold requirement, a later latest output or an earlier earliest one.
set explanation [section_text $note "Liberty against flat timing"]
set listed {}
foreach line [split $explanation \n] {
    if {[regexp {^(SS|TT|FF)\s+(setup|hold|clock to output max|clock to output min)\s+(\S+)\s+(\S+)\s+(rise|fall)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([+-][0-9.]+)\s*$} \
            $line -> corner kind port clock edge value reference difference]} {
        dict set listed [list $corner $kind $port $clock $edge] $difference
    }
}
set unlisted {}
set unsafe {}
set explained_count 0
foreach arc $over_arcs {
    lassign $arc corner kind port clock edge value reference difference
    set key [list $corner $kind $port $clock $edge]
    set text [format %+.1f $difference]
    set safe [expr {$kind eq "clock to output min" ? $difference < 0 : $difference > 0}]
    if {!$safe} {
        lappend unsafe "$key $text"
    } elseif {![dict exists $listed $key] || [dict get $listed $key] ne $text} {
        lappend unlisted "$key $text"
    } else {
        incr explained_count
    }
    dict unset listed $key
}
lassign $worst_all kind port clock edge value reference difference corner
set text [format "%d of %d arcs over %s ps, worst %+.1f ps (%s %s %s %s at %s)" \
    $over_total $total $limit $difference $kind $port $clock $edge $corner]
if {$one_sided_total == 0 && [llength $unlisted] == 0 && [llength $unsafe] == 0 && [dict size $listed] == 0} {
    puts "$label PASS: [expr {$total - $over_total}] of $total arcs at [join $corners {, }] within $limit ps,\
        the other $over_total on the safe side and each listed in $note"
    exit 0
}
if {$one_sided_total > 0} {
    append text ", $one_sided_total on one side only"
}
foreach {name items} [list "on the unsafe side" $unsafe "not listed in $note" $unlisted \
        "listed in $note but not over the limit" [lmap {key value} $listed {list {*}$key $value}]] {
    if {[llength $items] > 0} {
        append text ", [llength $items] $name (first: [join [lindex $items 0]])"
    }
}
puts "$label FAIL: $text"
exit 1
