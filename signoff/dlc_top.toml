# The bumps come from the grid stage of the layout, which places them over the die it builds.
include = ["signoff/dlc_top.limits.toml", "signoff/dlc_top_bumps.toml"]
design = "design.json"

[files]
synth = "build/dlc_top/synth/dlc_top.v"
def = "build/dlc_top/final.def"
gds = "build/dlc_top/final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/dlc_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dlc_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dlc_top_capture.sdc"]

# macros

[[macro]]
name = "dlc_slice"
lef = "build/dlc_slice/views/dlc_slice.lef"
gds = "build/dlc_slice/final.gds"
lib = { slow = "build/dlc_slice/views/dlc_slice_SS.lib", typical = "build/dlc_slice/views/dlc_slice_TT.lib", fast = "build/dlc_slice/views/dlc_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, lockup latches and chains are put in by placement, after synthesis"

# The placement stage puts a lockup latch ahead of each scan output and wherever a chain changes clock, so that
# shift data is held across the clock edge between the two flops.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches put in by the placement stage, open while the clock is low"

# crossings

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set by the tester before a test and held for all of it"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_port.req_level", "u_csr.u_core.ack_level", "u_csr.u_core.reload_level", "u_tap.u_start_flop.u_cell",
        "u_bist_seq.bist_run", "u_bist_seq.bist_done", "u_bist_seq.bist_refused"]
reason = "levels of the four-phase handshakes between the register port and the core, of the BIST start from the TAP and of the BIST status back to it, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_port.req_write", "u_csr.u_port.req_addr", "u_csr.u_port.req_wdata", "u_csr.u_core.ack_rdata"]
reason = "register access words, held from before the request level rises until its acknowledge has returned, and taken on the synchronized level"

[[crossing]]
scheme = "qualified"
from = ["*.bist_result", "*.u_analyzer.fail", "*.u_analyzer.first_fail_addr"]
reason = "BIST results stand still from BIST done until the next run or core reset, and the TAP takes them only while the synchronized done is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
reason = "the core and register port resets pass two-stage synchronizers into their own domain and into the domain across each handshake, and are used as synchronous resets"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_stage2"]
reason = "the synchronized core reset is synchronized again into the register port's domain, where it resets that half of the handshake"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST clears the TAP state machine, instruction register and BIST start asynchronously, as IEEE 1149.1 has it, and TMS is held high while it is released, so no TCK edge moves the TAP until the release has settled"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "bist", "capture"]
reason = "outside shift scan_in reaches only scan inputs that scan_en holds off, and its constraints bound it as an unclocked input"

# power

[power]
# The kit's Liberty gives each macro 1.345 pJ on every clock edge and 128.9 uW of leakage. With both clocks
# running at 1 GHz a two-port macro draws 2 x 2 x 1.345 pJ x 1 GHz + 0.129 mW = 5.51 mW before any pin toggles,
# above the specification's figures for IR analysis (1.5 mW for the 128x64 and 1.0 mW for the 64x64), so
# nothing is added and they take no entry. The slices count with the power of their own run.
