# latten-dlc

latten-dlc is the decompressed line cache of one memory channel of a memory-expansion
controller. It holds 256-byte groups after decompression, answers 64-byte line reads and writes
on a 256-bit request and response channel, asks the decompression engine for groups that miss,
and sends dirty groups to recompression when they are evicted. It is built in ASAP7 for 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C) with hold also at FF, with full scan, March C- memory BIST
on all 48 SRAMs and an IEEE 1149.1 TAP. The hardened slice `dlc_slice` is placed four times in
`dlc_top`. The specification, the interface document and the integration notes are in `doc/`.

![dlc_top as laid out by commit 959dd3f: four slices beside the spine, pins on the south edge](runs/dlc_top.png)

## Targets and results

The figures below come from `make signoff SIGNOFF_FLAGS=--record` in the working build on the
layouts of commit 959dd3f, and from the own reports and the hand-off on those layouts (run record
"TAP status synchronizer behind a wrapper"), unless a row names another run. The slice's
layout is byte for byte release 1.1's. Release 1.1's figures are in run record "Release 1.1".
Layout figures rest on the kit's typical-only SRAM views, derated 10%, and are estimates there.

| target | specification | measured | run or record |
|---|---|---|---|
| hit throughput | 2.0 cycles a line | 2.000 spread and to one slice, and 2.000 in five more orders of 256 hits | bench `+test=workload` and `+test=directed` in sign-off's bench check |
| hit latency | 9 cycles at most | 7 or 8 for every unloaded read and unmasked write hit, so 8 | bench `+test=workload` |
| fill throughput | 8.0 cycles a group | 8.000 | the same |
| BIST through the TAP | 2,500 TCK cycles | 605 on the RTL; the tester's vector file of 796 cycles passes on the final netlist, 48 memories | bench `+test=bist`, and `make own-bist CHECK_STAGE=final` |
| sign-off slack, all modes at SS and FF | 0 ps | slice +25.2 ps setup, +7.6 ps hold; top +39.4 ps, +7.1 ps | whole sign-off of each level |
| flat timing, top with four slices, all modes | 0 ps | setup +23.7 ps (SS), hold +17.6 ps (SS) and +7.1 ps (FF), every loaded net annotated | `make own-flat-timing CHECK_STAGE=final` |
| port registers from the mean clock arrival | 50 ps | slice 26.1 ps, top 9.5 ps (SS); flat netlist 18.1 ps | sign-off clocks check, flat timing |
| clock pin slew at TT | 60 ps | slice 52.8 ps, top 51.8 ps | sign-off clocks check |
| slew at the slice's outputs | 320 ps | 114.2 ps in the slice's own timing, 125.2 ps as the top sees it (SS) | `make own-port-slews` |
| output loads the slice is timed against | the top's, by group | 18, 27, 26, 26 and 23 fF; this top hangs at most 17.8, 26.7, 23.6, 17.3 and 22.6 fF | `make own-slice-pin-loads` |
| output driver to its pin | 5 um (plan) | 3.6 um at most, over all 700 outputs | `make own-port-distance` |
| SLVT share | 25% a level | slice 15.6%, top 3.3% | `make own-slvt CHECK_STAGE=final` |
| die area | 30,505 um2 slice, 193,459 um2 top | 30,505 and 193,458 | sign-off goals |
| slice utilization | about 53% (own check 51 to 55%) | 54.9% | `make own-layout CHECK_STAGE=final` |
| top aspect | about 1.5 | 539.136 x 358.830 um, 1.50 | the same |
| spare cells | 1 to 2% a level, within 29.2 and 40.0 um | 473 cells (1.67%) in 43 groups, farthest point 24.8 um; 660 cells (1.27%) in 60 groups at the top, farthest point 36.0 um | the same (record "Spare cells") |
| scan chains | within 2% | 16 chains of 2,279 to 2,281 cells, each cell checked at its place on the final netlist; slice chains of 1,550 to 1,551 | `make own-scan-shift CHECK_STAGE=final` |
| static IR drop at the full-bandwidth workload | 1.8% top, 0.6% slice | slice 0.236%; top 1.596% (VSS, at the write-back memory at the foot of the spine) | sign-off ir check, over the windows of the specification's Power section |
| power, heavier workload | recorded | slice 40.4 mW, top with its slices 231.5 mW (full-bandwidth windows); BIST drew 49.0 mW against the workload's 69.9 mW for the top alone | sign-off power check; a power and IR run over the BIST window (record "TAP status synchronizer behind a wrapper") |
| size, synthesized | 111,495 instances (corrected; 97,000 first estimate) | slice 19,851 and top 32,944 cells in sign-off's count | sign-off size check |
| DRC and LVS | none | both levels clean | sign-off drc and lvs checks |
| hand-off views | read back | 26 of 26 views read back; top model within 5 ps of flat timing on 10,295 of 10,304 port arcs, the other 9 on the safe side and listed | `make handoff`, `make handoff-compare` (record "Hand-off views against the final layouts") |

## State

**Main is signed off at commit 959dd3f**, which this README's figures come from: `make signoff`
with the figures recorded gave SIGNOFF PASS on `dlc_slice` and `dlc_top`, every own check passed,
and the hand-off, its clock arrivals and its model comparison passed. `signoff/pending` is empty.
No release has been cut from main since 1.1, so `make release` and `signoff run --release` were not
run on it. Release 1.1 stays at commit 92b44e4, tag `v1.1`, and release 1.0 at commit e194179,
tag `v1.0` (run records "Release 1.1" and "Release 1.0").

