# flow stop check, one bad case

set cases [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $cases]] flow]

set design flow_tiny
set macro_cells {fakeram7_128x64}
set extra_lefs {}
set extra_libs {}
set supply_nets {VDD VSS}
set allowed_orients {fakeram7_128x64 {R0 MY}}

source $flow_dir/common/design.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/route.tcl
source $::env(PNR_HOOKS)

proc load_tiny {sdc} {
    set ::env(PNR_NETLIST) $::cases/flow_tiny.v
    set ::env(PNR_SDC) $sdc
    load_netlist
}

# global route gate case
proc check_update_log {} {
    global results

    set file [open $results/global_route_update.rpt]
    set overflow [updated_route_overflow [read $file]]
    close $file
    file mkdir $results/6_global_route
    write_summary $results/6_global_route/summary.rpt [dict create setup_wns_ps 5.0]
    append_summary $results/6_global_route/summary.rpt [dict create gr_overflow $overflow]
    set ::env(PNR_BUILD) $results
    check_global_route 6_global_route -40
}

switch $::env(FLOW_CASE) {
    misspelt_port {
        load_tiny $cases/flow_misspelt_port.sdc
    }
    misspelt_port_mode {
        read_platform
        read_verilog $cases/flow_tiny.v
        link_design $design
        read_mode_constraints func $cases/flow_misspelt_port.sdc
    }
    unconstrained_output {
        load_tiny $cases/flow_unconstrained.sdc
        check_timing_setup
    }
    setup_report_layout {
        # report in an unknown layout
        load_tiny $cases/flow_unconstrained.sdc
        rename check_setup {}
        proc check_setup {args} {
            puts "Unconstrained endpoints (1):"
            puts "out_z"
        }
        check_timing_setup
    }
    bad_macros {
        read_platform
        read_def $cases/flow_bad_macros.def
        check_macros $allowed_orients
    }
    unconnected_supply {
        read_platform
        read_def $cases/flow_bad_supply.def
        check_supplies $supply_nets
    }
    no_grid {
        read_platform
        read_def $cases/flow_bad_macros.def
        check_supplies $supply_nets -floorplanning
    }
    route_overflow -
    route_log_unread {
        check_update_log
    }
    missing_drc_report {
        count_markers $results/route_drc.rpt
    }
    default {
        error "no flow check case $::env(FLOW_CASE)"
    }
}
puts "flow check case $::env(FLOW_CASE) passed"
