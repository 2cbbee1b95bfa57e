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
set groups {}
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
        if {$over > 0} {
            lappend groups [list $corner $kind $port [format %+.1f $difference]]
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

# A failure counts as explained once the run record's section quotes, for every corner and kind that fails, its
# worst port and difference as the table gives them.
set explanation [section_text $note "Liberty against flat timing"]
set explained [expr {$explanation ne "" && $one_sided_total == 0}]
foreach group $groups {
    lassign $group corner kind port difference
    if {[string first $port $explanation] < 0 || [string first $difference $explanation] < 0} {
        set explained 0
    }
}
lassign $worst_all kind port clock edge value reference difference corner
set text [format "%d of %d arcs over %s ps, worst %+.1f ps (%s %s %s %s at %s), %d arcs on one side only" \
    $over_total $total $limit $difference $kind $port $clock $edge $corner $one_sided_total]
if {$explained} {
    append text ", explained in $note"
}
puts "$label FAIL: $text"
exit 1
