# dlc_slice abstract and timing view of one corner, for the top

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl

set corner $::env(PNR_VIEW_CORNER)

read_platform_lefs
foreach file [corner_liberty $corner] {
    read_liberty $file
}
read_db $::env(PNR_BUILD)/9_eco/$design.odb

# Timing
# The clock is propagated through the routed tree, so the view's clock-tree
# path gives the top the slice's insertion delay.
read_sdc $::env(PNR_VIEWS_SDC)
set_propagated_clock [all_clocks]
# The hand-off names its own extraction of the same layout in PNR_VIEW_SPEF.
if {[info exists ::env(PNR_VIEW_SPEF)]} {
    read_spef $::env(PNR_VIEW_SPEF)
} else {
    read_spef $::env(PNR_BUILD)/9_eco/$design.spef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# Mean insertion delay
# Port budgets count from the mean clock arrival at the registers, so the top
# balances its own registers to the slice's mean rather than to the latest
# register that the view's clock tree path gives.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set insertion [mean_clock_arrival clk]
if {$insertion <= 0} {
    error "no clock arrival at the registers of $design"
}
set file [open $results/${design}_$corner.clock w]
puts $file [format "mean_insertion_ps %.1f" $insertion]
close $file

# Abstract
# Every layer that the slice uses is blocked over the whole block, so the
# top routes nothing across it below M8.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
