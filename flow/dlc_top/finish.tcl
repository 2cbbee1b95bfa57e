# dlc_top fill and parasitics

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl

set views $::env(PNR_SLICE_VIEWS)
load_scenes 7_route 1 [list SS $views/dlc_slice_SS.lib FF $views/dlc_slice_FF.lib]
check_plain_channels dlc_slice
finish_layout
