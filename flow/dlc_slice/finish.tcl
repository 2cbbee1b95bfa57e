# dlc_slice fill and parasitics

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl

load_scenes 7_route 1
finish_layout
