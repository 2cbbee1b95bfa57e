# latten-dlc

latten-dlc is the decompressed line cache of one memory channel of a memory-expansion
controller. It holds 256-byte groups after decompression, answers 64-byte line reads and writes
on a 256-bit request and response channel, asks the decompression engine for groups that miss,
and sends dirty groups to recompression when they are evicted. It is built in ASAP7 for 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C) with hold also at FF, with full scan, March C- memory BIST
on all 48 SRAMs and an IEEE 1149.1 TAP. The hardened slice `dlc_slice` is placed four times in
`dlc_top`. The specification is `doc/spec.rst`, and what is seen at the pins is `doc/interface.rst`.

![dlc_top, routed: four slices beside the spine, pins on the south edge](runs/dlc_top.png)

**Both levels are signed off.** The whole sign-off of `dlc_slice` and then of `dlc_top` ends in
SIGNOFF PASS on the layout of commit 175ae3f, and flat timing of the top with its four slices and
every own check pass on the same layouts. `signoff/pending` is empty.

## Targets and results

Figures come from the layout of commit 175ae3f (RTL frozen at b6998cc); each names its run.
Layout figures rest on the kit's typical-only SRAM views, derated 10%, and are estimates there.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 2.0 cycles a line | 2.000 | bench `+test=workload` |
| hit latency | 9 cycles at most | 7 (8 when a request meets a maintenance cycle) | bench `+test=workload` |
| fill throughput | 8.0 cycles a group | 8.000 | bench `+test=workload` |
| BIST through the TAP | 2,500 TCK cycles | 605 on RTL, 608 on the final netlist | bench `+test=bist`; `make own-bist CHECK_STAGE=final` |
| sign-off slack, all modes at SS and FF | 0 ps | slice +17.0 ps setup, +5.9 ps hold; top +76.9 ps, +5.6 ps | whole sign-off of each level, runs/dlc_*_signoff.txt |
| flat timing, top with four slices, all modes | 0 ps | setup +43.5 ps (SS), hold +5.6 ps (FF); every loaded net annotated | `make own-flat-timing CHECK_STAGE=final` |
| port registers from the mean clock arrival | 50 ps | slice 29.8 ps, top 35.6 ps; flat netlist +42.8 ps (SS) | whole sign-off; flat timing |
| clock pin slew at TT | 60 ps | slice 54.5 ps, top 41.5 ps | whole sign-off of each level |
| SLVT share | 25% a level | slice 16.6%, top 5.4% | final layouts, `make own-slvt` |
| die area | 30,505 um2 slice, 193,459 um2 top | 30,505 and 193,458 | whole sign-off, goals |
| slice utilization | about 53% | 54.3% | final layout |
| top aspect | about 1.5 | 539.136 x 358.830 um, 1.50 | final layout |
| plain channels | 12 um at most | 11.8 um | layout check, final top |
| scan chains | within 2% | 16 chains of 2,252 to 2,254 flops, all shift on the final netlist | layout check and `make own-scan-shift`, final top |
| static IR drop | 1.8% top, 0.6% slice | slice 0.227%; top 1.52% (VDD), 1.68% (VSS) | whole sign-off of each level |
| power, heavier workload | recorded | slice 35.2 mW, top with its slices 196.5 mW (workload) | whole sign-off of each level; runs/power.rst |
| size, synthesized | 111,495 cells (corrected; 97,000 first estimate) | slice 19,843, top 32,071, whole 111,443 (memories and slices left out) | runs/cells.rst |
| size, placed | 97,000 first estimate | slice 23,372, top 43,594, whole 137,082; routed 160,549 | `make own-cell-growth CHECK_STAGE=final`, runs/cells.rst |
| DRC and LVS | none | both levels clean (0 router markers, 0 deck markers, LVS clean) | whole sign-off of each level |

The top is nearly twice its estimated size: the merge table's written-byte masks, the
up-channel receivers and the response merge account for most of it, and a merge table of four
entries, the nearest to the estimate, cannot sustain a fill every eight cycles
(runs/synthesis.rst). The specification carries the corrected size. Layout adds a further 44%,
mostly repeaters on the buses between the slices and the spine and hold buffers (runs/cells.rst).

## State

RTL is frozen at commit b6998cc. Later RTL changes need a reason from a report, a review or a
failing test.

Closed:
- The whole RTL at full size: four slices, all 48 SRAMs, `MERGE_DEPTH` 8, BIST, TAP and register
  port. The testbench's runs pass in Verilator and in the simulator, with 99.9% of lines and
  branches covered. Sign-off's mutant check passes on both levels.
- The protocol models (`make model`) pass, the pipeline model with the slice's three install
  slots in two sizes (doc/spec.rst, Protocol models), and each rule taken out gives a
  counterexample that the bench's `counterexamples` run replays at the pins.
- Both levels are placed, clocked, routed, mended by a scripted ECO stage on the routed database
  (runs/eco.rst) and streamed to GDS, and the slice's LEF and Liberty views are written for each
  corner, each in a session of its own, with the slice's mean insertion delay beside them.
