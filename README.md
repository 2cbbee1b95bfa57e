# latten-dlc

latten-dlc is the decompressed line cache of one memory channel of a memory-expansion
controller. It holds 256-byte groups after decompression, answers 64-byte line reads and writes
on a 256-bit request and response channel, asks the decompression engine for groups that miss,
and sends dirty groups to recompression when they are evicted. It is built in ASAP7 for 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C) with hold also at FF, with full scan, March C- memory BIST
on all 48 SRAMs and an IEEE 1149.1 TAP. The hardened slice `dlc_slice` is placed four times in
`dlc_top`. The specification, the interface document and the integration notes are in `doc/`.

![dlc_top of release 1.1 as laid out by commit 02e9c0c: four slices beside the spine, pins on the south edge](runs/dlc_top.png)

## Targets and results

The figures below come from `make signoff SIGNOFF_FLAGS=--record` in the working build on the
layouts of commit 02e9c0c, whose layout steps main holds and which release 1.1's run rebuilt byte
for byte with the same figures, and from the own checks, reports and hand-off on those layouts (run record "Slice boundary, port skew and the changes held back since
1.0"), unless a row names another run. Release 1.0's figures are in run record "Release 1.0".
Layout figures rest on the kit's typical-only SRAM views, derated 10%, and are estimates there.

| target | specification | measured | run or record |
|---|---|---|---|
| hit throughput | 2.0 cycles a line | 2.000 | bench `+test=workload` in sign-off's bench check |
| hit latency | 9 cycles at most | 7 (8 when a request meets a maintenance cycle) | the same |
| fill throughput | 8.0 cycles a group | 8.000 | the same |
| BIST through the TAP | 2,500 TCK cycles | 605 on the RTL; the tester's vector file of 796 cycles passes on the final netlist, 48 memories | bench `+test=bist`, and `make own-bist CHECK_STAGE=final` |
| sign-off slack, all modes at SS and FF | 0 ps | slice +25.2 ps setup, +7.6 ps hold; top +38.8 ps, +7.0 ps | whole sign-off of each level |
| flat timing, top with four slices, all modes | 0 ps | setup +21.7 ps (SS), hold +18.7 ps (SS) and +7.0 ps (FF), every loaded net annotated | `make own-flat-timing CHECK_STAGE=final` |
| port registers from the mean clock arrival | 50 ps | slice 26.1 ps, top 24.7 ps (SS); flat netlist 30.8 ps | sign-off clocks check, flat timing |
| clock pin slew at TT | 60 ps | slice 52.8 ps, top 41.9 ps | sign-off clocks check |
| slew at the slice's outputs | 320 ps | 114.2 ps in the slice's own timing, 123.2 ps as the top sees it (SS) | `make own-port-slews` |
| output loads the slice is timed against | the top's, by group | 18, 27, 26, 26 and 23 fF; the release's top hangs at most 17.3, 26.6, 25.9, 20.7 and 18.5 fF | `make own-slice-pin-loads` |
| output driver to its pin | 5 um (plan) | 3.6 um at most, over all 700 outputs | `make own-port-distance` |
| SLVT share | 25% a level | slice 15.6%, top 5.1% | `make own-slvt CHECK_STAGE=final` |
| die area | 30,505 um2 slice, 193,459 um2 top | 30,505 and 193,458 | sign-off goals |
| slice utilization | about 53% (own check 51 to 55%) | 54.9% | `make own-layout CHECK_STAGE=final` |
| top aspect | about 1.5 | 539.136 x 358.830 um, 1.50 | the same |
| spare cells | 1 to 2% a level, within 29.2 and 40.0 um | 473 cells (1.67%) in 43 groups, farthest point 24.8 um; 660 cells (1.29%) in 60 groups at the top, farthest point 35.7 um | the same (record "Spare cells") |
| scan chains | within 2% | 16 chains of 2,252 to 2,254 cells, each cell checked at its place on the final netlist; slice chains of 1,550 to 1,551 | `make own-scan-shift CHECK_STAGE=final` |
| static IR drop at the full-bandwidth workload | 1.8% top, 0.6% slice | slice 0.236%; top 1.767% without the slices' current, about 1.78% with it (estimate) | sign-off `--only power,ir` on these layouts (record "Power and IR drop at the full-bandwidth workload") |
| power, heavier workload | recorded | slice 40.6 mW, top 70.3 mW alone and 232.6 mW with four slices at the slice's figure (full-bandwidth workload); BIST at the top 49.1 mW alone | the same |
| size, synthesized | 111,495 instances (corrected; 97,000 first estimate) | slice 19,851 and top 32,071 cells in sign-off's count | sign-off size check |
| DRC and LVS | none | both levels clean | sign-off drc and lvs checks |
| hand-off views | read back | 26 of 26 views read back; top model within 5 ps of flat timing on 10,286 of 10,300 port arcs, the other 14 on the safe side and listed | `make handoff`, `make handoff-compare` (record "Hand-off views against the final layouts") |

## State

**Release 1.1 is signed off** at commit 92b44e4, tag `v1.1` (run record "Release 1.1"): from a
clean checkout with an empty build folder, `make release` passed every step. `make signoff` with
the figures recorded gave SIGNOFF PASS on `dlc_slice` and `dlc_top` with every own check passing,
`signoff run --release` passed on both levels, and the hand-off, its clock arrivals and its model
comparison passed. `signoff/pending` is empty. Release 1.0 stays at commit e194179, tag `v1.0`
(run record "Release 1.0"). The figures above are those of the release's layouts (commit
02e9c0c), which the release run rebuilt byte for byte.

