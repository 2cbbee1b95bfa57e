# Flat timing of dlc_top with its four slices, one mode at one corner
# MODE, CORNER (SS or FF), TOP_NETLIST, SLICE_NETLIST, TOP_SPEF, SLICE_SPEF, TREE (1 once the clock tree is
# built), PARASITICS (where the SPEF comes from) and REPORT from the environment

set mode $::env(MODE)
set corner $::env(CORNER)
set label "flat timing $mode $corner"
set platform $::env(FLOW_HOME)/platforms/asap7
set constraints [file join [file dirname [info script]] .. constraints]

proc give_up {text} {
    puts "$::label: FAIL, $text"
    exit 1
}

# Output of a script run at the top level, as text
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        give_up "$result"
    }
    return $text
}

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
    if {![file exists $::env($name)]} {
        give_up "no $name at $::env($name)"
    }
}

# libraries
# The macros have a typical view only, which both corners read and the derates below widen.
foreach vt {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists, the slice's once for its four instances
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dlc_top
set slices [get_cells -filter "ref_name == dlc_slice"]
if {[llength $slices] != 4} {
    give_up "[llength $slices] slice instances in the top netlist"
}

# parasitics
# A line that the reader cannot place (such as a node of a net that shares its name with an instance) leaves
# that net's parasitics wrong, so it is counted as a fault.
set spef_messages [capture {
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
}]
set unread_lines [regexp -all -line {^(Warning|Error)} $spef_messages]
set unread_nets {}
foreach {line net} [regexp -all -line -inline {pin ([^ :]+)\S* not found} $spef_messages] {
    lappend unread_nets $net
}
set unread_nets [lsort -unique $unread_nets]

# constraints
# Budgets count from the mean clock arrival once the tree is built, so that is set before they are read.
set ::clock_tree_built $::env(TREE)
set messages [capture {read_sdc $constraints/dlc_top_$mode.sdc}]
if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    give_up "the constraints match nothing: $line"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# In the top's constraints the slice is a block, so its own macros get their typical-view derate here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# annotation
set annotation [capture {report_parasitic_annotation}]
set unannotated 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

# slack
set slack {}
foreach {side name} {max setup min hold} {
    set value [worst_slack -$side]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        give_up "no $name paths"
    }
    dict set slack $name $value
}

set file [open $::env(REPORT) w]
puts $file "$label, wires $::env(PARASITICS)"
puts $file "$unread_lines SPEF lines not read, on nets [join $unread_nets { }]"
puts $file [string trim $annotation]
puts $file [join [lrange [split [string trim $spef_messages] \n] 0 99] \n]
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(REPORT)

set setup [dict get $slack setup]
set hold [dict get $slack hold]
set summary [format "setup %.1f ps, hold %.1f ps, wires %s, %d drivers without parasitics" $setup $hold \
    $::env(PARASITICS) $unannotated]
set faults {}
if {$setup < 0} {
    lappend faults "negative setup"
}
if {$hold < 0} {
    lappend faults "negative hold"
}
if {$unread_lines > 0} {
    set shown [join [lrange $unread_nets 0 2] {, }]
    lappend faults "$unread_lines SPEF lines not read on [llength $unread_nets] nets ($shown ...)"
}
if {[llength $faults] > 0} {
    puts "$label: FAIL, $summary; [join $faults {; }]"
    exit 1
}
puts "$label: PASS, $summary"