Closed:
- The whole RTL at full size, with the testbench passing in Verilator and the simulator.
- Sign-off's mutant check passes its bars, and the ten surviving mutants are proved to change nothing that is read.
- Releases 1.0 and 1.1 by `make release` on a clean checkout, with their hand-off views.
- The slice's outputs timed against the top's loads with a slew limit, port registers in a band at the pin edge, port skew held at both levels, spare cells at both levels.
- A fill beat left on the wires across a core reset no longer shifts the next fill (test in `+test=reset_core`).
- The response merge no longer loses a grant to a beat one cycle late: unloaded hits take 7 or 8 cycles and every order of hits runs at 2.000 cycles a line (tests in `+test=workload` and `+test=directed`).
- A TAP capture near a core reset reads the finished run or the state after the reset, never done with every macro passing (test in `+test=bist_fault`).
- Every synchronizer of the RTL is an instance of a synchronizer wrapper, the TAP's synchronizer of the BIST status included, and every asynchronously cleared flip-flop is the wrapper of the kit's asynchronous-reset cell.
- Static drop judged at the full-bandwidth workload at both levels, within the shares with the top's M8 and M9 straps at 1.75 um.
- The top's clock tree balanced to the slices in both directions, and the nets that feed the memories' clock buffers driven by the largest tree buffer, so flat timing holds the top's port registers within 50 ps.

Open:
- Nothing of this pass; the weaknesses below stand.

Known weaknesses:
- Beside fills and write-backs at full rate the cache holds hits only every 4 cycles, not every 2: a miss holds its slice for about 12 cycles, and a request for that slice stalls the router for all of them (specification, Power).
- The slice fills 54.9% of its core against the check's 55% and the plan's 53%; it was not laid out again in this pass, and six layouts of release 1.1 ended over 55%.
- The top's hold margin at FF is +7.1 ps, on a scan path of the install streamer.
- The top's setup limit is the router's input beats into slice 3's lookup data (+39.4 ps); the slice's is still the `up_ready` fan-out into the `up_data` clock gate (+25.2 ps).
- The slice's output loads are each group's largest over three tops of release 1.1; this top stays within them by 0.2 fF on the lookup group, 0.3 fF on the response group and 0.4 fF on the scan group, so a top that loads them more must time the slice again.
- Port registers stand within 20 um of the edge but up to 155 um from their pins along it.
- Spare flops are clocked one or two buffers after their leaf, so an ECO that uses one must time it on that arrival.
- Nine hold arcs of the top's model are over 5 ps, all on the safe side. The fan-out of each of their ports holds a gate with one signal on two inputs, which the layout tool times apart from sign-off's timer, but the arcs' own paths were not traced through them.
- Ten mutants survive sign-off's mutant check; their proofs take the top's side of the interface as assumptions, and mutant 100's also rests on an argued step.
- Layout and sign-off of the top read a corrected copy of the kit's `fakeregfile_128x64` abstract, which the memory's supplier must confirm (integration notes, Staging memory abstract).

The release notes (`doc/release_notes.rst`) say what changed from 1.0, in 1.1 and since.

## Building

The project needs the installed `signoff` command, which is its sign-off, OpenROAD with the
ASAP7 platform under `$FLOW_HOME`, Verilator, KLayout, SymbiYosys with Yosys and ABC (for the
mutant proofs), the Murphi model checker `rumur` (for `make model` only), and the team's four
tools for synthesis, layout, simulation and equivalence. Those four, their versions and the steps
that each runs are described on the tools page, `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks on both levels, synthesis and its SLVT share, the slice through global placement with its layout check and equivalence proof, early sign-off on both levels, the four-state reset check, the bad inputs of the own checks, the flow and the equivalence job, and the mutant proofs with their bad twins |
| `make bench`, `make model`, `make mutant-proofs` | every bench run in Verilator (with an own two-state model of the kit's asynchronous-reset flip-flop), the protocol models, and the proofs of the surviving mutants |
| `make pnr-final` | both levels to GDS, with the slice's views |
| `make signoff` | every level from synthesis to GDS, the whole sign-off of the slice and the top, and the own checks on the final layouts |
| `make handoff` | the hand-off views of both levels from the final layouts (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, one SDC a mode, chain definitions, BIST vectors), each read back |
| `make equiv-release` | each level's synthesized netlist proved equal to release 1.0's; it holds at commit 92b44e4 (release 1.1), whose RTL differs from 1.0's only in comments, and is outside CI and `make signoff` |
| `make own-port-distance`, `make own-slice-pin-loads`, `make own-port-slews` | how far each slice port stands from its cells, the loads that the top hangs on the slice outputs, and the worst slew at the slice's edge at both levels |
| `make handoff-compare`, `make handoff-clocks` | the top's timing model against flat timing at its ports, and the clock arrivals behind each clock pin |
| `make runs-pictures` | the layout pictures of the run records, scaled down from the final stages' pictures (needs ImageMagick) |
| `make release` | from a clean checkout: `make signoff` with the figures recorded, `signoff run --release` on both levels, and the hand-off with its measurements |

Results go to `build/`, which is never committed.
