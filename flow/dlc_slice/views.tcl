# dlc_slice views of one corner

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl

set corner $::env(PNR_VIEW_CORNER)

read_platform_lefs
foreach file [corner_liberty $corner] {
    read_liberty $file
}
read_db $::env(PNR_BUILD)/9_eco/$design.odb

# timing view
read_sdc $::env(PNR_VIEWS_SDC)
set_propagated_clock [all_clocks]
# the hand-off's own extraction, if given
if {[info exists ::env(PNR_VIEW_SPEF)]} {
    read_spef $::env(PNR_VIEW_SPEF)
} else {
    read_spef $::env(PNR_BUILD)/9_eco/$design.spef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# mean insertion delay
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
# Port budgets count from the mean clock arrival, so the top balances its registers to the slice's mean
# rather than to the latest register that the view's clock tree path gives.
set insertion [mean_clock_arrival clk]
if {$insertion <= 0} {
    error "no clock arrival at the registers of $design"
}
set file [open $results/${design}_$corner.clock w]
puts $file [format "mean_insertion_ps %.1f" $insertion]
close $file

# abstract, blocked below M8
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
