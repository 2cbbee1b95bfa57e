# scan chain definitions from layout

source [file join [file dirname [info script]] read_views.tcl]
set faults 0

proc fault {text} {
    puts "FAIL $text"
    incr ::faults
}

proc give_up {text} {
    puts "FAIL $text"
    puts "chain definitions FAIL"
    exit 1
}

foreach name {TOP_DEF SLICE_DEF SLICE_LEF STIL} {
    if {![info exists ::env($name)]} {
        give_up "no $name in the environment"
    }
}
foreach name {TOP_DEF SLICE_DEF SLICE_LEF} {
    if {![file exists $::env($name)]} {
        give_up "no $name at $::env($name)"
    }
}

# layouts
read_views dlc_top $::env(TOP_DEF)
set top [ord::get_db_block]

# slice in its own database
set platform $::env(FLOW_HOME)/platforms/asap7
set slice_db [odb::dbDatabase_create]
odb::read_lef $slice_db $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    odb::read_lef $slice_db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
    odb::read_lef $slice_db $platform/lef/$macro.lef
}
if {[catch {odb::read_def [$slice_db getTech] $::env(SLICE_DEF)} result] || [$slice_db getChip] eq "NULL"} {
    give_up "the slice's layout $::env(SLICE_DEF) could not be read: $result"
}
set slice [[$slice_db getChip] getBlock]

# names without DEF escapes
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Chain elements that a net reaches through buffers and inverters: {kind object pin inversions}
# The search also walks functional buffer trees hanging on a flop's output, so it is bounded, and a search that
# hits the bound fails rather than missing an element.
proc next_elements {net} {
    set found {}
    set visited {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        if {[dict size $visited] >= 20000} {
            return [list [list overflow $net "" 0]]
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                lappend found [list end $bterm [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $cell] && $pin eq "SI"} {
                lappend found [list flop $inst $pin $inversions]
            } elseif {[regexp {^D[HL]L} $cell] && $pin eq "D"} {
                lappend found [list lockup $inst $pin $inversions]
            } elseif {[$master isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
                lappend found [list segment $inst $pin $inversions]
            } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
                lappend queue [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "A"} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

source [file join [file dirname [info script]] clock_root.tcl]

proc inst_clock {block inst} {
    set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [clock_root $block [$iterm getNet]]
}

# One chain of a block, from scan_in[index] to scan_out[index]: {elements fault}
# Each element is {kind name inversions clock output_inversion}, where inversions count the inverters between
# the previous element's output and this element's input. The end is an element of kind end.
proc trace_chain {block index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} "has no connected scan_in\[$index\]"]
    }
    set net [$bterm getNet]
    set elements {}
    set last "scan_in\[$index\]"
    set seen {}
    while 1 {
        set steps [next_elements $net]
        if {[llength $steps] == 0} {
            return [list $elements "dangles after $last: net [plain [$net getName]] reaches no scan cell, latch or scan_out"]
        }
        if {[lindex $steps 0 0] eq "overflow"} {
            return [list $elements "search after $last passed 20000 nets"]
        }
        if {[llength $steps] > 1} {
            set names [lmap step $steps {expr {[lindex $step 0] eq "end" ? [lindex $step 2] : [plain [[lindex $step 1] getName]]}}]
            return [list $elements "forks after $last into [join [lrange $names 0 3] {, }]"]
        }
        lassign [lindex $steps 0] kind object pin inversions
        if {$kind eq "end"} {
            lappend elements [list end $pin $inversions "" 0]
            if {$pin ne "scan_out\[$index\]"} {
                return [list $elements "ends on $pin, not scan_out\[$index\]"]
            }
            return [list $elements ""]
        }
        set name [plain [$object getName]]
        if {[dict exists $seen $name]} {
            return [list $elements "loops back to $name after $last"]
        }
        dict set seen $name 1
        set clock [inst_clock $block $object]
        switch $kind {
            flop {
                set output [$object findITerm QN]
                set output_inversion 1
                if {$output eq "NULL"} {
                    set output [$object findITerm Q]
                    set output_inversion 0
                }
                lappend elements [list flop $name $inversions $clock $output_inversion]
            }
            lockup {
                set output [$object findITerm Q]
                lappend elements [list lockup $name $inversions $clock 0]
            }
            segment {
                regexp {\[(\d+)\]} $pin -> inner
                set output [$object findITerm "scan_out\[$inner\]"]
                lappend elements [list segment [list $name $inner] $inversions $clock 0]
            }
        }
        set last $name
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            return [list $elements "dangles after $last: its output is not connected"]
        }
        set net [$output getNet]
    }
}

