# Procedures shared by the layout reports; each report sets ::label first

proc give_up {text} {
    puts "$::label: FAIL, $text"
    exit 1
}

# Every message of a read is kept, and a warning or error stops the report, because a line that the reader
# skips can move or drop a cell or leave a load wrong without a sign.
proc read_quietly {what script} {
    utl::redirectStringBegin
    set failed [catch {uplevel #0 $script} result]
    set text [utl::redirectStringEnd]
    set faults [regexp -all -line -inline {^.*(WARNING|ERROR|Warning|Error).*$} $text]
    if {$failed || [llength $faults] > 0} {
        give_up "$what: [llength $faults] warnings or errors, first: [string trim [lindex [concat $faults [list $result]] 0]]"
    }
}
