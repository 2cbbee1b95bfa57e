# Wire parasitics of a placed level, estimated from placement, as SPEF

source [file join [file dirname [info script]] read_views.tcl]
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries at SS, which give the pin capacitances that the estimate leaves out
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
set macros {fakeram_256x128 fakeram7_128x64}
if {$level eq "dlc_top"} {
    set macros {fakeregfile_128x64 fakeregfile_64x64}
    read_liberty $::env(SLICE_LIB)
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_views $level $::env(DEF)
read_sdc [file join [file dirname [info script]] .. constraints ${level}_func.sdc]

# wire RC as the layout flow sets it, with clock wires on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "placed_parasitics: $level wires estimated from placement in $::env(SPEF)"
