# Wire parasitics of a placed level, estimated from placement, as SPEF

source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] kit_libraries.tcl]
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries at SS, which give the pin capacitances that the estimate leaves out
foreach file [kit_libraries SS $level] {
    read_liberty $file
}
if {$level eq "dlc_top"} {
    read_liberty $::env(SLICE_LIB)
}

read_views $level $::env(DEF)
read_sdc [file join [file dirname [info script]] .. constraints ${level}_func.sdc]

# wire RC as the layout flow sets it, with clock wires on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "placed_parasitics: $level wires estimated from placement in $::env(SPEF)"
