STIL 1.0;

// Chain definitions that contradict themselves: chain0 is one cell shorter than its ScanLength, and chain1 takes
// chain0's scan input and one of its cells.

Signals {
    "clk" In;
    "test_mode" In;
    "scan_en" In;
    "scan_in[0]" In { ScanIn; }
    "scan_in[1]" In { ScanIn; }
    "scan_out[0]" Out { ScanOut; }
    "scan_out[1]" Out { ScanOut; }
}

SignalGroups {
    "all_inputs" = '"clk" + "test_mode" + "scan_en" + "scan_in[0]" + "scan_in[1]"';
    "all_outputs" = '"scan_out[0]" + "scan_out[1]"';
    "clocks" = '"clk"';
}

Timing {
    WaveformTable "shift" {
        Period '10ns';
        Waveforms {
            "all_inputs" { 01 { '0ns' D/U; } }
            "clocks" { P { '0ns' D; '5ns' U; } }
            "all_outputs" { LHX { '0ns' X; '4ns' L/H/X; } }
        }
    }
}

ScanStructures {
    ScanChain "chain0" {
        ScanLength 3;
        ScanIn "scan_in[0]";
        ScanOut "scan_out[0]";
        ScanInversion 0;
        ScanCells "first" ! "second";
    }
    ScanChain "chain1" {
        ScanLength 2;
        ScanIn "scan_in[0]";
        ScanOut "scan_out[1]";
        ScanInversion 0;
        ScanCells "third" ! "second";
    }
}

Procedures {
    "load_unload" {
        W "shift";
        C { "clocks" = 0; "test_mode" = 1; "scan_en" = 1; }
        Shift { V { "scan_in[0]" = #; "scan_in[1]" = #; "scan_out[0]" = #; "scan_out[1]" = #; "clocks" = P; } }
    }
}
