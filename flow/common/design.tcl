# loading and saving a level's design

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(PNR_OUT)
file mkdir $results
file delete -force $results/checks.rpt

# barred sizes, flops without scan twins
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
# delay cells that hold repair alone may use; a level's setup names them
set hold_delay_cells {}

# staging memory's patched abstract
proc macro_lef {cell} {
    global platform flow_dir
    if {$cell eq "fakeregfile_128x64"} {
        return [file join [file dirname $flow_dir] build macros $cell.lef]
    }
    return $platform/lef/$cell.lef
}

# kit, macro and block abstracts
proc read_platform_lefs {} {
    global platform macro_cells extra_lefs

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach cell $macro_cells {
        read_lef [macro_lef $cell]
    }
    foreach lef $extra_lefs {
        read_lef $lef
    }
}

# Liberty files of one corner
proc corner_liberty {corner} {
    global platform macro_cells

    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach cell $macro_cells {
        lappend files $platform/lib/NLDM/$cell.lib
    }
    return $files
}

proc read_platform {} {
    global extra_libs

    read_platform_lefs

    # SS only before the clock tree
    foreach file [corner_liberty SS] {
        read_liberty $file
    }
    foreach lib $extra_libs {
        read_liberty $lib
    }
}

# constraints, stopping on unmatched commands
proc read_constraints {} {
    tee -variable sdc_messages [list read_sdc $::env(PNR_SDC)]
    set misses [constraint_misses $sdc_messages]
    if {[llength $misses] > 0} {
        fail_check constraints "constraints match nothing" $misses
    }

    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Hold repair, with the level's delay cells freed for it alone. At FF an HB4xp67 delays 34 ps at 1.4 times
# the width of a BUFx2, which delays 13 ps, so a register at its pin needs one cell in place of three.
proc repair_hold {margin args} {
    set cells {}
    if {[llength $::hold_delay_cells] > 0} {
        set cells [get_lib_cells $::hold_delay_cells]
        unset_dont_use $cells
    }
    repair_timing -hold -hold_margin $margin {*}$args
    if {[llength $cells] > 0} {
        set_dont_use $cells
    }
}

proc load_netlist {} {
    global design

    read_platform
    read_verilog $::env(PNR_NETLIST)
    link_design $design
    read_constraints
}

proc load_stage {stage} {
    global design

    read_platform
    read_db $::env(PNR_BUILD)/$stage/$design.odb
    read_constraints
}

proc save_stage {} {
    global design results

    write_db $results/$design.odb
    write_def $results/$design.def
}

# check results
proc fail_check {name summary {details {}}} {
    global results

    set report [open $results/checks.rpt a]
    puts $report "FAIL $name: $summary"
    foreach line [lrange $details 0 49] {
        puts $report "    $line"
    }
    close $report
    puts " [string toupper $name] CHECK FAILED: $summary"
    foreach line [lrange $details 0 19] {
        puts "    $line"
    }
    exit 1
}

proc pass_check {name summary} {
    global results

    set report [open $results/checks.rpt a]
    puts $report "PASS $name: $summary"
    close $report
    puts "$name check passed: $summary"
}

proc macro_instances {cell} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc block_macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    return $area
}

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
