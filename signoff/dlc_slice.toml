include = "signoff/dlc_slice.limits.toml"
design = "designs/dlc_slice.json"

[files]
synth = "build/dlc_slice/synth/dlc_slice.v"
def = "build/dlc_slice/final.def"
gds = "build/dlc_slice/final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/dlc_slice_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dlc_slice_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlc_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dlc_slice_capture.sdc"]

# port budgets, derived from the top in the slice's port constraints

# The lockup latch ahead of each scan output opens at half the period.
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 45]

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Output loads by interface group: the largest that the top's extraction hung on a slice pin of the group over
# three top layouts (specification, Slice boundary).

[[timing.port]]
name = "lk_ready"
load_ff = 18.0

[[timing.port]]
name = "rsp_valid"
load_ff = 27.0

[[timing.port]]
name = "rsp_id*"
load_ff = 27.0

[[timing.port]]
name = "rsp_write"
load_ff = 27.0

[[timing.port]]
name = "rsp_last"
load_ff = 27.0

[[timing.port]]
name = "rsp_data*"
load_ff = 27.0

[[timing.port]]
name = "up_valid"
load_ff = 26.0

[[timing.port]]
name = "up_kind*"
load_ff = 26.0

[[timing.port]]
name = "up_tag*"
load_ff = 26.0

[[timing.port]]
name = "up_set*"
load_ff = 26.0

[[timing.port]]
name = "up_line*"
load_ff = 26.0

[[timing.port]]
name = "up_id*"
load_ff = 26.0

[[timing.port]]
name = "up_entry*"
load_ff = 26.0

[[timing.port]]
name = "up_data*"
load_ff = 26.0

[[timing.port]]
name = "up_mask*"
load_ff = 26.0

[[timing.port]]
name = "up_last"
load_ff = 26.0

[[timing.port]]
name = "bist_done"
load_ff = 26.0

[[timing.port]]
name = "bist_result*"
load_ff = 26.0

[[timing.port]]
name = "scan_out*"
load_ff = 23.0

# macros

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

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

# The slice's port list matches the top's test interface, but its scan flops and clock gates need only scan_en.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the slice's test interface and has no load inside the slice"

# crossings

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set by the tester before a test and held for all of it"

# power

[vars]
power_run = "test=workload"
power_from = "mixed_one_start_ns"
power_to = "mixed_one_end_ns"

[power]
# IR drop is judged at the full-bandwidth workload: the workload run's window in which slice 0 alone takes a
# dirty fill every 32 cycles and hits as fast as it can, its heaviest load. To compare with BIST, pass
# -D power_run=test=bist -D power_from=bist_running_start_ns -D power_to=bist_running_end_ns, which reads the
# BIST run while March C- runs, and compare its power_mw with this one's (record "Power and IR drop at the
# full-bandwidth workload").
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
# The kit's Liberty gives each macro 1.345 pJ on every clock edge and 128.9 uW of leakage. With its clock running
# at 1 GHz a single-port macro draws 2 x 1.345 pJ x 1 GHz + 0.129 mW = 2.82 mW before any pin toggles. Each
# macro must carry at least the specification's figure for IR analysis, so we add that figure less 2.82 mW:
#   fakeram_256x128  3.0 - 2.82 = 0.18, rounded up to 0.2 mW
#   fakeram7_128x64  1.2 - 2.82 < 0, so nothing is added, and it takes no entry (sign-off refuses a zero)
macro_mw.fakeram_256x128 = 0.2
