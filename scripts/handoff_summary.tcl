# hand-off read-back summary

set levels [lindex $argv 0]
set corners {SS TT FF}
set modes {func bist shift capture}

# Lines of the form 'view FILE CORNER PASS|FAIL: text', where CORNER is - for a view read once. A missing log
# leaves its views unread.
set found {}
foreach path [lrange $argv 1 end] {
    if {![file exists $path]} {
        continue
    }
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^view (\S+) (\S+) (PASS|FAIL): (.*)$} $line -> view corner status text]} {
            dict set found $view $corner [list $status $text]
        }
    }
    close $file
}

# expected views and corners
set expected {}
foreach level $levels {
    dict set expected $level.gds -
    dict set expected $level.lef -
    dict set expected $level.v $corners
    foreach corner $corners {
        dict set expected ${level}_$corner.lib $corner
        dict set expected ${level}_$corner.spef $corner
    }
    foreach mode $modes {
        dict set expected ${level}_$mode.sdc $corners
    }
}

set lines {}
set failed 0
dict for {view wanted} $expected {
    set status PASS
    set texts {}
    foreach corner $wanted {
        if {![dict exists $found $view $corner]} {
            set status FAIL
            lappend texts "not read[expr {$corner eq "-" ? "" : " at $corner"}]"
            continue
        }
        lassign [dict get $found $view $corner] result text
        if {$result ne "PASS"} {
            set status FAIL
        }
        if {[string match *.sdc $view] && $result eq "PASS"} {
            set text "$corner $text"
        }
        lappend texts $text
    }
    if {[string match *.v $view] && $status eq "PASS"} {
        set texts [list "[lindex $texts 0], linked at SS, TT and FF"]
    }
    if {$status eq "FAIL"} {
        incr failed
    }
    set shown {}
    foreach text $texts {
        if {$text ni $shown} {
            lappend shown $text
        }
    }
    lappend lines [format "%-24s %s  %s" $view $status [join $shown {; }]]
}

puts [join $lines \n]
puts ""
puts "Worst setup and hold slack in ps, from the hand-off files alone"
puts [format "%-10s %-8s %-16s %-16s %-16s" level mode {*}$corners]
foreach level $levels {
    foreach mode $modes {
        set cells {}
        foreach corner $corners {
            set cell "-"
            if {[dict exists $found ${level}_$mode.sdc $corner]} {
                lassign [dict get $found ${level}_$mode.sdc $corner] result text
                if {[regexp {setup (\S+) ps, hold (\S+) ps} $text -> setup hold]} {
                    set cell "$setup / $hold"
                }
            }
            lappend cells $cell
        }
        puts [format "%-10s %-8s %-16s %-16s %-16s" $level $mode {*}$cells]
    }
}
puts ""
set total [dict size $expected]
if {$failed > 0} {
    puts "hand-off read-back FAIL: $failed of $total views not read cleanly"
    exit 1
}
puts "hand-off read-back PASS: $total of $total views read by the tools that use them"
