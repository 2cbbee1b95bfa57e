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
# the layout's run-time abstract, with the supply bars pulled back from the pins
lef = "build/macros/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "dlc_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, lockup latches and chains are put in by placement, after synthesis; each slice's scan_in then comes from the top's chain segment instead of the port, and with scan_en low it reaches only scan inputs inside the slice"

# The placement stage puts a lockup latch ahead of each scan output and wherever a chain changes clock, so that
# shift data is held across the clock edge between the two flops.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches put in by the placement stage, open while the clock is low"

# unused bits

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "requests are whole 64-byte lines, so the byte offset addr[5:0] is zero by the interface and not decoded"

[[allow]]
what = "unread_input"
names = ["csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]",
         "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]",
         "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
         "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "CONFIG, the only writable register, stores retry_wait in bits 7:0 and reserves bits 31:8, so the upper write data is not stored"

[[allow]]
what = "constant_output"
names = ["miss_id[3]"]
reason = "miss_id carries a 4-bit entry number so that merge-table depths up to 16 keep the port; at the built depth of 8 its top bit is zero"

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
from = ["u_bist_seq.result_copy"]
reason = "the core's copy of the BIST results is loaded only as done rises, while the TAP's synchronized done is low, and the TAP takes it only while that done is high; a core reset clears the TAP's synchronized status at once and leaves the copy alone"

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
reason = "the core and register port resets pass two-stage synchronizers into their own domain and into the domain across each handshake, and are used as synchronous resets; rst_n also clears the TAP's synchronizers of the BIST status asynchronously, so that the TAP stops seeing done before the core clears it"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_stage2"]
reason = "the synchronized core reset is synchronized again into the register port's domain, where it resets that half of the handshake"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST clears the TAP state machine, instruction register and BIST start asynchronously, as IEEE 1149.1 has it, and TMS is held high while it is released, so no TCK edge moves the TAP until the release has settled"

# power

[vars]
power_run = "test=workload"
power_from = "mixed_all_start_ns"
power_to = "mixed_all_end_ns"

[power]
# IR drop is judged at the full-bandwidth workload: the workload run's window over all slices, in which misses
# with dirty victims fill the fill and write-back channels beside hits every 4 cycles. Each slice counts with
# its own run, over the window in which slice 0 carries that load alone. To compare with all-macro BIST, pass
# -D power_run=test=bist -D power_from=bist_running_start_ns -D power_to=bist_running_end_ns, which reads the
# BIST run while March C- runs on all 48 memories, and compare its power_mw with this one's. The workload is the
# heavier, 70.3 mW against 49.1 mW for the top alone (record "Power and IR drop at the full-bandwidth workload").
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
# The kit's Liberty gives each macro 1.345 pJ on every clock edge and 128.9 uW of leakage. With both clocks
# running at 1 GHz a two-port macro draws 2 x 2 x 1.345 pJ x 1 GHz + 0.129 mW = 5.51 mW before any pin toggles,
# above the specification's figures for IR analysis (1.5 mW for the 128x64 and 1.0 mW for the 64x64), so
# nothing is added and they take no entry. The slices count with the power of their own run.
