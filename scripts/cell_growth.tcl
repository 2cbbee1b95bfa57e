# instance classes by stage

set stages {1_floorplan 2_pdn 3_global 4_placed 5_clock 6_global_route 7_route 8_finish 9_eco}
if {[info exists ::env(STAGES)]} {
    set stages $::env(STAGES)
}

set class_labels {
    logic         "logic from synthesis"
    resized       "logic from synthesis, resized"
    flops         "flops from synthesis, plain"
    scan_flops    "flops from synthesis, scan twins"
    remapped      "logic restructured by repair (remap*, clone*)"
    ties          "tie cells"
    spares        "spare cells (spare_*)"
    lockups       "scan lockup latches"
    scan_enable   "scan enable buffers (scan_en_*)"
    port_buffers  "port buffers (port_buffer_*)"
    rebuffers     "repair buffers (rebuffer*)"
    slew_buffers  "slew and load buffers (load_slew*)"
    wire_buffers  "long-wire repeaters (wire*, max_length*, split*)"
    hold_buffers  "hold buffers (hold*)"
    clock_tree    "clock tree buffers (clkbuf_*, eco_clkbuf*)"
    clock_trunk   "clock trunk and delay buffers"
    gate_clones   "clock gate clones"
    blocks        "memories and blocks"
    taps          "tap and row end cells"
    decaps        "decap cells"
    fillers       "filler cells"
    other         "other"
}

# layout-added names, tried in order
set name_classes {
    scan_lockup_*  lockups
    scan_en_*      scan_enable
    port_buffer_*  port_buffers
    rebuffer*      rebuffers
    load_slew*     slew_buffers
    wire*          wire_buffers
    max_length*    wire_buffers
    split*         wire_buffers
    hold*          hold_buffers
    clkbuf_*       clock_tree
    eco_clkbuf*    clock_tree
    clk_trunk_*    clock_trunk
    clk_delay*     clock_trunk
    csr_clk_delay* clock_trunk
    tck_delay*     clock_trunk
    remap*         remapped
    clone*         remapped
}

# hardened partitions
set partition_cells {dlc_slice}

set path_labels {
    from_slice     "from a slice pin, through buffers only"
    to_slice       "to a slice pin, through buffers only"
    slice_logic    "from a slice pin, through logic"
    scan_links     "scan links"
    ports          "ports"
    registers      "registers only"
}
set path_groups {
    hold      "hold buffers" {hold_buffers}
    repeaters "repeaters"    {rebuffers slew_buffers wire_buffers}
}

proc fail {message {details {}}} {
    puts stderr "cell growth FAIL: $message"
    foreach line [lrange $details 0 19] {
        puts stderr "    $line"
    }
    exit 1
}

proc stage_db {stage} {
    return [file join $::env(PNR_DIR) $stage $::env(LEVEL).odb]
}

# synthesized instances
proc read_synthesis {path} {
    set file [open $path]
    set cells {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> cell name]
            && $cell ni {module input output inout wire assign}} {
            dict set cells [string trimleft $name \\] $cell
        }
    }
    close $file
    if {[dict size $cells] == 0} {
        fail "no instances in $path"
    }
    return $cells
}

# class of one instance
proc classify {name cell is_block original} {
    if {$is_block} {
        return blocks
    }
    if {[string match spare_* $name]} {
        return spares
    }
    switch -glob -- $cell {
        TAPCELL* { return taps }
        DECAP* { return decaps }
        FILLER* { return fillers }
        TIEHI* - TIELO* { return ties }
    }
    if {$original ne ""} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $original]} {
            return [expr {[string match SDF* $cell] ? "scan_flops" : "flops"}]
        }
        return [expr {$cell eq $original ? "logic" : "resized"}]
    }
    if {[string match ICG* $cell]} {
        return gate_clones
    }
    foreach {pattern class} $::name_classes {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return other
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_partition {inst} {
    return [expr {[[$inst getMaster] getName] in $::partition_cells}]
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc signal_nets {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend nets $net
        }
    }
    return $nets
}

# start points of a net's fan-in
proc cone {net} {
    set id [$net getId]
    if {[info exists ::cone_of($id)]} {
        return $::cone_of($id)
    }
    set ::cone_of($id) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set found port 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_partition $inst]} {
            dict set found slice 1
        } elseif {[is_register $inst] || [[$inst getMaster] isBlock]} {
            dict set found register 1
        } elseif {![string match TIE* [[$inst getMaster] getName]]} {
            foreach input [signal_nets $inst in] {
                foreach key [dict keys [cone $input]] {
                    dict set found $key 1
                }
            }
        }
    }
    set ::cone_of($id) $found
    return $found
}

# path class of a buffer
proc buffer_path {inst} {
    set from_slice 0
    set to_slice 0
    set port 0
    set start ""
    set net [lindex [signal_nets $inst in] 0]
    while {$net ne ""} {
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[is_partition $driver]} {
            set from_slice 1
            break
        }
        if {![is_buffer $driver]} {
            set start $driver
            break
        }
        set net [lindex [signal_nets $driver in] 0]
    }

    set work [signal_nets $inst out]
    set seen {}
    set scan_ends 0
    set other_ends 0
    while {[llength $work] > 0} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set port 1
                incr other_ends
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_partition $load]} {
                set to_slice 1
            } elseif {[is_buffer $load]} {
                lappend work {*}[signal_nets $load out]
            } elseif {[[$iterm getMTerm] getName] eq "SI" || [string match scan_lockup_* [$load getName]]} {
                incr scan_ends
            } else {
                incr other_ends
            }
        }
    }

    if {$from_slice} {
        return from_slice
    }
    if {$to_slice} {
        return to_slice
    }
    set sources {}
    if {$start ne "" && ([is_register $start] || [[$start getMaster] isBlock])} {
        set sources {register 1}
    } elseif {$start ne ""} {
        foreach input [signal_nets $start in] {
            set sources [dict merge $sources [cone $input]]
        }
    }
    if {[dict exists $sources slice]} {
        return slice_logic
    }
    if {$scan_ends > 0 && $other_ends == 0} {
        return scan_links
    }
    if {$port || [dict exists $sources port]} {
        return ports
    }
    return registers
}

