STIL 1.0;

// Chain definitions that disagree with tests/cases/scan_bad_top.v: chain 2 lists its flops in the wrong order,
// chain 5 misses the inverter, chain 7 claims an inverted unload, chain 9 misses a flop and chain 12 misses a mark.

Header {
    Title "bad scan case";
}

Signals {
    "clk" In;
    "csr_clk" In;
    "tck" In;
    "rst_n" In;
    "csr_rst_n" In;
    "trst_n" In;
    "tap_tms" In;
    "test_mode" In;
    "scan_en" In;
    "scan_in[0]" In { ScanIn; }
    "scan_in[1]" In { ScanIn; }
    "scan_in[2]" In { ScanIn; }
    "scan_in[3]" In { ScanIn; }
    "scan_in[4]" In { ScanIn; }
    "scan_in[5]" In { ScanIn; }
    "scan_in[6]" In { ScanIn; }
    "scan_in[7]" In { ScanIn; }
    "scan_in[8]" In { ScanIn; }
    "scan_in[9]" In { ScanIn; }
    "scan_in[10]" In { ScanIn; }
    "scan_in[11]" In { ScanIn; }
    "scan_in[12]" In { ScanIn; }
    "scan_in[13]" In { ScanIn; }
    "scan_in[14]" In { ScanIn; }
    "scan_in[15]" In { ScanIn; }
    "scan_out[0]" Out { ScanOut; }
    "scan_out[1]" Out { ScanOut; }
    "scan_out[2]" Out { ScanOut; }
    "scan_out[3]" Out { ScanOut; }
    "scan_out[4]" Out { ScanOut; }
    "scan_out[5]" Out { ScanOut; }
    "scan_out[6]" Out { ScanOut; }
    "scan_out[7]" Out { ScanOut; }
    "scan_out[8]" Out { ScanOut; }
    "scan_out[9]" Out { ScanOut; }
    "scan_out[10]" Out { ScanOut; }
    "scan_out[11]" Out { ScanOut; }
    "scan_out[12]" Out { ScanOut; }
    "scan_out[13]" Out { ScanOut; }
    "scan_out[14]" Out { ScanOut; }
    "scan_out[15]" Out { ScanOut; }
}

