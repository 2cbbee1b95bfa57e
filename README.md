# latten-dlc

latten-dlc is the decompressed line cache of one memory channel of a memory-expansion
controller. It holds 256-byte groups after decompression, answers 64-byte line reads and writes
on a 256-bit request and response channel, asks the decompression engine for groups that miss,
and sends dirty groups to recompression when they are evicted. It is built in ASAP7 for 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C) with hold also at FF, with full scan, March C- memory BIST
on all 48 SRAMs and an IEEE 1149.1 TAP. The hardened slice `dlc_slice` is placed four times in
`dlc_top`. The specification is `doc/spec.rst`, and what is seen at the pins is `doc/interface.rst`.

![dlc_top, routed: four slices beside the spine, pins on the south edge](runs/dlc_top.png)

**The design is not signed off.** Both levels are routed to GDS and have run the whole sign-off;
the open items are listed under State below and in `signoff/pending`.

## Targets and results

Figures come from the layout of commit 2b91ade (RTL frozen at b6998cc); each names its run.
Layout figures rest on the kit's typical-only SRAM views, derated 10%, and are estimates there.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 2.0 cycles a line | 2.000 | bench `+test=workload` |
| hit latency | 9 cycles at most | 7 (8 when a request meets a maintenance cycle) | bench `+test=workload` |
| fill throughput | 8.0 cycles a group | 8.000 | bench `+test=workload` |
| BIST through the TAP | 2,500 TCK cycles | 605 on RTL, 608 on the final netlist | bench `+test=bist`; `make own-bist CHECK_STAGE=final` |
| sign-off slack, all modes at SS and FF | 0 ps | slice +1.9 ps setup, +6.9 ps hold; top +50.1 ps, +8.3 ps | whole sign-off of each level, runs/dlc_*_signoff.txt |
| flat timing, top with four slices | 0 ps | setup +42.6 ps (SS); hold -6.5 ps (SS) and -11.1 ps (FF) at input ports | `make own-flat-timing CHECK_STAGE=final` |
| SLVT share | 25% a level | slice 14.2%, top 9.0% | final layouts, `make own-slvt` |
| slice utilization | about 53% | 54.3% | final layout |
| top aspect | about 1.5 | 539.136 x 358.830 um, 1.50 | final layout |
| plain channels | 12 um at most | 11.8 um | layout check, final top |
| scan chains | within 2% | 16 chains of 2,253 to 2,254 flops, all shift on the final netlist | layout check and `make own-scan-shift`, final top |
| static IR drop | 1.8% top, 0.6% slice | slice 0.227%; top 1.57% (VDD), 1.68% (VSS) | whole sign-off of each level |
| power, heavier workload | recorded | slice 35.2 mW (workload), 33.1 mW (BIST); top with its slices 197.0 mW (workload), 188.9 mW (BIST, summed by hand) | whole sign-off of each level; runs/power.rst |
| size | 20,000 slice, 17,000 top | 19,853 and 32,083 synthesized | runs/synthesis.rst |
| DRC and LVS | none | slice clean; top clean (0 router markers, 0 deck markers, LVS clean) | whole sign-off of each level |

The top is nearly twice its estimated size: the merge table's written-byte masks, the
up-channel receivers and the response merge account for most of it, and a merge table of four
entries, the nearest to the estimate, cannot sustain a fill every eight cycles
(runs/synthesis.rst). The specification carries the corrected size.

## State

RTL is frozen at commit b6998cc. Later RTL changes need a reason from a report, a review or a
failing test.

Closed:
- The whole RTL at full size: four slices, all 48 SRAMs, `MERGE_DEPTH` 8, BIST, TAP and register
  port. The testbench's twelve runs pass in Verilator and in the simulator, with 99.9% of lines and
  branches covered. Sign-off's mutant check passes on both levels.
- The protocol models (`make model`) pass, and each rule taken out gives a counterexample that
  the bench's `counterexamples` run replays at the pins.
- Both levels are placed, clocked, routed and streamed to GDS, and the slice's LEF and Liberty
  views are written for each corner, each in a session of its own.