# Each column runs in a session of its own, because a session holds one database. The synthesis column
# reads the first stage's database for the cells' kinds only.
proc count_column {stage out} {
    set synthesis [read_synthesis $::env(SYNTH_NETLIST)]
    set path [stage_db [expr {$stage eq "synthesis" ? [lindex $::stages 0] : $stage}]]
    if {[catch {read_db $path} message]} {
        fail "cannot read $path: $message"
    }
    set db [ord::get_db]
    set counts {}
    set unknown {}
    set paths {}

    if {$stage eq "synthesis"} {
        dict for {name cell} $synthesis {
            set master [$db findMaster $cell]
            set is_block [expr {$master ne "NULL" && [$master isBlock]}]
            set class [classify $name $cell $is_block $cell]
            dict incr counts $class
        }
    } else {
        set group_of {}
        foreach {group label members} $::path_groups {
            foreach member $members {
                dict set group_of $member $group
            }
        }
        foreach inst [[ord::get_db_block] getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            set master [$inst getMaster]
            set original [expr {[dict exists $synthesis $name] ? [dict get $synthesis $name] : ""}]
            set class [classify $name [$master getName] [$master isBlock] $original]
            dict incr counts $class
            if {$class eq "other"} {
                lappend unknown "$stage: $name ([$master getName])"
            }
            if {[dict exists $group_of $class]} {
                dict incr paths "[dict get $group_of $class] [buffer_path $inst]"
            }
        }
    }

    set file [open $out w]
    dict for {class count} $counts {
        puts $file "class $class $count"
    }
    dict for {key count} $paths {
        puts $file "path $key $count"
    }
    foreach line [lrange $unknown 0 19] {
        puts $file "unknown $line"
    }
    close $file
}

if {[info exists ::env(CELL_GROWTH_STAGE)]} {
    count_column $::env(CELL_GROWTH_STAGE) $::env(CELL_GROWTH_COUNTS)
    exit 0
}

# Inputs
foreach name {LEVEL PNR_DIR SYNTH_NETLIST TABLE} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
if {[llength $stages] == 0} {
    fail "no stages given for $level"
}
set missing {}
foreach path [concat [list $::env(SYNTH_NETLIST)] [lmap stage $stages {stage_db $stage}]] {
    if {![file isfile $path]} {
        lappend missing $path
    }
}
if {[llength $missing] > 0} {
    fail "[llength $missing] inputs of $level missing" $missing
}

# Columns, one session each
set work [file rootname $::env(TABLE)]_stages
file mkdir $work
set columns [concat synthesis $stages]
set counts {}
set paths {}
set unknown {}
set failures {}
foreach column $columns {
    set out [file join $work $column.txt]
    file delete $out
    set ::env(CELL_GROWTH_STAGE) $column
    set ::env(CELL_GROWTH_COUNTS) $out
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit \
        [file normalize [info script]] >& [file join $work $column.log]}]
    if {$status || ![file isfile $out]} {
        lappend failures "$column: see [file join $work $column.log]"
        continue
    }
    set file [open $out]
    foreach line [split [read $file] \n] {
        switch -glob -- $line {
            "class *" { dict set counts $column [lindex $line 1] [lindex $line 2] }
            "path *" { dict set paths $column "[lindex $line 1] [lindex $line 2]" [lindex $line 3] }
            "unknown *" { lappend unknown [string range $line 8 end] }
        }
    }
    close $file
}
unset ::env(CELL_GROWTH_STAGE) ::env(CELL_GROWTH_COUNTS)
if {[llength $failures] > 0} {
    fail "[llength $failures] columns of $level not counted" $failures
}

# Table
proc figure {table column key} {
    if {[dict exists $table $column $key]} {
        return [dict get $table $column $key]
    }
    return 0
}

set width 54
proc header {label} {
    set line [format "%-${::width}s" $label]
    foreach column $::columns {
        append line [format " %14s" $column]
    }
    return $line
}
set lines [list "$level: instances by class after synthesis and each layout stage" "" [header class]]
foreach {class label} $class_labels {
    set line [format "%-${width}s" $label]
    foreach column $columns {
        append line [format " %14d" [figure $counts $column $class]]
    }
    lappend lines $line
}
foreach {label excluded} {total {} "cells without macros, taps and fill" {blocks taps decaps fillers}} {
    set line [format "%-${width}s" $label]
    foreach column $columns {
        set sum 0
        foreach {class name} $class_labels {
            if {$class ni $excluded} {
                incr sum [figure $counts $column $class]
            }
        }
        append line [format " %14d" $sum]
    }
    lappend lines $line
}

lappend lines "" "$level: hold buffers and repeaters by the paths they sit on" "" [header path]
foreach {group group_label members} $path_groups {
    foreach {kind label} $path_labels {
        set line [format "%-${width}s" "$group_label, $label"]
        foreach column $columns {
            append line [format " %14d" [figure $paths $column "$group $kind"]]
        }
        lappend lines $line
    }
}

set file [open $::env(TABLE) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# unclassified instances
set others 0
foreach column $columns {
    incr others [figure $counts $column other]
}
if {$others > 0} {
    fail "$others instances of $level in no class" $unknown
}
puts "cell growth PASS: $level, every instance of [llength $columns] columns in a class"