Closed:
- The whole RTL at full size, with the testbench passing in Verilator and the simulator.
- Sign-off's mutant check passes its bars, and the nine surviving mutants are proved to change nothing that is read.
- Release 1.0 by `make release` on a clean checkout, with its hand-off views.
- The slice's outputs timed against the top's loads with a slew limit, at both levels.
- Every slice output driven from within 3.6 um of its pin, port registers in a 20 um band at the pin edge.
- Port skew held at both levels, with the memories' clock wires off the register tree.
- Spare cells at both levels, with their plan, flow step, cell-growth class and layout check.
- The slice within its utilization bound again: hold by delay cells, and no padding of ends that meet hold.
- The top's static drop back under its share, with M5 straps every 2.7 um.
- Scan stitching leaves no buffer without a load, and the ECO stage judges hold after its clock buffers.
- RTL comments cut to labels, each level's netlist proved equal to release 1.0's (`make equiv-release`).
- Release 1.1 by `make release` on a clean checkout, tagged `v1.1`.

Open:
- A whole sign-off of both levels with IR drop judged at the full-bandwidth workload. The partial runs leave the slices' current out of the top's drop, which reads 1.767% against its 1.8% share.

Known weaknesses:
- Beside fills and write-backs at full rate the cache holds hits only every 4 cycles, not every 2: a miss holds its slice for about 12 cycles, and a request for that slice stalls the router for all of them (specification, Power).
- The slice fills 54.9% of its core against the check's 55% and the plan's 53%; the layout moves with every input, and six layouts of this release ended over 55%.
- The top's setup margin fell from +76.9 to +38.8 ps, and flat setup from +43.5 to +21.7 ps, on the request router's paths to the far slices' `lk_data` pins.
- The slice's setup limit is still the `up_ready` fan-out into the `up_data` clock gate, which missed by 32 ps at the clock stage of some trials.
- The slice's output loads are each group's largest over three top layouts; the next top may hang more on a pin (the response group's margin is 0.4 fF).
- Port registers stand within 20 um of the edge but up to 155 um from their pins along it.
- Spare flops are clocked one or two buffers after their leaf, so an ECO that uses one must time it on that arrival.
- Fourteen arcs of the top's model are over 5 ps (all on the safe side); the `rsp_ready`, `tap_tms` rise and `wb_ready` arcs were not examined for a tied-input gate.
- Nine mutants survive sign-off's mutant check; their proofs take the top's side of the interface as assumptions, and mutant 100's also rests on an argued step.
- Layout and sign-off of the top read a corrected copy of the kit's `fakeregfile_128x64` abstract, which the memory's supplier must confirm (integration notes, Staging memory abstract).

The release notes (`doc/release_notes.rst`) say what changed from 1.0 and why.

## Building

The project needs the installed `signoff` command, which is its sign-off, OpenROAD with the
ASAP7 platform under `$FLOW_HOME`, Verilator, KLayout, SymbiYosys with Yosys and ABC (for the
mutant proofs), the Murphi model checker `rumur` (for `make model` only), and the team's four
tools for synthesis, layout, simulation and equivalence. Those four, their versions and the steps
that each runs are described on the tools page, `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks on both levels, synthesis and its SLVT share, the slice through global placement with its layout check and equivalence proof, early sign-off on both levels, the four-state reset check, the bad inputs of the own checks, the flow and the equivalence job, and the mutant proofs with their bad twins |
| `make bench`, `make model`, `make mutant-proofs` | every bench run in Verilator, the protocol models, and the proofs of the surviving mutants |
| `make pnr-final` | both levels to GDS, with the slice's views |
| `make signoff` | every level from synthesis to GDS, the whole sign-off of the slice and the top, and the own checks on the final layouts |
| `make handoff` | the hand-off views of both levels from the final layouts (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, one SDC a mode, chain definitions, BIST vectors), each read back |
| `make equiv-release` | each level's synthesized netlist proved equal to release 1.0's |
| `make own-port-distance`, `make own-slice-pin-loads`, `make own-port-slews` | how far each slice port stands from its cells, the loads that the top hangs on the slice outputs, and the worst slew at the slice's edge at both levels |
| `make handoff-compare`, `make handoff-clocks` | the top's timing model against flat timing at its ports, and the clock arrivals behind each clock pin |
| `make runs-pictures` | the layout pictures of the run records, scaled down from the final stages' pictures (needs ImageMagick) |
| `make release` | from a clean checkout: `make signoff` with the figures recorded, `signoff run --release` on both levels, and the hand-off with its measurements |

Results go to `build/`, which is never committed.