# Scan flops of a block, less the spare flops, which stay off the chains
proc scan_flops {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [plain [$inst getName]]]} {
            incr count
        }
    }
    return $count
}

# slice chains
# Each becomes {cells tail}: cells {name inverted clock} and lockups {lockup name clock} in shift order, where
# inverted marks a cell whose bit arrives inverted from the one before it (from scan_in for the first), and tail
# is the inversion from the last cell's bit to scan_out.
proc flatten {elements} {
    set cells {}
    set carry 0
    foreach element $elements {
        lassign $element kind name inversions clock output_inversion
        set carry [expr {($carry + $inversions) % 2}]
        switch $kind {
            flop {
                lappend cells [list cell $name $carry $clock]
                set carry $output_inversion
            }
            lockup {
                lappend cells [list lockup $name $clock]
            }
        }
    }
    return [list $cells $carry]
}

set slice_chains {}
set slice_on_chains 0
foreach bterm [$slice getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> inner]} {
        continue
    }
    lassign [trace_chain $slice $inner] elements problem
    if {$problem ne ""} {
        fault "slice chain $inner $problem"
        continue
    }
    if {[lsearch -index 0 $elements segment] >= 0} {
        fault "slice chain $inner passes through a block"
        continue
    }
    lassign [flatten $elements] cells tail
    set length [llength [lsearch -all -index 0 $cells cell]]
    if {$length == 0} {
        fault "slice chain $inner has no scan cells"
        continue
    }
    incr slice_on_chains $length
    dict set slice_chains $inner [list $cells $tail]
}
set count [scan_flops $slice]
if {$slice_on_chains != $count} {
    fault "[expr {$count - $slice_on_chains}] of the slice's $count scan flops are on no chain"
}

# top chains
set ports [lmap bterm [$top getBTerms] {$bterm getName}]
set scan_ins [lsearch -all -inline -regexp $ports {^scan_in\[\d+\]$}]
set scan_outs [lsearch -all -inline -regexp $ports {^scan_out\[\d+\]$}]
if {[llength $scan_ins] != 16 || [llength $scan_outs] != 16} {
    fault "the top has [llength $scan_ins] scan inputs and [llength $scan_outs] scan outputs, not 16 chains"
}

set chains {}
set top_on_chains 0
foreach port [lsort -dictionary $scan_ins] {
    regexp {\[(\d+)\]} $port -> index
    lassign [trace_chain $top $index] elements problem
    if {$problem ne ""} {
        fault "chain $index $problem"
        continue
    }
    set items {}
    set carry 0
    set complete 1
    foreach element $elements {
        lassign $element kind name inversions clock output_inversion
        set carry [expr {($carry + $inversions) % 2}]
        switch $kind {
            flop {
                lappend items [list cell $name $carry $clock]
                set carry $output_inversion
                incr top_on_chains
            }
            lockup {
                lappend items [list lockup $name $clock]
            }
            segment {
                lassign $name instance inner
                if {![dict exists $slice_chains $inner]} {
                    fault "chain $index enters chain $inner of $instance, which the slice lacks or could not trace"
                    set complete 0
                    break
                }
                lassign [dict get $slice_chains $inner] cells tail
                set slice_instance [$top findInst $instance]
                foreach cell $cells {
                    set within [lindex $cell end]
                    set iterm [$slice_instance findITerm $within]
                    set root ""
                    if {$within ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                        set root [clock_root $top [$iterm getNet]]
                    }
                    if {[lindex $cell 0] eq "cell"} {
                        lappend items [list cell "$instance/[lindex $cell 1]" [expr {[lindex $cell 2] ^ $carry}] $root]
                        set carry 0
                    } else {
                        lappend items [list lockup "$instance/[lindex $cell 1]" $root]
                    }
                }
                set carry $tail
            }
        }
    }
    if {!$complete} {
        continue
    }
    foreach item $items {
        if {[lindex $item end] eq ""} {
            fault "chain $index: [lindex $item 1] has no clock from a port"
        }
    }
    dict set chains $index [dict create items $items tail $carry]
}
set count [scan_flops $top]
if {$top_on_chains != $count && [dict size $chains] == [llength $scan_ins]} {
    fault "[expr {$count - $top_on_chains}] of the top's $count scan flops are on no chain"
}

