# Layout picture of a stage's DEF, drawn by OpenROAD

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

# Cells, macros, blockages and pins; the supply grid and the end caps and
# taps are left out so that the placement shows.
set options {}
foreach {control value} {
    Nets/Power false
    Nets/Ground false
    Instances/Physical/* false
    {Misc/Scale bar} true
} {
    lappend options -display_option [list $control $value]
}

# The viewer leaves out cells drawn under a pixel or so, hence the scale.
save_image -resolution 0.15 {*}$options $::env(PNR_PICTURE)
