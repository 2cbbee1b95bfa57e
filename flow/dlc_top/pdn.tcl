# dlc_top power grid and bumps

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# A 50 um grid over the whole top, centred on the die, VDD and VSS in a
# checkerboard.  Under every column of bumps run one M9 strap of each net,
# 4 um either side of the bump centres, and under every row one M8 strap of
# each net; a second pair of M8 straps runs halfway between the rows.  A bump
# of 16 um covers both straps of its column and lands on its own net's.  The
# grid is left untrimmed, so the M9 straps run the full height of the core
# past the outermost bumps.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set bump_pitch 50.0
set bump_size 16.0
set strap_side 4.0
set mesh_width 1.6
set columns [expr {int(floor(($width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($height - $bump_size) / $bump_pitch)) + 1}]
set first_x [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $bump_pitch) / 2}]

# pdngen counts a strap's offset to its centre line, from the core's corner
proc strap_offset {centre start pitch} {
    set offset [expr {fmod($centre - $start, $pitch)}]
    return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# Core grid
# Rails and M5 to M7 straps for the spine's cells, as in the slice, and the
# M8 and M9 mesh over the whole top.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {2 * $strap_side - $mesh_width}] \
    -pitch [expr {$bump_pitch / 2}] -starts_with POWER \
    -offset [strap_offset [expr {$first_y - $strap_side}] $core_y [expr {$bump_pitch / 2}]]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {2 * $strap_side - $mesh_width}] \
    -pitch $bump_pitch -starts_with POWER \
    -offset [strap_offset [expr {$first_x - $strap_side}] $core_x $bump_pitch]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default V6 and V8 arrays break the cut spacing rules, so both get a
# cut pitch of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
# Their supply pins are the M7 straps of their own grid; the top's M8 straps
# cross them and drop vias onto each.  The spine's M5 and M6 straps stop a
# micron short of the slices: ending at the slices' edge they touched the
# wires into the slices' pins there.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dlc_slice -halo {1.0 0.0 1.0 0.0}
add_pdn_connect -grid slices -layers {M7 M8}

# Spine memories
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -skip_trim

check_supplies $supply_nets -floorplanning
check_macros $allowed_orients

# Power sources for sign-off
# Four feed points a bump, on its own net's M9 strap under the pad.
set sources {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        if {($column + $row) % 2 == 0} {
            set net VDD
            set strap_x [expr {$x - $strap_side}]
        } else {
            set net VSS
            set strap_x [expr {$x + $strap_side}]
        }
        foreach step {-6 -2 2 6} {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step}]]
        }
    }
}
set file [open $results/power_sources.toml w]
puts $file "# $columns x $rows bumps at $bump_pitch um, VDD where column plus row is even"
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    puts $file "    [join [dict get $sources $net] ",\n    "],"
    puts $file "\]"
}
close $file

save_stage
