# layout picture of a stage

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# macro and block abstracts
foreach lef $::env(PNR_EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(PNR_DEF)

# no supply nets or physical cells
set options {}
foreach {control value} {
    Nets/Power false
    Nets/Ground false
    Instances/Physical/* false
    {Misc/Scale bar} true
} {
    lappend options -display_option [list $control $value]
}

# The viewer leaves out cells under about a pixel, hence the fine scale.
save_image -resolution 0.15 {*}$options $::env(PNR_PICTURE)
