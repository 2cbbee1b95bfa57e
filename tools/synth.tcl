# gatesyn synthesis of one level
lassign $argv level output sdc
set sources [lrange $argv 3 end]
file mkdir $output
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# libraries
# The standard cells are read first because the first library sets the units (ps, fF).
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
# Scan cells are left for placement to swap in, and DFFHQx4 and DFFLQx4 are barred because they have no scan
# twin. Fractional drives are barred as on the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# registers
# No register is renamed, inverted, merged or dropped as constant, so equivalence and sign-off can pair the
# netlist with the RTL register by register.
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
