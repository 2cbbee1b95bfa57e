# placed netlist for equivalence

source [file join [file dirname [info script]] read_views.tcl]
read_views $::env(LEVEL) $::env(DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# The writer keeps ports that odb has removed, so the text is edited instead.
if {[info exists ::env(DROP_PORTS)] && $::env(DROP_PORTS) ne ""} {
    set file [open $::env(NETLIST)]
    set text [read $file]
    close $file
    foreach port $::env(DROP_PORTS) {
        regsub "\n *$port,\n" $text "\n" text
        regsub "\n *output (\\\[\[0-9\]+:0\\\] )?$port;" $text "\n wire \\1$port;" text
    }
    set file [open $::env(NETLIST) w]
    puts -nonewline $file $text
    close $file
}
