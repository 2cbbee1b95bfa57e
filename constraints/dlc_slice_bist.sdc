# dlc_slice in BIST, timed as functional

source [file join [file dirname [info script]] dlc_slice_func.sdc]