if {$faults > 0} {
    file delete -force $::env(STIL)
    puts "chain definitions FAIL: $faults faults"
    exit 1
}

# chain summary
set lengths {}
set lockup_count 0
dict for {index chain} $chains {
    set items [dict get $chain items]
    set cells [lsearch -all -inline -index 0 $items cell]
    set lockups [lsearch -all -inline -index 0 $items lockup]
    set marks 0
    set clocks {}
    foreach cell $cells {
        incr marks [lindex $cell 2]
        if {[lindex $cell 3] ni $clocks} {
            lappend clocks [lindex $cell 3]
        }
    }
    dict set chains $index length [llength $cells]
    dict set chains $index inversion [expr {($marks + [dict get $chain tail]) % 2}]
    dict set chains $index clocks $clocks
    lappend lengths [llength $cells]
    incr lockup_count [llength $lockups]
    puts [format "chain %2d  %5d cells  inversion %d  lockups %d  clocks %s" $index [llength $cells] \
        [dict get $chains $index inversion] [llength $lockups] [join $clocks ", "]]
}

# ports
set inputs {}
set outputs {}
foreach bterm [$top getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [plain [$bterm getName]]
    } else {
        lappend inputs [plain [$bterm getName]]
    }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]

# shift conditions
set clocks {clk csr_clk tck}
set held {test_mode 1 scan_en 1 rst_n 0 csr_rst_n 0 trst_n 0 tap_tms 1}
foreach name [concat $clocks [dict keys $held]] {
    if {$name ni $inputs} {
        give_up "the top has no input $name"
    }
}
dict for {index chain} $chains {
    foreach clock [dict get $chain clocks] {
        if {$clock ni $clocks} {
            give_up "chain $index shifts on $clock, which is not a scan clock"
        }
    }
}
set scan_ins [lmap index [dict keys $chains] {format "scan_in\[%d\]" $index}]
set scan_outs [lmap index [dict keys $chains] {format "scan_out\[%d\]" $index}]
set quiet {}
foreach name $inputs {
    if {$name ni $clocks && $name ni $scan_ins && ![dict exists $held $name]} {
        lappend quiet $name
    }
}

# STIL
proc quoted {names} {
    return [lmap name $names {format {"%s"} $name}]
}

proc group {file name members} {
    puts $file "    \"$name\" = '"
    set line "        "
    foreach member [quoted $members] {
        if {[string length $line] + [string length $member] > 110} {
            puts $file $line
            set line "        "
        }
        append line "$member + "
    }
    puts $file "[string range $line 0 end-3]';"
}

file mkdir [file dirname $::env(STIL)]
set partial $::env(STIL).partial
set file [open $partial w]
puts $file "STIL 1.0;"
puts $file ""
puts $file "Header {"
puts $file "    Title \"dlc_top scan chains\";"
puts $file "    Source \"$::env(TOP_DEF) and $::env(SLICE_DEF)\";"
puts $file "    Ann {* Cell names are instances of the flat netlist, with / between a slice instance and its cell. *}"
puts $file "    Ann {* A ! ahead of a cell marks a bit that arrives inverted from the cell before, or from ScanIn. *}"
puts $file "    Ann {* Lockup latches hold no bit and stand as comments between the cells. *}"
puts $file "}"
puts $file ""

