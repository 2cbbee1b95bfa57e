# dlc_top views of one corner

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(PNR_VIEW_CORNER)

read_platform_lefs
foreach file [corner_liberty $corner] {
    read_liberty $file
}
foreach lib $extra_libs {
    read_liberty $lib
}
read_db $::env(PNR_BUILD)/9_eco/$design.odb

# timing view
read_sdc $::env(PNR_VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PNR_VIEW_SPEF)
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# abstract
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    # The M8 and M9 straps become the supply pins, because the database's own are short pieces of strap at
    # the die's edge while the chip's bumps land on the grid over the whole block.
    foreach name $supply_nets {
        set net [$block findNet $name]
        set bterm [lindex [$net getBTerms] 0]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {![$box isVia] && [$layer getName] in {M8 M9}} {
                    odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        $bpin setPlacementStatus FIRM
    }
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
