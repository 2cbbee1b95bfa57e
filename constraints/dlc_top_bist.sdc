# dlc_top in BIST mode, which a TAP register starts on the functional clocks with test_mode and scan_en low

source [file join [file dirname [info script]] dlc_top_func.sdc]
