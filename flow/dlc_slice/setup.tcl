# dlc_slice settings shared by its stages

set design dlc_slice
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

set macro_cells {fakeram_256x128 fakeram7_128x64}
set extra_lefs {}
set extra_libs {}

source $flow_dir/common/design.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/ports.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $::env(PNR_HOOKS)

# Input registers stand at their pins, so each input path needs about 30 ps of hold at FF.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# orients with pins on vertical edges
set allowed_orients {fakeram_256x128 {R0 MY} fakeram7_128x64 {R0 MY}}

set signal_layers M2-M6
set clock_layers M4-M6
set supply_nets {VDD VSS}

set scan_chains 4
