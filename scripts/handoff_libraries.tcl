# Liberty files of a level at one corner, as the timer reads the level's hand-off netlist

source [file join [file dirname [info script]] kit_libraries.tcl]

# The top reads the slice by its own hand-off view at the same corner.
proc level_libraries {level corner handoff_dir} {
    set files [kit_libraries $corner $level]
    if {$level eq "dlc_top"} {
        lappend files $handoff_dir/dlc_slice/dlc_slice_$corner.lib
    }
    return $files
}