- The slice's whole sign-off passes every check but one clock pin's slew: slack in all four modes
  at SS and FF, port skew, IR drop (0.227%), DRC, LVS, equivalence, gate-level simulation and
  crossings.
- The top routes with no marker: the staging memories' abstract is read with its supply bars
  clear of the pins, and the back-to-back memories stand apart (runs/closure.rst).
- The top's whole sign-off passes every check but `levels`, which waits on the slice: slack in all
  four modes at SS and FF, clocks and port skew, electrical (the scan enable's middle buffers), IR
  drop (1.57% and 1.68% against 1.8%, with memory grids and a dense M8 and M9 mesh), routing, DRC,
  LVS, equivalence, RTL comparison, gate-level simulation, crossings and structure.
- The own checks pass on the final layouts: layout targets, pin order and chains, SLVT share, the
  scan shift through all 16 chains and BIST through the TAP on the flat netlist (608 TCK cycles,
  and a planted fault found), and the four-state reset check.
- The power of both workloads is recorded; the functional workload is the heavier at both levels
  (runs/power.rst).

Open, each in `signoff/pending`:
- Slice clock slew: one register of 6,207, `u_input.ir_data[71]`, sees 66.2 ps at TT against 60
  ps; the layout left it 47 um from its leaf buffer. A buffer beside it by ECO on the routed slice
  is the fix, not run. The top's `levels` check fails for as long as the slice's run does.
- Flat timing across the levels fails hold at input ports (-6.5 ps at SS, -11.1 ps at FF). The
  budgets count from the mean clock arrival of all registers, and in the flat netlist that mean
  takes in the slices' registers: the reference is a slice register clocked at 421 ps, against
  578 ps at the top register that captures (func, SS). The top's tree is balanced to the slice's
  latest register, as its view states it, not to its mean. 75 drivers had no parasitics in that
  run.

Known weaknesses: the slice's setup slack at sign-off is only +1.9 ps, since its clock tree no
longer spends skew on the memory paths. Six slice mutants (3 of 30, and 3 of 20 in control
logic) and three top mutants (1 of 30, 2 of 20) survive; the six slice survivors were worked
through and change nothing at the pins, and the top's three were not examined. The
pipeline model keeps two install slots where the slice has three (`doc/spec.rst`, Protocol
models).

## Repository

| path | contents |
|---|---|
| `doc/` | specification, ports and registers, integration notes, design review table |
| `rtl/` | Verilog: `slice/`, `top/`, and `common/` (clock gate, synchronizers, BIST, register port, TAP) |
| `tb/` | top-level testbench, reference model and neighbour models; `tb/models/` SRAM models |
| `model/` | Murphi models of the slice-top messages and of the slice pipeline |
| `constraints/` | SDC of each level in the modes `func`, `bist`, `shift` and `capture` |
| `flow/` | layout scripts of each level: setup, floorplan, grid, placement and scan, clock tree, routing, finish, views |
| `scripts/`, `checks.mk` | the project's own checks: SLVT share, layout targets and scan chains, flat timing, scan shift and BIST on the netlist |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and steps (`tools/README.rst`) |
| `runs/` | run table and records, report excerpts, layout pictures |
| `tests/` | netlist benches of the own checks, and bad inputs in `tests/cases/` |

## Building

The project needs the installed `signoff` command, which is its sign-off, OpenROAD with the
ASAP7 platform under `$FLOW_HOME`, Verilator, KLayout, the Murphi model checker `rumur` (for
`make model` only), and the four tools listed in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks on both levels, synthesis, the slice through global placement with its equivalence proof, early sign-off on both levels, and the own checks with their bad inputs |
| `make bench` | every bench run in Verilator |
| `make model` | the protocol models |
| `make synth`, `make place` | synthesis, and placement of both levels |
| `make pnr-final` | both levels to GDS, with the slice's views |
| `make signoff` | every level from synthesis to GDS, the whole sign-off of the slice and the top, and the own checks on the final layouts |

Results go to `build/`, which is never committed.
