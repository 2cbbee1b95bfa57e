# Procedures shared by the timer sessions of the own checks; each session sets ::label first

source [file join [file dirname [info script]] kit_libraries.tcl]

proc give_up {text} {
    puts "$::label: FAIL, $text"
    exit 1
}

# Output of a script run at the top level, as text
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        give_up "$result"
    }
    return $text
}

proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        give_up "no $name file"
    }
    return $::env($name)
}
