# dlc_top in BIST, timed as functional

source [file join [file dirname [info script]] dlc_top_func.sdc]
