Clock trees, routing and sign-off layouts
==========================================

Both levels were taken from legal placement to GDS on the slice netlist of 19,853 cells and the
top netlist of 32,083 cells. From the clock tree on, every stage is timed in the functional and
shift modes at SS and FF together (capture and BIST time as the functional mode does), with the
memories' typical views read at both corners and derated by 10%. Figures below are the flow's own,
on estimated wires up to global route and on extracted wires after it.

========  ==============  ======  =========  ==========  ========  ========  ======  ==========
Level     Stage           Time    Setup WNS  Hold (FF)   Overflow  Markers   SLVT    Util.
========  ==============  ======  =========  ==========  ========  ========  ======  ==========
slice     4_placed        29 s    +43.7 ps   -6.3 ps     0                   14.2%   53.1%
slice     5_clock         105 s   +24.4 ps   +5.2 ps                         12.8%   53.8%
slice     6_global_route  81 s    +15.4 ps   +7.7 ps     0                   16.6%   54.3%
slice     7_route         126 s   +18.5 ps   +8.1 ps               0         16.5%   54.3%
slice     8_finish        16 s    +18.4 ps   +8.1 ps               0         16.5%   54.3%
top       4_placed        29 s    +139.9 ps  -5.4 ps     0                   3.0%    68.1%
top       5_clock         146 s   +7.9 ps    +7.2 ps                         2.6%    68.4%
top       6_global_route  71 s    +72.0 ps   +5.9 ps     0                   4.1%    68.6%
top       7_route         161 s   +89.6 ps   +9.5 ps               466       3.9%    68.7%
top       8_finish        23 s    +88.7 ps   +9.5 ps               466       3.9%    68.7%
========  ==============  ======  =========  ==========  ========  ========  ======  ==========

The overflow column was read by a pattern that matched none of the router's messages, so its zeros
are not measurements (see the run table). TNS is zero from the clock tree on at both levels. The placed slice has 26,467 cells and the top
57,416 (slices counted as one cell each).

Clock trees
-----------

The slice's tree is built from its ``clk`` pin on the port edge with LVT buffers, wires estimated
as M5 and a skew bound of 20 ps. Its ten memories first went onto the nearest leaf nets, which
clocked them at 407 ps against 207 ps for the registers and took 3,629 hold buffers. Each memory
now has a buffer of its own beside its pin, fed one level above the leaf buffers, so the memories
are clocked about 40 ps ahead of the registers around them and their inputs need almost no hold
buffers. Latency at SS is 237 ps at the registers, 277 ps as the slice's view states it.

The top's trunk runs from ``clk`` up the middle of the spine to its centre and splits to four
buffers at the spine's edges, one for each slice's pin, so the slices are clocked together
(249 ps at the pins). The top's register tree hangs on the trunk's centre behind delay buffers,
added one at a time until the top's registers meet the slices' registers (pin plus the view's
insertion delay): 526.7 ps against 526.6 ps at SS. With the register tree rooted at the pin, the
trunk and the tree shared nothing and 5% derates cost both ways on 560 ps. The register port and
TAP trees are delayed at their pins to the same arrival, because shift times all three clocks as
one.

Routing
-------

Global route on the slice with a 5 to 35% reserve on the layers left 4 to 3,000 tracks of
overflow in the 4 um gap between the memory rows and at the channel mouths, all within the free
tracks, so the global router keeps no reserve now. A full global route after the repair judged
other routes than those repaired on and read -106 ps; the updated routes read -19 ps, and the
detailed route with repair on extracted wires ended at +6 ps. The gate before detailed routing is
no overflow and setup within 40 ps.

Detailed routing of the slice left three M4 markers on the first trials: two where the middle data
memories stood 28 nm apart and one at the seam of the stacked tag memories. Half a micron between
the data memories and 0.96 um between the tag memories cleared them. The first sign-off then
failed five ports without a buffer, combinational loops on output ports whose net had moved behind
a port buffer, and one V0.M1.AUX.3 marker where a router wire on M1 widened a cell's M1; the route
stage itself had reported the scan_en net 158% over its slew limit. Port buffers are kept through
the repairs, routing starts on M2, and scan_en has a root buffer and a level of branch buffers.

The top's first detailed route left 1,182 markers: about 700 at the slices' edges, where the
spine's M5 and M6 straps ended against the slices' pins and the mirrored slices' pins fell between
M5 tracks, and about 450 at the fill staging memories. A one-micron halo on the slices in the
spine's grid and a 22 nm shift of the east column cleared the first group. The second group
remains (466 markers, all M4 at the pins of the four fakeregfile_128x64): that memory's LEF puts
its M4 supply bars 24 nm from its signal pins, so every via or wire end on such a pin comes within
the EOL and corner spacing of the bar. The fakeregfile_64x64 leaves 72 nm and routes clean.
Aligning the memories' pins to the M5 tracks made it worse (1,467 markers) and was taken back.

Sign-off
--------

Both whole runs were made on these layouts. Their excerpts were later replaced in the run
folder by those of the third pass, so the figures are kept here. Slack passes in every mode and corner at both levels:

==========  ==========  ==========  ===========  ==========  ========  ========  =============
Level       Setup       Hold        Clock skew   Port skew   Router    DRC       IR drop
==========  ==========  ==========  ===========  ==========  ========  ========  =============
dlc_slice   +21.2 ps    +7.5 ps     44 ps        32 ps       0         0         0.62% (0.6)
dlc_top     +76.7 ps    +7.0 ps     58 ps        31 ps       451       16        8.62% (1.8)
==========  ==========  ==========  ===========  ==========  ========  ========  =============

The slice fails only its IR drop share (4.4 mV at the clock buffers crowded at the tag memories'
east edge) and the record. The top's routing, DRC and LVS faults all lie at the staging memories'
pins. Its IR drop is far over its share at the spine's south end, where the eight memories reach
the mesh only through the spine's M5 straps. Its scan_en root drives seven branch buffers over
the spine on one net (0.379 ns against 0.32 ns), and one chain leaves a reset synchronizer's first
stage ahead of a lockup latch. These are open, with the fixes named in the pending list.

Not run: density fill, flat timing across the levels, and a second routing seed.