SignalGroups {
    "all_inputs" = '
        "clk" + "csr_clk" + "tck" + "rst_n" + "csr_rst_n" + "trst_n" + "tap_tms" + "test_mode" + "scan_en" +
        "scan_in[0]" + "scan_in[1]" + "scan_in[2]" + "scan_in[3]" + "scan_in[4]" + "scan_in[5]" + "scan_in[6]" +
        "scan_in[7]" + "scan_in[8]" + "scan_in[9]" + "scan_in[10]" + "scan_in[11]" + "scan_in[12]" +
        "scan_in[13]" + "scan_in[14]" + "scan_in[15]"';
    "all_outputs" = '
        "scan_out[0]" + "scan_out[1]" + "scan_out[2]" + "scan_out[3]" + "scan_out[4]" + "scan_out[5]" +
        "scan_out[6]" + "scan_out[7]" + "scan_out[8]" + "scan_out[9]" + "scan_out[10]" + "scan_out[11]" +
        "scan_out[12]" + "scan_out[13]" + "scan_out[14]" + "scan_out[15]"';
    "clocks" = '
        "clk" + "csr_clk" + "tck"';
    "scan_inputs" = '
        "scan_in[0]" + "scan_in[1]" + "scan_in[2]" + "scan_in[3]" + "scan_in[4]" + "scan_in[5]" + "scan_in[6]" +
        "scan_in[7]" + "scan_in[8]" + "scan_in[9]" + "scan_in[10]" + "scan_in[11]" + "scan_in[12]" +
        "scan_in[13]" + "scan_in[14]" + "scan_in[15]"';
    "scan_outputs" = '
        "scan_out[0]" + "scan_out[1]" + "scan_out[2]" + "scan_out[3]" + "scan_out[4]" + "scan_out[5]" +
        "scan_out[6]" + "scan_out[7]" + "scan_out[8]" + "scan_out[9]" + "scan_out[10]" + "scan_out[11]" +
        "scan_out[12]" + "scan_out[13]" + "scan_out[14]" + "scan_out[15]"';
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
        ScanLength 2;
        ScanIn "scan_in[0]";
        ScanOut "scan_out[0]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[0].first" ! "g_chain[0].second" // lockup latch g_chain[0].lockup on clk
            ;
    }
    ScanChain "chain1" {
        ScanLength 2;
        ScanIn "scan_in[1]";
        ScanOut "scan_out[1]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[1].first" ! "g_chain[1].second" // lockup latch g_chain[1].lockup on clk
            ;
    }
    ScanChain "chain2" {
        ScanLength 2;
        ScanIn "scan_in[2]";
        ScanOut "scan_out[2]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[2].second" ! "g_chain[2].first" // lockup latch g_chain[2].lockup on clk
            ;
    }
    ScanChain "chain3" {
        ScanLength 2;
        ScanIn "scan_in[3]";
        ScanOut "scan_out[3]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[3].first" ! "g_chain[3].second" // lockup latch g_chain[3].lockup on clk
            ;
    }
    ScanChain "chain4" {
        ScanLength 2;
        ScanIn "scan_in[4]";
        ScanOut "scan_out[4]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[4].first" ! "g_chain[4].second" // lockup latch g_chain[4].lockup on clk
            ;
    }
    ScanChain "chain5" {
        ScanLength 2;
        ScanIn "scan_in[5]";
        ScanOut "scan_out[5]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[5].first" ! "g_chain[5].second" // lockup latch g_chain[5].lockup on clk
            ;
    }
    ScanChain "chain6" {
        ScanLength 2;
        ScanIn "scan_in[6]";
        ScanOut "scan_out[6]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[6].first" ! "g_chain[6].second" // lockup latch g_chain[6].lockup on clk
            ;
    }
    ScanChain "chain7" {
        ScanLength 2;
        ScanIn "scan_in[7]";
        ScanOut "scan_out[7]";
        ScanInversion 1;
        ScanMasterClock "clk";
        ScanCells "g_chain[7].first" ! "g_chain[7].second" // lockup latch g_chain[7].lockup on clk
            ;
    }
    ScanChain "chain8" {
        ScanLength 2;
        ScanIn "scan_in[8]";
        ScanOut "scan_out[8]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[8].first" ! "g_chain[8].second" // lockup latch g_chain[8].lockup on clk
            ;
    }
    ScanChain "chain9" {
        ScanLength 2;
        ScanIn "scan_in[9]";
        ScanOut "scan_out[9]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[9].first" ! "g_chain[9].second" // lockup latch g_chain[9].lockup on clk
            ;
    }
    ScanChain "chain10" {
        ScanLength 2;
        ScanIn "scan_in[10]";
        ScanOut "scan_out[10]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[10].first" ! "g_chain[10].second" // lockup latch g_chain[10].lockup on clk
            ;
    }
    ScanChain "chain11" {
        ScanLength 2;
        ScanIn "scan_in[11]";
        ScanOut "scan_out[11]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[11].first" ! "g_chain[11].second" // lockup latch g_chain[11].lockup on clk
            ;
    }
    ScanChain "chain12" {
        ScanLength 2;
        ScanIn "scan_in[12]";
        ScanOut "scan_out[12]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[12].first" "g_chain[12].second" // lockup latch g_chain[12].lockup on clk
            ;
    }
    ScanChain "chain13" {
        ScanLength 2;
        ScanIn "scan_in[13]";
        ScanOut "scan_out[13]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[13].first" ! "g_chain[13].second" // lockup latch g_chain[13].lockup on clk
            ;
    }
    ScanChain "chain14" {
        ScanLength 2;
        ScanIn "scan_in[14]";
        ScanOut "scan_out[14]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[14].first" ! "g_chain[14].second" // lockup latch g_chain[14].lockup on clk
            ;
    }
    ScanChain "chain15" {
        ScanLength 2;
        ScanIn "scan_in[15]";
        ScanOut "scan_out[15]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells "g_chain[15].first" ! "g_chain[15].second" // lockup latch g_chain[15].lockup on clk
            ;
    }
}

Procedures {
    "load_unload" {
        W "shift";
        C { "clocks" = 000; "test_mode" = 1; "scan_en" = 1; "rst_n" = 0; "csr_rst_n" = 0; "trst_n" = 0; "tap_tms" = 1; }
        Shift { V { "scan_inputs" = \r16 #; "scan_outputs" = \r16 #; "clocks" = PPP; } }
    }
}
