# clock root of a net

proc clock_root {block net} {
    set key "[$block getName] [$net getName]"
    if {[dict exists $::clock_roots $key]} {
        return [dict get $::clock_roots $key]
    }
    set root ""
    set walk $net
    for {set depth 0} {$depth < 64 && $walk ne "NULL"} {incr depth} {
        set bterms [$walk getBTerms]
        if {[llength $bterms] > 0} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set next "NULL"
        foreach iterm [$walk getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                foreach pin {CLK A} {
                    set input [$inst findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
                break
            }
        }
        set walk $next
    }
    dict set ::clock_roots $key $root
    return $root
}
set clock_roots {}
