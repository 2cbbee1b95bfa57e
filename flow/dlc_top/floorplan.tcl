# dlc_top floorplan

source [file join [file dirname [info script]] setup.tcl]

load_netlist

# outline
set grid_x 1.728
# Slice corners stand on the 0.192 um step at which the M4 and M6 tracks repeat, which puts every slice
# pin on a track of the top.
set pin_step 0.192
set row_height 0.27
set channel 12.0
set slice_master [[ord::get_db] findMaster dlc_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set south_y [snap_up $row_height $pin_step]
set north_y [expr {floor(($south_y + $slice_height + $channel) / $pin_step) * $pin_step}]
set core_top [expr {$row_height + ceil(($north_y + $slice_height - $row_height) / $row_height) * $row_height}]
set height [expr {$core_top + $row_height}]
set width [expr {ceil(1.5 * $height / $grid_x) * $grid_x}]
set spine_x0 $slice_width
set spine_x1 [expr {$width - $slice_width}]

initialize_floorplan -die_area "0 0 $width $height" \
    -core_area "0 $row_height $width $core_top" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# slices
set mirror_shift 0.022
# The east column moves 22 nm west onto the M5 and M7 tracks, because a mirrored slice's pins otherwise
# fall between the top's M5 tracks and the vias onto them reach into the slice's obstruction.
set slice_x [list 0.0 0.0 [expr {$spine_x1 - $mirror_shift}] [expr {$spine_x1 - $mirror_shift}]]
set slice_y [list $south_y $north_y $south_y $north_y]
set slice_orient {R0 R0 MY MY}
foreach name [lsort -dictionary [macro_instances dlc_slice]] x $slice_x y $slice_y orient $slice_orient {
    place_macro -macro_name $name -exact -location [list $x $y] -orientation $orient
}

# plain channels
set block [ord::get_db_block]
set channel_y0 [expr {$south_y + $slice_height}]
set channel_y1 $north_y
# The blockage is soft because the rows' end caps and taps stand in it.
create_blockage -soft -region [list 0 $channel_y0 $spine_x0 $channel_y1]
create_blockage -soft -region [list $spine_x1 $channel_y0 $width $channel_y1]

# south edge pins in file order
set pin_file [open $flow_dir/dlc_top/pin_order.txt]
set ordered {}
foreach line [split [read $pin_file] \n] {
    set entry [string trim $line]
    if {$entry eq "" || [string match #* $entry]} {
        continue
    }
    if {[$block findBTerm $entry] ne "NULL"} {
        lappend ordered $entry
        continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $entry} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    if {[llength $bits] == 0} {
        fail_check pins "$entry in the pin order names no port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
}
close $pin_file

set missing {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $ordered [$bterm getName]] < 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0 || [llength $ordered] != [llength [lsort -unique $ordered]]} {
    fail_check pins "the pin order leaves out or repeats ports" $missing
}

set pin_margin 2.0
set first_x [expr {$spine_x0 + $pin_margin}]
set pitch [expr {($spine_x1 - $pin_margin - $first_x) / ([llength $ordered] - 1)}]
set tracks {M5 {0.012 0.048} M7 {0.016 0.064}}
set pin_x {}
set index 0
suppress_message PPL 70
foreach name $ordered {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    lassign [dict get $tracks $layer] offset step
    set x [expr {$offset + round(($first_x + $index * $pitch - $offset) / $step) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    dict set pin_x $name $x
    incr index
}
unsuppress_message PPL 70

# spine memories
proc pins_centre {pin_x pattern} {
    set xs {}
    dict for {name x} $pin_x {
        if {[string match $pattern $name]} {
            lappend xs $x
        }
    }
    return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

set site_width 0.054
set regfile_width 8.36
set regfile_channel 8.0
# The back-to-back pairs stand half a micron apart, because snapped to the sites they stood 10 nm apart,
# under the spacing of their M1 to M3 obstructions.
set back_gap 0.54
set group_gap 10.0
set group_width [expr {4 * $regfile_width + 2 * $regfile_channel + $back_gap}]
set memory_y 15.12
set fill_centre [pins_centre $pin_x fill_*]
set writeback_centre [pins_centre $pin_x wb_*]
set short [expr {$group_width + $group_gap - ($writeback_centre - $fill_centre)}]
if {$short > 0} {
    set fill_centre [expr {$fill_centre - $short / 2}]
    set writeback_centre [expr {$writeback_centre + $short / 2}]
}
set low_limit [expr {$spine_x0 + $group_width / 2 + 2.0}]
set high_limit [expr {$spine_x1 - $group_width / 2 - 2.0}]
set fill_centre [expr {max($fill_centre, $low_limit)}]
set writeback_centre [expr {min($writeback_centre, $high_limit)}]

set orients {MY R0 MY R0}
foreach cell {fakeregfile_128x64 fakeregfile_64x64} centre [list $fill_centre $writeback_centre] {
    set x [snap [expr {$centre - $group_width / 2}] $site_width]
    set steps [list [expr {$regfile_width + $regfile_channel}] [expr {$regfile_width + $back_gap}] \
        [expr {$regfile_width + $regfile_channel}] 0]
    foreach name [lsort -dictionary [macro_instances $cell]] orient $orients step $steps {
        place_macro -macro_name $name -exact -orientation $orient -location [list $x $memory_y]
        set x [snap_up [expr {$x + $step}] $site_width]
    }
}

check_macros $allowed_orients

# keep-outs and taps
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

report_floorplan 0
save_stage