- Both whole sign-off runs pass (runs/dlc_slice_signoff.txt, runs/dlc_top_signoff.txt). The
  third layout pass (runs/third_pass.rst) bounded the clock trees' clusters at 40 um (the slice's
  worst clock pin slew 66.2 to 54.5 ps), balanced the top's registers to the slices' mean
  insertion instead of their latest register, and won back the slice's setup margin (+1.9 to
  +17.0 ps at sign-off).
- Flat timing of the top with its four slices passes in all four modes at SS and FF, with every
  loaded net annotated and the top's port registers within 50 ps of the flat netlist's mean clock
  arrival.
- The cell growth from synthesis to routing is counted by class and stage (runs/cells.rst). Hold
  buffers, the largest avoidable class, fell from 12,793 to 2,540 at the top, and the top from
  63,023 routed cells to 53,069.
- The own checks pass on the final layouts: layout targets, pin order and chains, SLVT share, the
  scan shift through all 16 chains and BIST through the TAP on the flat netlist (608 TCK cycles,
  and a planted fault found), the four-state reset check and the cell count.
- The power of both workloads is recorded; the functional workload is the heavier at both levels
  (runs/power.rst).

Open: nothing in `signoff/pending`.

Assumption to be confirmed: layout and sign-off of the top read a corrected copy of the kit's
`fakeregfile_128x64` abstract, with its M4 supply bars 96 nm from the pins instead of 24 nm. On
the kit's own abstract the top's router left 466 markers, sign-off's DRC 16 and LVS 3 shorts. The
memory's supplier must confirm the clearance (doc/integration.rst, Staging memory abstract); the
copy's generator stops when the kit's abstract changes.

Known weaknesses:
- Hold margins are thin: +5.9 ps (slice) and +5.6 ps (top, and flat) at FF. Flat timing reads
  hold inside a block a few picoseconds worse than the block alone, and the slice keeps 8 ps in
  its flow for that.
- The top's port registers stand +42.8 ps from the flat netlist's mean clock arrival at SS,
  against 50 ps.
- The slice's setup limit is the `up_ready` fan-out to the 256 `up_data` registers, port registers
  on a gated branch clocked about 40 ps before the mean.
- 32 buffers drive nothing: 16 repair buffers at the top, and 4 buffers in each slice that
  synthesis left on a tied-low net. They are dead cells (flat timing lists them, with 12 full
  adders whose carry output is unused and the 30 unused input ports).
- Nine mutants survive sign-off's mutant check, which passes its bars at both levels: six in the
  slice and three in the top. None changes a value that the interface defines, so no test from
  the specification can catch one. Eight are proved to change nothing that is read, one with the
  equivalence checker and seven with an open model checker where the equivalence checker ended
  undecided (`make mutant-proofs`, each with a mutant that it must refuse). Slice mutant 100 (a
  read-out decided on the valid bit of the other way pair) is argued, not proved
  (runs/mutants.rst). The proofs take the top's side of the interface as assumptions.

## Repository

| path | contents |
|---|---|
| `doc/` | specification, ports and registers, integration notes, design review table |
| `rtl/` | Verilog: `slice/`, `top/`, and `common/` (clock gate, synchronizers, BIST, register port, TAP) |
| `tb/` | top-level testbench, reference model and neighbour models; `tb/models/` SRAM models |
| `model/` | Murphi models of the slice-top messages and of the slice pipeline |
| `constraints/` | SDC of each level in the modes `func`, `bist`, `shift` and `capture` |
| `flow/` | layout scripts of each level: setup, floorplan, grid, placement and scan, clock tree, routing, finish, ECO, views |
| `scripts/`, `checks.mk` | the project's own checks: SLVT share, layout targets and scan chains, flat timing, scan shift and BIST on the netlist, cell count by class |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and steps (`tools/README.rst`) |
| `runs/` | run table and records, report excerpts, layout pictures |
| `tests/` | netlist benches of the own checks, and bad inputs in `tests/cases/` |

## Building

The project needs the installed `signoff` command, which is its sign-off, OpenROAD with the
ASAP7 platform under `$FLOW_HOME`, Verilator, KLayout, SymbiYosys with Yosys and ABC (for the
mutant proofs), the Murphi model checker `rumur` (for `make model` only), and the four tools
listed in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks on both levels, synthesis, the slice through global placement with its equivalence proof, early sign-off on both levels, the own checks with their bad inputs, and the mutant proofs |
| `make bench` | every bench run in Verilator |
| `make model` | the protocol models |
| `make mutant-proofs` | proofs that the surviving mutants change nothing that is read, and their bad twins (`make mutant-proofs-bad`) |
| `make synth`, `make place` | synthesis, and placement of both levels |
| `make pnr-final` | both levels to GDS, with the slice's views |
| `make signoff` | every level from synthesis to GDS, the whole sign-off of the slice and the top, and the own checks on the final layouts |

Results go to `build/`, which is never committed.