puts $file "Signals {"
foreach name $inputs {
    set attributes ""
    if {$name in $scan_ins} {
        set attributes " { ScanIn; }"
    }
    puts $file "    \"$name\" In[expr {$attributes eq "" ? ";" : $attributes}]"
}
foreach name $outputs {
    set attributes ""
    if {$name in $scan_outs} {
        set attributes " { ScanOut; }"
    }
    puts $file "    \"$name\" Out[expr {$attributes eq "" ? ";" : $attributes}]"
}
puts $file "}"
puts $file ""

puts $file "SignalGroups {"
group $file all_inputs $inputs
group $file all_outputs $outputs
group $file clocks $clocks
group $file scan_inputs $scan_ins
group $file scan_outputs $scan_outs
group $file quiet_inputs $quiet
puts $file "}"
puts $file ""

# Inputs change as the clocks fall, outputs are strobed a nanosecond ahead of the rising edge.
puts $file "Timing {"
puts $file "    WaveformTable \"shift\" {"
puts $file "        Period '10ns';"
puts $file "        Waveforms {"
puts $file "            \"all_inputs\" { 01 { '0ns' D/U; } }"
puts $file "            \"clocks\" { P { '0ns' D; '5ns' U; } }"
puts $file "            \"all_outputs\" { LHX { '0ns' X; '4ns' L/H/X; } }"
puts $file "        }"
puts $file "    }"
puts $file "}"
puts $file ""

puts $file "ScanStructures {"
dict for {index chain} $chains {
    puts $file "    ScanChain \"chain$index\" {"
    puts $file "        ScanLength [dict get $chain length];"
    puts $file "        ScanIn \"scan_in\[$index\]\";"
    puts $file "        ScanOut \"scan_out\[$index\]\";"
    puts $file "        ScanInversion [dict get $chain inversion];"
    puts $file "        ScanMasterClock [join [quoted [dict get $chain clocks]]];"
    puts $file "        ScanCells"
    foreach item [dict get $chain items] {
        if {[lindex $item 0] eq "lockup"} {
            puts $file "            // lockup latch [lindex $item 1] on [lindex $item 2]"
        } else {
            puts $file "            [expr {[lindex $item 2] ? "! " : ""}]\"[lindex $item 1]\""
        }
    }
    puts $file "            ;"
    puts $file "    }"
}
puts $file "}"
puts $file ""

set conditions {}
foreach clock $clocks {
    append conditions "0"
}
set hold_text [join [dict values [dict map {name value} $held {format {"%s" = %s;} $name $value}]] " "]
puts $file "Procedures {"
puts $file "    \"load_unload\" {"
puts $file "        W \"shift\";"
puts $file "        C { \"clocks\" = $conditions; $hold_text"
puts $file "            \"quiet_inputs\" = \\r[llength $quiet] 0; \"all_outputs\" = \\r[llength $outputs] X; }"
puts $file "        Shift { V { \"scan_inputs\" = \\r[llength $scan_ins] #; \"scan_outputs\" = \\r[llength $scan_outs] #;\
    \"clocks\" = [string repeat P [llength $clocks]]; } }"
puts $file "    }"
puts $file "}"
puts $file ""
puts $file "MacroDefs {"
puts $file "    \"test_setup\" {"
puts $file "        W \"shift\";"
puts $file "        V { \"clocks\" = $conditions; $hold_text \"quiet_inputs\" = \\r[llength $quiet] 0; }"
puts $file "    }"
puts $file "}"
close $file
file rename -force $partial $::env(STIL)

puts "chain definitions PASS: [dict size $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths] cells, [tcl::mathop::+ {*}$lengths] in all, $lockup_count lockup latches,\
    written to $::env(STIL)"
