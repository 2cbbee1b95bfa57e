# dlc_top power grid and bumps

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump checkerboard of VDD and VSS
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set bump_pitch 50.0
set bump_size 16.0
set columns [expr {int(floor(($width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($height - $bump_size) / $bump_pitch)) + 1}]
set first_x [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $bump_pitch) / 2}]

# pdngen offset of a strap centre
proc strap_offset {centre start pitch} {
    set offset [expr {fmod($centre - $start, $pitch)}]
    return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 every 2.7 um, as in the slice: the short rows between the spine's memories carry the memories' clock
# buffers, and with straps every 5.4 um their rail ends 4 to 5 um from a strap dropped 5.7 mV of the
# 16.2 mV that failed the static drop there.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4

# M8 and M9 mesh
# At a ninth of the bump pitch every 16 um bump covers three whole M9 straps of each net wherever it
# lands, and is fed at all three of its own. Sign-off takes both layers at the kit's 0.4 ohm a square, so
# the straps are as wide as the 1.0 um spacing of wide metal lets them be. The drop at the foot of the
# spine, where the write-back memories stand under a VDD bump and draw their VSS current from bumps
# 40 to 50 um away, lies mostly in this mesh, and 1.75 um straps took it from 12.4 to 11.1 mV.
set mesh_width 1.75
set mesh_pitch [expr {$bump_pitch / 9}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -starts_with POWER -offset [strap_offset [expr {$first_y - $mesh_pitch / 4}] $core_y $mesh_pitch]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -starts_with POWER -offset [strap_offset [expr {$first_x - $mesh_pitch / 4}] $core_x $mesh_pitch]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default V6 and V8 arrays break the cut spacing rules, so both get a cut pitch of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The spine's M5 and M6 straps stop a micron short of the slices, because ending at the slices' edge they
# touched the wires into the slices' pins there.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dlc_slice -halo {1.0 0.0 1.0 0.0}
add_pdn_connect -grid slices -layers {M7 M8}

# Each memory draws about 8 mA through its M4 bars, which the spine's grid met with a single M5 strap of
# each net, so a grid of its own takes the current up to the M8 mesh, inside the outline to leave the
# channels their tracks. It has no halo above and below, because with one the spine's M5 straps stopped
# short of the rows just outside the macro and left their rails with no via up.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {0.5 0.0 0.5 0.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.384 -pitch 1.35 -offset 0.513
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.356 -pitch 1.8 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid memories -layers {M7 M8}

# The grid is left untrimmed to let the M9 straps run the full height of the core past the outermost bumps.
pdngen -skip_trim

check_supplies $supply_nets -floorplanning
check_macros $allowed_orients

# power sources for sign-off
set strap_centres {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend strap_centres $net \
                [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$box getDX]]]
        }
    }
}

set sources {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        foreach strap [lsort -unique -real -index 0 [dict get $strap_centres $net]] {
            lassign $strap strap_x strap_width
            if {abs($strap_x - $x) + $strap_width / 2 > $bump_size / 2} {
                continue
            }
            foreach step {-6 -2 2 6} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step}]]
            }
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
