# mutant copies and verdicts

proc copy_sources {out files} {
    global root
    foreach file $files {
        file mkdir [file join $out mutant [file dirname $file]]
        file copy -force [file join $root $file] [file join $out mutant $file]
    }
}

proc replace_once {path old new} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set count 0
    set at [string first $old $text]
    while {$at >= 0} {
        incr count
        set at [string first $old $text [expr {$at + 1}]]
    }
    if {$count != 1} {
        error "$path: the text to change appears $count times, not once: $old"
    }
    set text [string map [list $old $new] $text]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# proof setup
proc start_proof {proofs arguments} {
    lassign $arguments name out
    if {![dict exists $proofs $name]} {
        puts stderr "unknown proof $name, known: [dict keys $proofs]"
        exit 2
    }
    file delete -force $out
    file mkdir $out
    return [list $name [dict get $proofs $name] [file normalize $out]]
}

# proof verdict
proc finish_proof {name proof result} {
    if {$result ne [dict get $proof expect]} {
        puts "$name: FAIL, expected [dict get $proof expect], got $result"
        exit 1
    }
    if {$result eq "pass"} {
        puts "$name: PASS, proved"
    } else {
        puts "$name: PASS, refused as it must be"
    }
}
