Third layout pass: clock clusters, flat timing, cell count and margin
=====================================================================

This pass took the open items of the second (the record "Second layout pass") on the RTL frozen at b6998cc.
Synthesis was not run again, since neither the RTL nor its script changed. Both levels were laid
out again from the clock stage (the slice) and from the floorplan (the top), and each level now
ends in the ECO stage (record "ECO stage").

Clock clusters
--------------

The slice's one failure was a register 47 um from its leaf buffer, with 66.2 ps of clock slew at
TT against 60 ps. The tree builder filled each leaf cluster up to its slew aim of 70 ps on the
M5 wire estimate, and set no bound on the cluster's span. Registers behind one clock gate are
sparse, so their clusters grew up to 90 um wide: 39 leaf nets of the slice and 22 of the top had a
sink more than 30 um from its buffer. The far clusters were also clocked up to 70 ps after the
mean, and the input ports that feed them needed hold buffers, which cost the ``rst_n`` paths
77 ps of setup at SS.

Both trees now bound their clusters at 40 um (``-sink_clustering_max_diameter 40``). A trial at
30 um gave 393 leaf buffers instead of 294 and put a clock gate's enable path at -15.7 ps, so
40 um was kept.

===================================  ===============  ===============
slice, clock stage                   before           after
===================================  ===============  ===============
leaf buffers                         228              294
farthest register from its leaf      55.6 um          33.4 um
latency at SS, after repair          155 to 263 ps    180 to 247 ps
setup WNS at the clock stage         +5.4 ps          +26.6 ps
===================================  ===============  ===============

===================================  ===============  ===============
sign-off, worst clock pin slew, TT   before           after
===================================  ===============  ===============
dlc_slice                            66.2 ps          54.5 ps
dlc_top                              45.2 ps          41.5 ps
===================================  ===============  ===============

Flat timing
-----------

Port budgets count from the mean clock arrival of the registers, and in flat timing of the top
with its slices that mean takes in the slices' registers. The top's registers were balanced to
the latest slice register that the view's clock tree path gives, so in the flat netlist they stood
well after the mean, and hold failed at the top's inputs by 6.5 ps (SS) and 11.1 ps (FF).

The slice's views stage now also writes the slice's mean insertion delay, measured in its own
timing session with sign-off's definition of the mean (``build/dlc_slice/views/dlc_slice_SS.clock``:
182.5 ps at SS, 136.6 ps at TT and 110.8 ps at FF, from the clock pin and without the port's
driver). The top's clock stage balances its registers to the slices' pins plus that figure. One
delay buffer ahead of the register tree does it (there were seven), and the top's registers stand
at 430.0 ps against the slices' 424.8 ps at the clock stage.

Flat timing (``make own-flat-timing CHECK_STAGE=final``, on sign-off's extracted parasitics of
both final layouts, 4 runs of one thread at a time, 14 minutes) now also fails on any loaded net
without parasitics and on a top port register more than 5% of the period from the flat netlist's
mean clock arrival. The 74 drivers without parasitics all drive no load: 30 unused input ports,
12 unused full-adder carry outputs and 32 buffers with open outputs.

=========================================  =================  =================
flat timing, worst of the four modes       before             after
=========================================  =================  =================
setup, SS                                  +42.6 ps           +43.5 ps
hold, SS                                   -6.5 ps            +14.0 ps
hold, FF                                   -11.1 ps           +5.6 ps
top clk port registers from the mean, SS   +76.5 to +109.2    -0.1 to +42.8 ps
top clk port registers from the mean, FF   +31.8 to +59.3     -16.4 ps at most
loaded drivers without parasitics          75 (not judged)    0
=========================================  =================  =================

The "before" port register figures were measured by the new script on the second pass's
layout, copied aside before it was rebuilt.

Cell count
----------

