# dlc_top floorplan: outline, slices, spine memories, pins and taps

source [file join [file dirname [info script]] setup.tcl]

load_netlist

# Outline
# Two columns of two slices with a plain channel between the north and the
# south slice of each column, and the spine between the columns.  The height
# follows from the slices, the width is 1.5 times the height, and the spine
# takes what the slices leave.  Slice corners stand on the step at which the
# M4 and M6 tracks repeat (0.192 um), so every slice pin lies on a track of
# the top; the channel is rounded down to that step.  One row on the north
# and south keeps the outermost rails inside the die.
set grid_x 1.728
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

# Slices
# Taken in name order: slices 0 and 1 in the west column, 2 and 3 mirrored
# in the east column, so that every port edge faces the spine.
# A mirrored slice's pins fall between the top's M5 tracks where the slice
# stands on the spine's edge, and the vias onto them then reach into the
# slice's obstruction.  The east column moves 22 nm west, which centres its
# pins on the M5 and M7 tracks as the west column's are.
set mirror_shift 0.022
set slice_x [list 0.0 0.0 [expr {$spine_x1 - $mirror_shift}] [expr {$spine_x1 - $mirror_shift}]]
set slice_y [list $south_y $north_y $south_y $north_y]
set slice_orient {R0 R0 MY MY}
foreach name [lsort -dictionary [macro_instances dlc_slice]] x $slice_x y $slice_y orient $slice_orient {
    place_macro -macro_name $name -exact -location [list $x $y] -orientation $orient
}

# Plain channels
# The rows run on through the channels between the north and south slice of
# each column, so the core spans the die, but a blockage keeps cells out.  It
# is soft because the rows' end caps and taps stand in it.
set block [ord::get_db_block]
set channel_y0 [expr {$south_y + $slice_height}]
set channel_y1 $north_y
create_blockage -soft -region [list 0 $channel_y0 $spine_x0 $channel_y1]
create_blockage -soft -region [list $spine_x1 $channel_y0 $width $channel_y1]

# Pins
# Every pin on the south edge at the foot of the spine, in the order of the
# pin order file, evenly spaced and alternating between M5 and M7.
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

# Spine memories
# Fill staging next to the fill pins and the write-back buffer next to the
# write-back pins, each four memories as two facing pairs that share a
# channel for their wrappers.  The two groups sit side by side above the
# port registers, moved apart where their pins lie closer than they are wide.
# The pairs stand back to back half a micron apart: snapped to the sites
# they stood 10 nm apart, under the spacing of their M1 to M3 obstructions.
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

# Keep-outs and taps
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

report_floorplan 0
save_stage
