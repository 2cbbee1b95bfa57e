# hand-off parasitics

source [file join [file dirname [info script]] read_views.tcl]
read_views $::env(LEVEL) $::env(DEF)

# The kit's technology LEF gives its cut layers no resistance, so they are taken from the platform's RC
# settings, which state them in kilohms a cut.
set platform $::env(FLOW_HOME)/platforms/asap7
set settings [open $platform/setRC.tcl]
set vias {}
foreach line [split [read $settings] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kilohms]} {
        [[ord::get_db_tech] findLayer $name] setResistance [expr {$kilohms * 1000.0}]
        lappend vias $name
    }
}
close $settings
if {[llength $vias] < 7} {
    puts "FAIL via resistances: only [llength $vias] cut layers in $platform/setRC.tcl"
    exit 1
}
puts "via resistances of $vias from the platform's RC settings"

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