The growth from synthesis to the routed layout is counted by class and stage in the record "Cell
growth from synthesis to the routed layout". Hold buffers were the largest class that the layout
adds, 12,793 in the routed top. Three causes were fixed: the chains crossed clock gates at every second link (the top's chains
now keep each gate's flops together), the top's routed stage padded hold to 8 ps where only 145
endpoints missed (the top keeps 3 ps, the slice its 8 ps for flat timing), and the top's registers
stood 83 ps after the slices' mean (now balanced to it, see above). The top's hold buffers fell to
2,540 and its routed cells from 63,023 to 53,069. The slice went from 27,041 to 26,870.

Slice setup margin
------------------

The slice signed off at +1.9 ps of setup on the second pass. Its worst 20 endpoints on the flow's
extracted wires at SS were three groups:

- ``up_ready`` to the ``u_up.up_data`` registers, the up channel's hold-when-not-ready select of
  256 bits, an input port path with 400 ps inside the slice (+7.8 to +10.9 ps);
- ``u_lookup.lk_state`` to the write data pins of the data memories, through an AO221x1 driving
  22 fF at 280 ps of slew (+9.2 and +12.8 ps);
- ``rst_n`` to the BIST analyzers' mismatch stages, behind two hold buffers on the shared reset
  tree, padded for the far clusters clocked late (+14.9 to +16.9 ps, 15 endpoints).

The bounded clusters removed the late registers and with them the hold buffers on ``rst_n``, and
the repairs at the clock stage then had 26 ps more to work with. After the pass all of the worst 20
endpoints are ``up_ready`` paths, from +13.0 to +31.6 ps, except one memory address pin at +30.5 ps.
Sign-off reads +17.0 ps of setup at SS (from +1.9 ps) and +5.9 ps of hold at FF. The remaining
limit is the ``up_ready`` fan-out: its registers are port registers, so no skew may be spent on
them, and their gated branch is clocked about 40 ps before the mean. Threshold swaps did not
enter: the ECO stage found no swap worth its price at +13.0 ps, and the slice uses SLVT on 16.6%
of its cells (limit 25%).

Worst 20 setup endpoints of the slice, one path each, on the flow's own extracted wires at SS in
the functional mode, before (second pass, ``8_finish``) and after (third pass, ``9_eco``), in ps.
Register names leave out the synthesis suffix.

====  =====================  ======================================================  =======
rank  startpoint             endpoint                                                slack
====  =====================  ======================================================  =======
1     up_ready               u_up.up_data[16]                                        +7.8
2     u_lookup.lk_state[1]   g_data_ram[6].u_data_ram.u_macro/wd_in[8]               +9.2
3     up_ready               u_up.up_data[1]                                         +10.0
4     up_ready               u_up.up_data[3]                                         +10.9
5     u_lookup.lk_state[1]   g_data_ram[4].u_data_ram.u_macro/wd_in[8]               +12.8
6     rst_n                  g_data_ram[1].u_data_ram.u_analyzer.mismatch_stage[3]   +14.9
7     rst_n                  g_data_ram[1].u_data_ram.u_analyzer.mismatch_stage[5]   +15.5
8     rst_n                  g_data_ram[3].u_data_ram.u_analyzer.mismatch_stage[5]   +15.5
9     rst_n                  g_data_ram[1].u_data_ram.u_analyzer.mismatch_stage[7]   +16.0
10    rst_n                  g_data_ram[1].u_data_ram.u_analyzer.mismatch_stage[15]  +16.0
11    rst_n                  g_data_ram[3].u_data_ram.u_analyzer.mismatch_stage[2]   +16.0
12    rst_n                  g_data_ram[1].u_data_ram.u_analyzer.mismatch_stage[0]   +16.2
13    rst_n                  g_data_ram[1].u_data_ram.u_analyzer.mismatch_stage[6]   +16.2
14    rst_n                  g_data_ram[1].u_data_ram.u_analyzer.mismatch_stage[2]   +16.3
15    rst_n                  g_data_ram[1].u_data_ram.u_analyzer.mismatch_stage[4]   +16.3
16    rst_n                  g_data_ram[2].u_data_ram.u_analyzer.mismatch_stage[1]   +16.4
17    rst_n                  g_data_ram[1].u_data_ram.u_analyzer.mismatch_stage[14]  +16.4
18    rst_n                  g_data_ram[3].u_data_ram.u_analyzer.mismatch_stage[6]   +16.7
19    rst_n                  g_data_ram[1].u_data_ram.u_analyzer.mismatch_stage[1]   +16.8
20    rst_n                  g_data_ram[1].u_data_ram.u_analyzer.mismatch_stage[9]   +16.9
====  =====================  ======================================================  =======

====  =====================  ======================================================  =======
rank  startpoint             endpoint                                                slack
====  =====================  ======================================================  =======
1     up_ready               u_up.up_data[43]                                        +13.0
2     up_ready               u_up.up_data[16]                                        +13.9
3     up_ready               u_up.up_data[91]                                        +14.7
4     up_ready               u_up.up_data[103]                                       +19.3
5     up_ready               u_up.up_data[70]                                        +22.1
6     up_ready               u_up.up_data[48]                                        +24.2
7     up_ready               u_up.up_data[20]                                        +24.5
8     up_ready               u_up.up_data[8]                                         +25.5
9     up_ready               u_up.up_data[55]                                        +26.0
10    up_ready               u_up.up_data[3]                                         +26.2
11    up_ready               u_up.up_data[79]                                        +26.2
12    up_ready               u_up.up_data[50]                                        +26.9
13    up_ready               u_up.up_data[54]                                        +29.5
14    up_ready               u_up.up_data[94]                                        +29.6
15    up_ready               u_up.up_data[4]                                         +30.3
16    u_install.ins_valid_q  g_data_ram[1].u_data_ram.u_macro/addr_in[2]             +30.5
17    up_ready               u_up.up_data[72]                                        +30.8
18    up_ready               u_up.up_data[21]                                        +31.1
19    up_ready               u_up.up_data[73]                                        +31.4
20    up_ready               u_up.up_data[75]                                        +31.6
====  =====================  ======================================================  =======

Results
-------

Both whole sign-off runs pass on the final layouts (the sign-off excerpts of both levels in the run folder).

==========================  ================  ================  ================  ================
sign-off figure             slice, 2nd pass   slice, 3rd pass   top, 2nd pass     top, 3rd pass
==========================  ================  ================  ================  ================
verdict                     FAIL (clocks)     PASS              FAIL (levels)     PASS
setup slack, SS             +1.9 ps           +17.0 ps          +50.1 ps          +76.9 ps
hold slack, FF              +6.9 ps           +5.9 ps           +8.3 ps           +5.6 ps
clock pin slew, TT          66.2 ps           54.5 ps           45.2 ps           41.5 ps
port skew, func SS item     44.4 ps           29.8 ps           24.1 ps           35.6 ps
IR drop, worst net          0.227%            0.227%            1.68%             1.68%
power, workload             35.24 mW          35.24 mW          197.05 mW         196.5 mW
cells routed                27,041            26,870            63,023            53,069
cell area                   4,257 um2         4,253 um2         8,894 um2         8,094 um2
==========================  ================  ================  ================  ================

Hold at FF fell by 1 to 3 ps at both levels, since hold padding now stops at the margin: the
slice's routed stage keeps 8 ps on its own wires and sign-off reads 5.9 ps, and the top keeps
3 ps. Flat timing reads the same +5.6 ps as the top alone.

Not run in this pass: synthesis (unchanged inputs), a placement sweep, and any change to the
RTL. The slice's scan chains keep the serpentine order (the record "Cell growth from synthesis to the routed layout").
