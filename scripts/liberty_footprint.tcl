# block model with footprint area

lassign $argv source abstract target

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set lef [read_text $abstract]
if {![regexp {MACRO\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $lef -> name width height]} {
    puts stderr "liberty_footprint: no MACRO with a SIZE in $abstract"
    exit 1
}
set footprint [format %.3f [expr {$width * $height}]]

# The writer of the model gives the area of the cells inside, which is not what a floorplan of the chip
# reserves for the block.
set lines [split [read_text $source] \n]
set cell -1
set area -1
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$cell < 0 && [regexp "^\\s*cell\\s*\\(\\s*\"?$name\"?\\s*\\)" $line]} {
        set cell $index
    } elseif {$cell >= 0 && [regexp {^(\s*)area\s*:\s*[\d.eE+-]+\s*;} $line -> indent]} {
        set area $index
        lset lines $index "${indent}area : $footprint;"
        break
    }
}
if {$area < 0} {
    puts stderr "liberty_footprint: no area of cell $name in $source"
    exit 1
}

set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
puts "liberty_footprint: $name in [file tail $target] has area $footprint um2, its abstract's $width x $height um"
