#!/usr/bin/env tclsh
# SLVT share of a level

if {[llength $argv] != 2} {
    puts stderr "usage: slvt_share.tcl LIMIT_PERCENT NETLIST_OR_DEF"
    exit 2
}
lassign $argv limit path

set file [open $path]
set text [read $file]
close $file

# Instances are counted from a Verilog netlist (CELL NAME ( ... ) or from the COMPONENTS of a DEF (- NAME CELL).
# Fill, tap and decap cells carry no logic and are left out, as in the cell counts.
set pattern {(?:^\s*|^\s*-\s+\S+\s+)(\w+)_ASAP7_75t_(R|L|SL|SRAM)\M}
set total 0
set slvt 0
foreach line [split $text \n] {
    if {![regexp $pattern $line -> base flavour]} {
        continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $base]} {
        continue
    }
    incr total
    if {$flavour eq "SL"} {
        incr slvt
    }
}

if {$total == 0} {
    puts "SLVT share: no standard cells found in $path"
    exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "SLVT share: %d of %d cells, %.1f%% (limit %s%%) in %s" $slvt $total $share $limit $path]
if {$share > $limit} {
    puts "SLVT share FAIL"
    exit 1
}
puts "SLVT share PASS"
