# equivalence proofs of surviving mutants

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads 4

source [file join $root scripts mutant_sources.tcl]

# proofs

set proofs [dict create]

# Mutant 98 (dlc_slice): addr_stage is no longer cleared at a BIST start. It is read only in the cycle
# after a check, and every check loads it.
dict set proofs analyzer_98 {
    expect pass top dlc_bist_analyzer clock clk reset rst_n
    files {rtl/common/dlc_bist_analyzer.v}
    edits {
        {rtl/common/dlc_bist_analyzer.v
         "            addr_stage     <= {ADDR_WIDTH{1'b0}};"
         "            addr_stage     <= !rst_n ? {ADDR_WIDTH{1'b0}} : (check ? expect_addr : addr_stage);"}
    }
}

# The same line in the result register: fail and its address then survive a new start.
dict set proofs analyzer_bad {
    expect fail top dlc_bist_analyzer clock clk reset rst_n
    files {rtl/common/dlc_bist_analyzer.v}
    edits {
        {rtl/common/dlc_bist_analyzer.v
         "            fail            <= 1'b0;"
         "            fail            <= !rst_n ? 1'b0 : fail;"}
    }
}

# helpers

proc run {log args} {
    return [catch {exec {*}$args >& $log}]
}

proc std_libs {} {
    global kit
    set libs {}
    foreach group {SIMPLE INVBUF AO OA} {
        lappend libs {*}[glob $kit/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
    }
    lappend libs {*}[glob $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
    return $libs
}

# equivalence proof

proc prove_equiv {name proof out} {
    global root threads
    set top [dict get $proof top]
    set files [dict get $proof files]
    copy_sources $out $files
    foreach edit [dict get $proof edits] {
        lassign $edit file old new
        replace_once [file join $out mutant $file] $old $new
    }

    set lib_options {}
    foreach lib [std_libs] {
        lappend lib_options --lib $lib
    }
    file mkdir [file join $out in]
    set originals [lmap file $files {file join $root $file}]
    set mutated [lmap file $files {file join $out mutant $file}]
    if {[run [file join $out ref.log] gatesyn ref --top $top {*}$lib_options -o [file join $out in ref.v] \
            --findings [file join $out in findings.txt] {*}$originals]} {
        error "$name: the reference was not written, see [file join $out ref.log]"
    }
    if {[run [file join $out synth.log] gatesyn --top $top {*}$lib_options --same-polarity --registers keep \
            --stages [file join $out in stages] --period 1000 --threads $threads \
            -o [file join $out in netlist.v] {*}$mutated]} {
        error "$name: the mutated RTL was not synthesized, see [file join $out synth.log]"
    }

    set libraries [join [lmap lib [std_libs] {string cat ' $lib '}] ", "]
    set job [open [file join $out job.yaml] w]
    puts $job "input_paths:"
    puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
    puts $job "verilog_design1_top: '$top'"
    puts $job "verilog_design2_top: '$top'"
    puts $job "liberty_files: \[$libraries\]"
    puts $job "mode: reset"
    puts $job "reset: {[dict get $proof reset]: 0}"
    puts $job "reset_cycles: 1"
    puts $job "coarse_cells: true"
    puts $job "clock: \['[dict get $proof clock]'\]"
    puts $job "hints: \['in/stages'\]"
    puts $job "report_json: 'report.json'"
    puts $job "log_file: 'eqcheck.log'"
    puts $job "budget_wall_s: 900"
    puts $job "threads: $threads"
    close $job

    set here [pwd]
    cd $out
    set status [catch {exec eqcheck --config job.yaml >& run.log} message options]
    cd $here
    set code [expr {$status ? [lindex [dict get $options -errorcode] 2] : 0}]
    set verdict [exec grep -h "Verdict" [file join $out eqcheck.log]]
    puts "$name: [regsub {^.*Verdict: } $verdict {}]"
    return [expr {$code == 0 ? "pass" : ($code == 1 ? "fail" : "open")}]
}

# main

lassign [start_proof $proofs $argv] name proof out
finish_proof $name $proof [prove_equiv $name $proof $out]
