Second layout pass: staging memory pins, power grids, scan and port skew
=========================================================================

This pass took the open items of the first whole sign-off runs (runs/routing.rst) one at a time,
on the RTL frozen at b6998cc. Every level was rebuilt from synthesis for it, and the synthesized
netlists came out as before (19,853 and 32,083 cells).

Staging memory pins
-------------------

The 451 router markers, 16 DRC markers and 3 LVS shorts of the first top all lay at the pins of
the four fakeregfile_128x64. Its LEF starts the M4 supply bars 24 nm from the signal pins, and 52 nm
past the memory's own M4 obstruction. A bar 96 nm wide needs 72 nm to any other M4 shape, so no
wire or via could land on a pin without a marker. The kit's fakeregfile_64x64 starts its bars at
96 nm and routed clean. The layout now reads a run-time copy of the 128x64 abstract with the bars
starting at 96 nm as well (``flow/common/macro_abstract.tcl``, written into ``build/macros/``), and
sign-off takes the same copy through its ``[[macro]]`` entry. The memory has no layout of its own,
so the copy changes no shape in the GDS.

The next route left 6 markers, all M1 to M3 spacing between the obstructions of the two middle
memories of each group, which stood back to back 10 nm apart after snapping to the sites. They
now stand 0.54 um apart, and the top routes with no marker.

==========================  ==============  ===============  ================
Top, detailed route         router markers  setup WNS (SS)   hold WNS (FF)
==========================  ==============  ===============  ================
first pass                  466             +88.7 ps         +9.5 ps
bars pulled back            6               +9.3 ps          +7.3 ps
memories 0.54 um apart      0               +72.1 ps         +9.0 ps
==========================  ==============  ===============  ================

Top power grid
--------------

