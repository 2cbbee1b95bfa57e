# dlc_slice in BIST mode, which bist_run starts on the functional clock with test_mode and scan_en low

source [file join [file dirname [info script]] dlc_slice_func.sdc]
