# Liberty files of a level at one corner, as the timer reads the level's hand-off netlist

# The kit's memories have a typical view only, which every corner reads. The top reads the slice by its own
# hand-off view at the same corner.
proc level_libraries {level corner handoff_dir} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    set macros {fakeram_256x128 fakeram7_128x64}
    if {$level eq "dlc_top"} {
        set macros {fakeregfile_128x64 fakeregfile_64x64}
    }
    foreach macro $macros {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    if {$level eq "dlc_top"} {
        lappend files $handoff_dir/dlc_slice/dlc_slice_$corner.lib
    }
    return $files
}
