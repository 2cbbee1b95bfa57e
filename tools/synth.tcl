# gatesyn synthesis of one level at the slow corner: LEVEL OUTPUT_DIR SDC RTL_FILES..
lassign $argv level output sdc
set sources [lrange $argv 3 end]
file mkdir $output
set_thread_count 8

# libraries
# Standard cells at SS in three thresholds, then the macros: the first file sets the units (ps, fF).
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
        read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $kit/$macro.lib
}
if {[info exists ::env(DLC_SLICE_LIB)] && $::env(DLC_SLICE_LIB) ne ""} {
    read_liberty $::env(DLC_SLICE_LIB)
}

# barred cells
# Fractional drives as on the platform, scan cells, which placement swaps in, and the Q-output flip-flops,
# which have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# registers
# Registers keep their names and polarity and none is merged or dropped as constant, so that the netlist pairs
# register by register with the RTL in equivalence and in sign-off.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
if {$level eq "dlc_top"} {
    read_rtl -top $level -blackbox dlc_slice {*}$sources
} else {
    read_rtl -top $level {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $output/stages

# results
write_netlist $output/$level.v
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_checks > $output/worst_path.txt
report_estimate > $output/estimate.txt
