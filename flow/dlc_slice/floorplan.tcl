# dlc_slice floorplan

source [file join [file dirname [info script]] setup.tcl]

load_netlist

# outline
set target_utilization 0.53
set grid_x 1.728
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set cell_area [scan_ready_cell_area]
set macro_area [block_macro_area]
set data_height 84.0

set side [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
foreach pass {1 2} {
    set taps [expr {($side / $row_height) * ($side / 25.0 + 8)}]
    set side [expr {sqrt(($cell_area + $macro_area + $taps * $tap_area) / $target_utilization)}]
}
# The width is a whole number of 1.728 um steps, at which every vertical track and site repeats, so the
# slice's tracks meet the top's in either orientation. One step more on the east keeps the ends of the M6
# straps clear of the pins, and one row on the north and south keeps the outermost rails inside the die.
set width [expr {ceil($side / $grid_x) * $grid_x + $grid_x}]
set height [expr {ceil(max($side, 2 * ($data_height + $row_height) + 0.1) / $row_height) * $row_height}]
set core_width [expr {$width - $grid_x}]
set core_top [expr {$height - $row_height}]

initialize_floorplan -die_area "0 0 $width $height" \
    -core_area "0 $row_height $core_width $core_top" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# data memories
set site_width 0.054
set data_width 16.72
set macro_channel 12.0

# The two middle memories stand half a micron apart, because snapped to the sites they would leave a 28 nm
# slit between their M4 obstructions, which the router marks as a spacing fault.
set back_gap 0.5
set column_x [list 0.0]
foreach step [list [expr {$data_width + $macro_channel}] [expr {$data_width + $back_gap}] \
        [expr {$data_width + $macro_channel}]] {
    lappend column_x [snap_up [expr {[lindex $column_x end] + $step}] $site_width]
}
set column_orient {MY R0 MY R0}
set m4_pitch 0.048
set row_y [list [snap_up $row_height $m4_pitch] \
    [expr {floor(($core_top - $data_height) / $m4_pitch) * $m4_pitch}]]

set index 0
foreach name [lsort -dictionary [macro_instances fakeram_256x128]] {
    set way [expr {$index / 2}]
    set half [expr {$index % 2}]
    set column [expr {$way % 2 + 2 * $half}]
    place_macro -macro_name $name -exact \
        -location [list [lindex $column_x $column] [lindex $row_y [expr {$way / 2}]]] \
        -orientation [lindex $column_orient $column]
    incr index
}
set data_east [expr {[lindex $column_x 3] + $data_width}]

# tag memories
set tag_width 16.72
set tag_height 21.6
# A gap inside the rows' halo separates the tag memories, because edge to edge their pins at the seam came
# closer than the M4 spacing.
set tag_gap 0.96
set tag_x [snap [expr {($data_east + $core_width - $tag_width) / 2}] $site_width]
set tag_y [snap [expr {$height / 2 - $tag_height - $tag_gap / 2}] $m4_pitch]
foreach name [lsort -dictionary [macro_instances fakeram7_128x64]] offset {0 1} {
    place_macro -macro_name $name -exact -orientation MY \
        -location [list $tag_x [expr {$tag_y + $offset * ($tag_height + $tag_gap)}]]
}

check_macros $allowed_orients

# east edge pins, south to north
set pin_groups {
    {lk_*}
    {rsp_*}
    {clk rst_n test_mode scan_* bist_* cfg_* ans_* off_*}
    {ins_*}
    {up_*}
}
set edge_margin 2.0
set total 0
foreach group $pin_groups {
    set ports [get_ports $group]
    lappend group_ports $ports
    incr total [llength $ports]
}
set usable [expr {$height - 2 * $edge_margin}]
set begin $edge_margin
foreach ports $group_ports {
    set end [expr {$begin + $usable * [llength $ports] / $total}]
    set_io_pin_constraint -pin_names $ports -region [format "right:%.3f-%.3f" $begin $end]
    set begin $end
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 3 -min_distance_in_tracks \
    -exclude left:* -exclude top:* -exclude bottom:*

# keep-outs and taps
set halo_x 1.08
set halo_y 0.54
# The channels between memories are left open for the placer to fill with their wrappers and muxes, which
# took a quarter off the wire length against channels held to 60% density.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

report_floorplan $target_utilization
save_stage
