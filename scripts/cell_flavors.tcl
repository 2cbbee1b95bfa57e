#!/usr/bin/env tclsh
# LVT and SLVT simulation models

if {[llength $argv] < 2} {
    puts stderr "usage: cell_flavors.tcl OUTPUT NETLIST..."
    exit 2
}
set output [lindex $argv 0]
set netlists [lrange $argv 1 end]

# The kit models each cell in its regular threshold only. A cell of another threshold does the same logic, so
# it becomes a module of its own name that holds the regular cell, and the kit's files stay as installed.
set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set ports {}
foreach path [glob -nocomplain $kit/asap7sc7p5t_*_RVT_*.v] {
    set file [open $path]
    set name ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*module\s+(\w+)\s*\(([^)]*)\);} $line -> name list]} {
            set order [lmap port [split $list ,] {string trim $port}]
            set directions {}
        } elseif {$name ne "" && [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
            foreach port [split $names ,] {
                dict set directions [string trim $port] $direction
            }
        } elseif {$name ne "" && [regexp {^\s*endmodule} $line]} {
            set pins {}
            foreach port $order {
                if {![dict exists $directions $port]} {
                    puts stderr "cell_flavors: no direction for $name/$port in $path"
                    exit 1
                }
                lappend pins $port [dict get $directions $port]
            }
            dict set ports $name $pins
            set name ""
        }
    }
    close $file
}
if {[dict size $ports] == 0} {
    puts stderr "cell_flavors: no cell models in $kit"
    exit 1
}

# cells in use
set used {}
foreach path $netlists {
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(\w+_ASAP7_75t_(R|L|SL))\s} $line -> cell]} {
            dict set used $cell 1
        }
    }
    close $file
}

set missing {}
set file [open $output w]
foreach cell [lsort [dict keys $used]] {
    regexp {^(\w+_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavor
    set regular ${stem}R
    if {![dict exists $ports $regular]} {
        lappend missing $cell
        continue
    }
    if {$flavor eq "R"} {
        continue
    }
    set pins [dict get $ports $regular]
    puts $file "module $cell ([join [dict keys $pins] {, }]);"
    dict for {pin direction} $pins {
        puts $file "    $direction $pin;"
    }
    puts $file "    $regular base ([join [lmap pin [dict keys $pins] {string cat .$pin ($pin)}] {, }]);"
    puts $file "endmodule\n"
}
close $file

if {[llength $missing] > 0} {
    puts stderr "cell_flavors: the kit has no model of [join $missing {, }]"
    exit 1
}
puts "cell_flavors: [dict size $used] cells in use, models of the other thresholds in $output"
