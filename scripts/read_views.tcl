# LEFs and DEF of a level

set views_root [file dirname [file dirname [file normalize [info script]]]]

proc read_views {level def} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set macros {fakeram_256x128 fakeram7_128x64}
    if {$level eq "dlc_top"} {
        set macros {fakeregfile_128x64 fakeregfile_64x64}
        read_lef $::env(SLICE_LEF)
    }
    foreach macro $macros {
        set lef $platform/lef/$macro.lef
        if {$macro eq "fakeregfile_128x64"} {
            set lef [file join $::views_root build macros $macro.lef]
        }
        read_lef $lef
    }
    read_def $def
}
