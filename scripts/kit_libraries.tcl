# Liberty files of the kit's cells and of each level's memories at one corner

# The memories have a typical view only, which every corner reads.
set level_macros {
    dlc_slice {fakeram_256x128 fakeram7_128x64}
    dlc_top   {fakeregfile_128x64 fakeregfile_64x64}
}

proc kit_libraries {corner levels} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach level $levels {
        foreach macro [dict get $::level_macros $level] {
            lappend files $platform/lib/NLDM/$macro.lib
        }
    }
    return $files
}
