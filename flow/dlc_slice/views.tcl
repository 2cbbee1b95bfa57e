# dlc_slice abstract and timing view of one corner, for the top

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scenes.tcl

set corner $::env(PNR_VIEW_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
    read_lef [macro_lef $cell]
}
foreach file [corner_liberty $corner] {
    read_liberty $file
}
read_db $::env(PNR_BUILD)/8_finish/$design.odb

# Timing
# The clock is propagated through the routed tree, so the view's clock-tree
# path gives the top the slice's insertion delay.
read_sdc $::env(PNR_VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PNR_BUILD)/8_finish/$design.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# Abstract
# Every layer that the slice uses is blocked over the whole block, so the
# top routes nothing across it below M8.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
