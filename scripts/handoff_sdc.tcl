# hand-off constraints of one mode

source [file join [file dirname [info script]] handoff_libraries.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set level_dir $::env(HANDOFF_DIR)/$level

foreach file [level_libraries $level SS $::env(HANDOFF_DIR)] {
    read_liberty $file
}
read_verilog $level_dir/$level.v
link_design $level
read_spef $level_dir/${level}_SS.spef

# The port budgets count from the register nearest the mean clock arrival, which the mode's file finds once the
# tree is built. That register is taken at SS, the corner of the budgets, and written out as a reference pin.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc [file join [file dirname [info script]] .. constraints ${level}_$mode.sdc]} result]
set messages [sta::redirect_string_end]
puts $messages
if {$failed || [regexp -line {^.*(not found|does nothing|Error).*$} $messages line]} {
    puts "$level $mode constraints not resolved: [expr {$failed ? $result : $line}]"
    exit 1
}
write_sdc -no_timestamp -digits 4 $::env(SDC)