Sign-off read 6.60% drop on VDD and 8.62% on VSS at the spine memories, against the top's 1.8%.
An own estimate with the same solver, resistances and bump feed points, calibrated on that layout
(51.8 and 65.5 mV against sign-off's 46.2 and 60.3 mV), showed two causes. Each memory's 44 M4
bars met the grid through a single 0.12 um M5 strap of each net, and the M8 and M9 mesh, at the
kit's 0.4 ohm a square, spread the current of a memory group from bumps 50 um apart through
1.6 um straps. The slices' own pins also reached 27.5 mV.

The grid stage now gives every memory a grid of its own (M5 at 1.08 um, M6 at 1.35 um and M7 at
1.8 um, inside the outline, tied from the M4 bars up to M8), and the M8 and M9 mesh alternates
VDD and VSS straps at a ninth of the bump pitch (5.56 um), so that each 16 um bump covers three
whole M9 straps of its own net and is fed at all three. No signal is routed above M7, so the mesh
costs no tracks. Over each memory the grid takes 60 of 164 free M5 tracks, 280 of 446 on M6 and 76
of 115 on M7. The estimate fell to 10.5 mV (VDD) and 12.6 mV (VSS), and the spine's median to
1.3 mV. The top still routes with no marker, with setup at +51.4 ps.

Slice power grid
----------------

The slice's drop was 0.62% on the first layout, against its share of 0.6%. The current map of
sign-off's run showed where it builds up. Cells draw through the 18 nm M1 and M2 rails, at 46 to
70 ohm a micron, to the M2-to-M5 via stacks under each M5 strap. With straps every 5.4 um, a cell
could stand 2.7 um of rail from a stack, and the rails that end against the tag memories ran
4.3 um past their last strap. The worst points were large clock buffers at such places.

======================================  =============  ==============================
Slice grid                              drop (VDD)     run
======================================  =============  ==============================
M5 and M6 at 5.4 um, M7 at 10.8 um      0.623%         first whole sign-off
M7 at 5.4 um                            0.669%         whole sign-off of this pass
clock buffers moved under the straps    0.671%         own estimate, same solver
M5 at 2.7 um, buffers under the straps  see below      whole sign-off of this pass
======================================  =============  ==============================

M7 at half the pitch did not help, since the drop builds up in the rails below M5. Moving each
clock buffer under its nearest strap did not reach the worst one either: its nearest strap stands
over the tag memory's halo, beyond the rows, and legalization put the buffer back at the rows' end.
M5 at 2.7 um halves the longest rail run. At global route 16.6% of the die lay above what detailed
routing fills, against 14.9% before, and the slice routed with no marker and setup at +7.8 ps.

Port skew of the slice
----------------------

The slice of this pass first failed its port skew (65.0 ps, then 54.9 ps, against 50 ps) at the
BIST analyzers' registers of data memory 4, which reach the slice's ports. The tree builder was
allowed 20 ps of skew, and the repairs used it to delay those registers' clock for the memory
read paths. With a skew bound of 0 the tree has no skew on purpose, and the same registers sat
48.8 ps from the mean by an own estimate that read 62.2 ps where sign-off read 54.9 ps. Sign-off
then read 44.4 ps, and setup at SS fell to +1.9 ps.

Scan
----

A synchronizer's first stage had ended its clock domain's run in chain 1 and so also drove a
lockup latch, which the crossings check fails. Stitching now moves the last register of each
domain's run that is not a first stage to the run's end, and the layout check reports no chain
ending on a first stage. The 16 chains hold 2,253 to 2,254 flops, with 18 lockup latches.

The scan enable root at the top drove seven branch buffers across the spine on one net (0.379 ns
of slew against 0.32 ns). A level of middle buffers now stands between them, one for each patch of
at most three branches, and the root's net is left to repair: 40 trunk, 7 branch and 3 middle
buffers.

Results
-------

Both levels then ran the whole sign-off. The excerpts of these runs were later replaced in the
run folder by those of the third pass, so their figures are kept here. Port skew is the report's
figure, the worst over modes and corners:

==========  ==========  ==========  ==========  ========  ========  ==================
Level       Setup       Hold        Port skew   Router    DRC       IR drop (share)
==========  ==========  ==========  ==========  ========  ========  ==================
dlc_slice   +1.9 ps     +6.9 ps     44.4 ps     0         0         0.227% (0.6)
dlc_top     +50.1 ps    +8.3 ps     28.8 ps     0         0         1.68% (1.8)
==========  ==========  ==========  ==========  ========  ========  ==================

The top passes every check but levels. The slice fails one clock pin's slew:
``u_input.ir_data[71]`` sees 66.2 ps at TT against 60 ps, where the next pin on its leaf net sees
42.6 ps. The layout left that register 47 um from its leaf buffer. By an own timing run on
sign-off's parasitics, a stronger driver would bring it to 64.1 ps (BUFx8 in SLVT, the same
footprint) or 59.9 ps (BUFx12f, a wider cell that needs new routes), too close to the limit, so the
fix is a buffer beside the register, by ECO on the routed slice. It was not run.
The top's levels check fails for as long as the slice's does.

Flat timing across the levels (``make own-flat-timing CHECK_STAGE=final``, on sign-off's
extracted parasitics of both levels) meets setup (+42.6 ps at SS) and misses hold at input ports
in every mode: -6.5 ps at SS and -11.1 ps at FF, on ``wb_ready``, ``wb_done`` and ``req_data``.
The port budgets count from the mean clock arrival of the registers, and in the flat netlist that
mean takes in the slices' registers. The reference became a slice register clocked at 421 ps,
against 578 ps at the top register that captures. The top's tree is balanced to the slice's
latest register as its view states it (``max_clock_tree_path``), not to the slice's mean, which
the view does not state. 75 drivers had no parasitics in that run and were not examined.


Own checks on the final layouts of this pass (``make own-layout own-slvt own-scan-shift own-bist
own-bist-fault CHECK_STAGE=final``) pass: layout targets, chains and pin order at both levels,
SLVT 14.2% (slice) and 9.0% (top), the scan shift through all 16 chains of the flat netlist, and
BIST through the TAP on all 48 memories in 608 TCK cycles, with a planted fault in memory 29 found.

The own estimates and the own timing run named above were one-off scripts and are not kept in the
repository; only sign-off's figures are kept as results.
