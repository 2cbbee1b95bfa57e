# latten-dlc

latten-dlc is the decompressed line cache of one memory channel of a memory-expansion
controller. It holds 256-byte groups after decompression, answers 64-byte line reads and writes
on a 256-bit request and response channel, asks the decompression engine for groups that miss,
and sends dirty groups to recompression when they are evicted. It is built in ASAP7 for 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C) with hold also at FF, with full scan, March C- memory BIST
on all 48 SRAMs and an IEEE 1149.1 TAP. The hardened slice `dlc_slice` is placed four times in
`dlc_top`. The specification is `doc/spec.rst`, and what is seen at the pins is `doc/interface.rst`.

![dlc_top, routed: four slices beside the spine, pins on the south edge](runs/dlc_top.png)

**The design is not signed off.** Both levels are routed to GDS, but sign-off has open items at
both levels (see State below and `signoff/pending`).

## Targets and results

Figures come from the build of commit f7a47d1 (RTL frozen at b6998cc, layout scripts of c1964cb);
each names its run. Layout figures rest on the kit's typical-only SRAM views, derated 10%, and are estimates there.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 2.0 cycles a line | 2.000 | bench `+test=workload` |
| hit latency | 9 cycles at most | 7 (8 when a request meets a maintenance cycle) | bench `+test=workload` |
| fill throughput | 8.0 cycles a group | 8.000 | bench `+test=workload` |
| BIST through the TAP | 2,500 TCK cycles | 605 on RTL, 608 on the final netlist | bench `+test=bist`; `make own-bist CHECK_STAGE=final` |
| core clock, setup at SS | 1.0 ns | slice +18.4 ps, top +88.7 ps | flow's final reports, runs/routing.rst |
| hold at FF | 0 ps | slice +8.1 ps, top +9.5 ps | flow's final reports, runs/routing.rst |
| sign-off slack, all modes and corners | 0 ps | slice +21.2 ps setup, +7.5 ps hold; top +76.7 ps, +7.0 ps | whole sign-off of each level, runs/dlc_*_signoff.txt |
| SLVT share | 25% a level | slice 16.5%, top 3.9% | final layouts |
| slice utilization | about 53% | 54.3% | final layout |
| top aspect | about 1.5 | 539.136 x 358.830 um, 1.50 | final layout |
| plain channels | 12 um at most | 11.8 um | layout check, final top |
| scan chains | within 2% | 16 chains of 2,252 to 2,254 flops, all shift on the final netlist | layout check and `make own-scan-shift`, final top |
| static IR drop | 1.8% top, 0.6% slice | slice 0.62% (VDD and VSS); top 6.60% (VDD), 8.62% (VSS) | whole sign-off of each level |
| size | 20,000 slice, 17,000 top | 19,853 and 32,083 synthesized | runs/synthesis.rst |
| DRC | none | slice clean, LVS clean; top 451 router markers, 16 deck markers, 3 LVS shorts | whole sign-off of each level; runs/routing.rst |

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
  branches covered. Sign-off's mutant check passes on both levels (slice 27 of 30 and 17 of 20,
  top 29 of 30 and 18 of 20).
- The protocol models (`make model`) pass, and each rule taken out gives a counterexample that
  the bench's `counterexamples` run replays at the pins.
- Both levels are placed, clocked, routed and streamed to GDS, and the slice's LEF and Liberty
  views are written for each corner.
- The slice's whole sign-off passes every check but static IR drop (0.62% against its share of
  0.6%) and the record of its figures. Its slack is positive in all four modes at SS and FF, with
  DRC, LVS, equivalence, gate-level simulation and crossings clean.
- The own checks pass on the final layouts: layout targets and chains, SLVT share, the scan shift
  through all 16 chains and BIST through the TAP on the flat netlist (608 TCK cycles), and the
  four-state reset check.

Open, each in `signoff/pending`:
- Slice IR drop, 0.62% against 0.6%, at the clock buffers beside the tag memories. M7 straps at
  half the pitch are the next layout and have not been run.
- The top has 466 router markers on M4 at the pins of the four fill staging memories
  (fakeregfile_128x64), whose LEF puts its M4 supply bars 24 nm from the signal pins
  (runs/routing.rst).
- The top's whole sign-off passes slack in all modes and corners (+76.7 ps setup, +7.0 ps hold)
  and its clocks, and fails 11 checks: the staging memories' pins above (routing, DRC, LVS); IR
  drop of 6.6% and 8.6% against 1.8%, because the spine memories reach the mesh only through M5
  straps; `scan_en` branch slew (0.379 ns against 0.32); a synchronizer's first stage that ends
  its clock domain's run in a scan chain (crossings); the slices' 16 stitched `scan_in` pins in the
  equivalence checks; a constant `miss_id[3]` and 30 unread inputs (structure); levels and record.
  The cause and fix of each are in `signoff/pending` and runs/dlc_top_signoff.txt.
- Flat timing on the extracted parasitics of both levels has not been run; on placement
  parasitics it fails on unrepaired hold, as expected before the clock tree.
- `runs/signoff.csv` has no recorded figures yet.

Known weaknesses: six slice mutants and three top mutants survive; the six slice survivors were
worked through and change nothing at the pins, and the top's three were not examined. The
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
