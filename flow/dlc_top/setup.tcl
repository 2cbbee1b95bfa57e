# dlc_top settings shared by its stages

set design dlc_top
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# memories and the slice's views
set macro_cells {fakeregfile_128x64 fakeregfile_64x64}
set extra_lefs [list $::env(PNR_SLICE_LEF)]
set extra_libs [list $::env(PNR_SLICE_LIB)]

source $flow_dir/common/design.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $::env(PNR_HOOKS)

# orients with pins on vertical edges
set allowed_orients {fakeregfile_128x64 {R0 MY} fakeregfile_64x64 {R0 MY} dlc_slice {R0 MY}}

set signal_layers M2-M7
set clock_layers M4-M7
set supply_nets {VDD VSS}

set scan_chains 16
set slice_chains 4
