# Loads that the top hangs on the outputs of its slices and on its own outputs

source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] kit_libraries.tcl]
source [file join [file dirname [info script]] report_common.tcl]
set label "slice pin loads"

foreach name {DEF SLICE_LEF SLICE_LIB SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        give_up "no $name file"
    }
}
if {![info exists ::env(CORNER)]} {
    give_up "no CORNER"
}
set corner $::env(CORNER)

# libraries
# The kit's own Liberty files carry a known warning on some output timing groups, so only the slice's view is
# held to a clean read.
foreach file [kit_libraries $corner dlc_top] {
    read_liberty $file
}
read_quietly "slice view $::env(SLICE_LIB)" {read_liberty $::env(SLICE_LIB)}

# layout and parasitics
read_quietly "layout $::env(DEF)" {read_views dlc_top $::env(DEF)}
read_quietly "parasitics $::env(SPEF)" {read_spef $::env(SPEF)}
set slices [get_cells -quiet -filter "ref_name == dlc_slice"]
if {[llength $slices] != 4} {
    give_up "[llength $slices] slice instances in $::env(DEF)"
}
set scene [sta::cmd_scene]

# The driver's own pin is left out of the load. A slice view gives each output a large pin capacitance of
# its own, which is no part of what the top adds.
proc net_load {net driver} {
    set wire [expr {[$net wire_capacitance $::scene max] * 1e15}]
    set pins 0.0
    set loads 0
    foreach bterm [[[ord::get_db_block] findNet [get_full_name $net]] getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {$pin eq $driver || ![$pin is_load]} {
            continue
        }
        incr loads
        set port [$pin liberty_port]
        if {$port eq "NULL"} {
            give_up "no Liberty pin for [get_full_name $pin]"
        }
        set pins [expr {$pins + [get_property $port capacitance]}]
    }
    if {$loads > 0 && $wire <= 0} {
        give_up "net [get_full_name $net] has loads and no parasitics"
    }
    return [list [expr {$wire + $pins}] $wire $pins $loads]
}

proc group_of {groups name} {
    foreach {group pattern} $groups {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
    return other
}

# slice outputs
set slice_groups {lookup {^lk_} response {^rsp_} message {^up_} bist {^bist_} scan {^scan_out}}
set slice_rows {}
foreach slice $slices {
    foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
        set name [$pin port_name]
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {{} NULL}} {
            set load {0.0 0.0 0.0 0}
        } else {
            set load [net_load $net $pin]
        }
        dict lappend slice_rows [group_of $slice_groups $name] [list [get_full_name $pin] {*}$load]
    }
}

# top outputs
# The port itself adds nothing here, since the load outside the block is the chip's.
set top_groups {request {^req_} response {^rsp_} fill {^fill_} writeback {^wb_} miss {^miss_}
                registers {^csr_} tap {^tap_} scan {^scan_}}
set top_rows {}
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    set net {}
    if {[$bterm getNet] ne "NULL"} {
        set net [get_nets -quiet [[$bterm getNet] getName]]
    }
    set drivers {}
    if {$net ne ""} {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                lappend drivers $pin
            }
        }
    }
    if {[llength $drivers] != 1} {
        give_up "output port $name has [llength $drivers] drivers"
    }
    dict lappend top_rows [group_of $top_groups $name] [list $name {*}[net_load $net [lindex $drivers 0]]]
}

# Percentiles take the nearest rank.
proc rank {sorted fraction} {
    set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max($index, 0)}]]
}

proc table {title groups rows} {
    set lines [list $title [format "%-10s %5s %5s %8s %8s %8s  %s" group pins open median p95 max "worst pin (wire + pins, fF)"]]
    foreach group [concat [dict keys $groups] other] {
        if {![dict exists $rows $group]} {
            continue
        }
        set items [lsort -real -index 1 [dict get $rows $group]]
        set loads [lmap item $items {lindex $item 1}]
        set open [llength [lsearch -all -exact -index 4 $items 0]]
        lassign [lindex $items end] worst total wire pins
        lappend lines [format "%-10s %5d %5d %8.2f %8.2f %8.2f  %s (%.2f + %.2f)" $group [llength $items] $open \
            [rank $loads 0.5] [rank $loads 0.95] $total $worst $wire $pins]
    }
    return $lines
}

set summary [list "# $label, [file tail $::env(DEF)] with [file tail $::env(SLICE_LIB)] and [file tail $::env(SPEF)],\
    pin capacitances at $corner, in fF" \
    "# Wire is the net's extracted capacitance and pins the sum of its cell and slice load pins. Open counts pins\
    whose net has no load." ""]
lappend summary {*}[table "Slice outputs, four instances" $slice_groups $slice_rows] ""
lappend summary {*}[table "Top outputs" $top_groups $top_rows]
puts [join $summary \n]

if {[info exists ::env(REPORT)]} {
    set file [open $::env(REPORT) w]
    puts $file [join $summary \n]
    puts $file "\nEvery pin (total, wire, pins, loads)"
    foreach rows [list $slice_rows $top_rows] {
        dict for {group items} $rows {
            foreach item [lsort -real -decreasing -index 1 $items] {
                puts $file [format "%-10s %-32s %8.3f %8.3f %8.3f %3d" $group {*}$item]
            }
        }
    }
    close $file
}
puts "\n$label: done, [llength [concat {*}[dict values $slice_rows]]] slice output pins and\
    [llength [concat {*}[dict values $top_rows]]] top output ports"
