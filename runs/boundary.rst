Slice boundary, port skew and the changes held back since 1.0
===============================================================

This pass lays both levels out again for release 1.1. The slice's outputs are now timed against
the loads that the top really hangs on them and carry a slew limit, its port registers stand in a
band at the pin edge with a buffer at every pin, its memories' clock wires no longer slow the
registers around them, and spare cells stand at both levels (record "Spare cells"). The two layout
changes held back since 1.0 (scan stitching without dead buffers, hold judged after the ECO's
clock buffers) are in. RTL and the synthesis script are those of 1.0 but for comments, and
synthesis of the changed constraints gives netlists that the equivalence checker proves equal to
1.0's (``make equiv-release``).

The pass took two rounds. The first (commit f602c44) signed off at both levels but filled the
slice to 55.2%, over the layout check's 55%. The second mended that, the loads and the top's
static drop, and its layouts are the release's: commit 02e9c0c, slice DEF md5 c42dec5e, top
DEF md5 d699613a. Flow figures come from the layout's own reports, sign-off figures from
``make signoff SIGNOFF_FLAGS=--record`` on those layouts in the working build, and the reports
named below ran on the same layouts and on sign-off's extraction.

Output loads and slew
---------------------

The slice's constraints gave every output 5 fF and no slew limit. A port has no limit of its
own, so neither the slice's repair nor its sign-off ever judged the slew at an output, and the
top met it at its first cell. ``make own-slice-pin-loads`` on release 1.0 read the load that the
top's extraction hangs on every slice output of the four instances::

   group       pins  open   median      p95      max  worst pin (wire + pins, fF)
   lookup         4     0     7.18    15.46    15.46  u_slice0/lk_ready (14.40 + 1.05)
   response    1068     0     0.87     6.27    18.49  u_slice1/rsp_valid (17.96 + 0.53)
   message     1348     0     3.56    10.18    19.65  u_slice0/up_tag[22] (18.65 + 1.00)
   bist         364     0     1.13    11.43    22.14  u_slice1/bist_result[71] (21.18 + 0.96)
   scan          16     0     7.29    19.54    19.54  u_slice3/scan_out[3] (19.02 + 0.52)

The first round took each group's largest there, rounded up (16 to 23 fF). Its own top (top A)
then read larger loads for three groups, since the top no longer put a repeater right at the slice
pins once the slice drove them from its edge. The second round first took top A's loads (16 to
26 fF). Its tops B and C read the groups' largest loads again, and they moved by up to 7 fF from
one top to the next, most on BIST::

   top  lookup  response  message  bist   scan    top DEF md5
   A    15.94   25.09     25.84    18.11  22.08   86fc7be0
   B    17.32   26.14     25.60    23.04  22.90   c13b67b9
   C    15.41   25.70     25.30    25.12  20.74   56282261

Each group now takes its largest over the three, rounded up: 18, 27, 26, 26 and 23 fF
(specification, Slice boundary). On the release's top the same report reads::

   group       pins  open   median      p95      max  worst pin (wire + pins, fF)
   lookup         4     0    13.53    17.25    17.25  u_slice0/lk_ready (16.75 + 0.51)
   response    1068     0    11.55    20.81    26.64  u_slice3/rsp_data[135] (26.12 + 0.52)
   message     1348     0    12.16    20.69    25.91  u_slice0/up_id[6] (24.91 + 1.00)
   bist         364     0     1.22    10.99    20.73  u_slice2/bist_result[26] (19.37 + 1.35)
   scan          16     0     7.71    18.49    18.49  u_slice0/scan_out[3] (17.90 + 0.59)

Every group's largest load there lies within its constraint, the response group's by 0.4 fF.
The largest load of a group is far above its median, so most outputs are timed against more than
the top gives them. Every output of both levels carries the cells' 320 ps limit. On release 1.0's
slice layout the group loads would have taken ``up_data[101]`` from 314.5 ps to 565.0 ps at SS,
because it was driven by a ``BUFx3`` 137 um from its pin.

``make own-port-slews`` reports the worst slew at the slice's outputs in its own timing and at the
slice pins as the top times them through the slice's view, on sign-off's extraction at SS and TT
(``scripts/port_slews.tcl``; a top with a net that the parasitics name but the layout does not
fails it, as CI checks). On release 1.0's layouts, with 1.0's constraints, it reads 314.5 ps
(SS) and 289.6 ps (TT) at the slice's ``up_data[101]`` in the slice's own timing, and 291.9 ps and
269.4 ps at the same pin as the top sees it. The release's figures are in the table at the end.

Drivers and port registers at the edge
--------------------------------------

``make own-port-distance`` measures, pin to pin and Manhattan, how far each output's driver and
each port register stands from its pin. On release 1.0 half of the outputs were driven from more
than 20 um inside. Three causes stood behind it. The port registers stood wherever their logic
pulled them. A port buffer went only to a port whose net held a cell other than a repeater, so
an output that an earlier repair had already buffered kept that repair's buffer, wherever it
stood. And the timing repair could still move a port buffer towards its logic.

The port registers are now found from the ports' timing cones and held in a 20 um band along the
pin edge through global placement and legalization. Four trials shaped the step:

- Held by a region alone, the registers piled against the band's inner edge, where their logic
  pulls them, and took 86% of the sites of that 2 um column. The routed slice passed, but its
  ECO stage could not reroute two nets there ("more nets than tracks" on M1). The registers are
  now spread evenly across the band within each 5 um strip of rows after global placement, and
  fixed while the legalization stage repairs and anneals, which would draw them back.
- The legalizer keeps every cell outside a group out of the group's region, so the port buffers
  and the repair's buffers were pushed to the band's inner edge, and outputs were then driven
  from 20 to 61 um inside. The region now goes at the end of the legalization stage.
- With the port buffers then placed only at bare ports, 285 outputs were still driven by repair
  buffers up to 58 um inside, and the timing repair folded the port buffer of ``up_ready`` into
  the logic behind it, which sign-off's port-buffer check failed. Every port but the clock and
  the scan enable now gets a buffer at its pin, which stays there and is not touched.
- Registers placed at the height of their own pins, in four columns of a 12 um band, missed setup
  at the clock stage by 47 ps with the region kept and by 91 ps with it removed and the registers
  fixed, on the ``up_ready`` paths, because the 381 registers that ``up_ready`` enables then stood
  far from their logic. Along the edge a register therefore stands where timing-driven placement
  puts it.

=========================  =======  =====  =====  =====  =====  =====  ======  =====  =====
Distance (um)              Layout   0-10   10-20  20-40  40-80  >80    median  p90    max
=========================  =======  =====  =====  =====  =====  =====  ======  =====  =====
output, driver             1.0      273    75     74     138    140    20.3    103.6  159.8
output, driver             1.1      700    0      0      0      0      2.4     3.1    3.6
output, register           1.0      124    75     174    61     266    35.7    145.1  224.3
output, register           1.1      10     130    224    197    139    37.9    94.6   154.9
input, farthest register   1.0      64     38     151    161    230    52.5    121.1  212.9
input, farthest register   1.1      126    136    141    140    101    26.8    93.9   240.8
input, nearest register    1.0      67     41     152    165    219    51.5    117.4  181.6
input, nearest register    1.1      136    143    143    148    74     24.2    88.3   139.6
=========================  =======  =====  =====  =====  =====  =====  ======  =====  =====

The registers now stand within 20 um of the edge across it, and their distance to the pin is
mostly the offset along the edge. The farthest input registers include those of the broadcast
inputs, which stay with their logic (``rst_n`` at 240.8 um). The 1.1 rows are the release's
slice; ``make own-port-distance`` on release 1.0's slice gives its rows again to the digit.

Port skew
---------

The second relayout after 1.0 missed port skew at SS by 9.9 ps: 29 port registers stood over
50 ps from the mean, the worst a BIST analyzer stage of the data memory ``g_data_ram[6]``, 60 ps
late. That stage counts as a port register because ``rst_n`` resets it synchronously. Its clock
path in that layout was::

   clkbuf_0_clk        BUFx16f   19 loads   77.7 ps
   clkbuf_2_0_0_clk    BUFx4      3 loads  163.2 ps
   clkbuf_3_0__f_clk   BUFx12    10 loads  221.3 ps
   clkbuf_4_0__f_clk   BUFx4      1 load   272.8 ps
   clkbuf_leaf_51_clk  BUFx6f     9 loads  295.7 ps

The tree builder had balanced this branch to 14.5 ps of skew. The memories are then hung on the
register tree, each by a buffer at its clock pin, fed from the net one level above the nearest
leaf buffer. Two of the loads of the west trunk's ``BUFx4`` were such memory buffers, 60 to 70 um
away, and four of the ``BUFx12``'s loads were more. Their wires tripled the loads that the builder
had sized those buffers for, so every register below them, the analyzers beside the memories
among them, was clocked late. A first fix that gave each such trunk buffer a ``BUFx12`` left the
west registers 44 ps late in another tree, where five memory wires hung on one net. A second that
put each memory buffer beside the feed's driver gave the memory pins 336 ps of slew over their
long wires. Each memory buffer now stands at the feed's load pin nearest the memory, so the feed
takes one more pin and no long wire, and drives the wire to the memory itself, with a second
buffer at the memory where the wire is over 40 um.

Sign-off's port skew at SS was 11.6 ps on a trial slice with these steps and no spare cells, and
31.1 ps on the first slice of this pass with them. The release's slice reads 26.1 ps.

Utilization and hold
--------------------

The first round's slice filled 55.2% of its core (cell area 4,655 um² and the macros), over the
layout check's 55%. Its routed cells had grown by 2,770 over 1.0's, the largest part 1,418 more
hold buffers (3,336 against 1,918). With a buffer at each pin and the first register near it, an
input's path is far shorter than the clock's insertion delay at that register, while its budget
counts from the mean clock arrival with no delay outside (specification, Timing budgets), so about
850 input paths need 10 to 30 ps of hold at FF. The logs showed where the rest of the hold
buffers came from: the repair on the routed wires found 68 ends under its 8 ps margin and added
1,423 buffers, because it also pads every end that meets the margin narrowly, and in one run the
ECO padded 1,162 ends for one that was 0.4 ps short.

Three changes, each from those logs, went in:

- The slice's hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (RVT), which
  the platform bars with all ``*xp*`` sizes: an ``HB4xp67`` delays 34 ps at FF at 1.4 times the
  width of a ``BUFx2``, which delays 13 ps. The other repairs still may not use them.
- The clock stage mends hold before setup as well as after. Mended inside setup repair's finish
  to 0 ps and then again to 5 ps, the input paths got their delay in two layers of cells.
- The repair on the routed wires and the ECO stage mend only the ends that miss their margin
  (``-hold_missed_only``).

The slice's layouts of this round, each to its final stage with the same netlist, in order:

==========================================  =======  ======  ======  ===========  ===========
Slice                                       Setup    Hold    Cells   Utilization  Kept
==========================================  =======  ======  ======  ===========  ===========
first round (commit f602c44)                +18.2    +9.5    29,640  55.2%        no
delay cells, first round's loads            +21.0    +9.3    29,090  54.9%        yes
and top A's loads                           +7.0     +7.9    30,730  55.4%        loads only
and setup repair without its finish         +7.0     +7.9    30,730  55.4%        no, no change
and hold before setup                       +7.3     +8.3    29,533  55.1%        yes
and ``HB1xp67`` barred again                -1.1     +8.3    30,032  55.2%        no
and output port buffers ``BUFx2``           -2.3     +10.6   29,840  55.0%, over  no
delay cells, routed repair of missed ends   +6.5     +7.9    29,445  55.1%        no
and hold before setup (commit dcfa471)      +7.0     +8.1    28,190  54.8%        yes
and loads over three tops (release)         +17.5    +8.1    28,807  54.9%        yes
==========================================  =======  ======  ======  ===========  ===========

Setup and hold are the flow's own figures at the ECO stage (SS and FF), cells the routed count
with spares, utilization the layout check's. Between runs with the same steps the layout moves
with every input: the loads alone took the clock stage's worst setup from -0.4 to -32 ps on the
``up_ready`` path into the ``u_up.u_data_gate`` clock gate, whose clock comes 117 ps before the
registers' mean, and its setup repair then changed the tree and mended hold twice. The two trials
not kept on their own merit ended with negative setup. The release's slice holds 2,074 hold
cells, against the first round's 3,336 and release 1.0's 1,918.

The top's static drop
---------------------

The top's first relayout with the second round's slice read 1.98% on VDD and 2.31% on VSS, against
the 1.8% share::

   fail drop/VDD: 1.9756 % (at most 1.8), 13.8 mV at clkbuf_macro12619 (284.958, 46.98)
   fail drop/VSS: 2.3124 % (at most 1.8), 16.2 mV at clkbuf_macro12621 (314.55, 40.77)

Both points are clock buffers of the spine's memories, in rows 6 to 8 um long between two
memories. The voltage map along the VSS row at y = 40.77 um falls from 16.2 mV at its west end
to 10.5 mV 5 um further east: the row ends 4 to 5 um from the nearest M5 strap, and four clock
buffers on that short rail drop 5.7 mV along it. The top's M5 straps now stand every 2.7 um, as
the slice's do, and the same layout with them read 1.66% (sign-off ``--only ir``). Release 1.0's
top had read 1.52% and 1.68%, and the first round's 1.798%, so the margin was small throughout.
The release's top reads 1.67% (sign-off's ir check, the worse of VDD and VSS).

The top's hold at FF
--------------------

Release 1.1 keeps hold at FF at no less than release 1.0's (+5.9 ps slice, +5.6 ps top and
flat). With the loads over three tops the top's sign-off read +5.3 ps at FF. The flow had read the
top's hold within 0.3 ps of sign-off, so the top's ECO now mends every end under 6.5 ps, and only
those (4 buffers). The release's top reads +7.0 ps at FF.

Before and after
----------------

Release 1.0's figures are from its release run, and its slews and distances from
``make own-port-slews`` (with 1.0's constraints), ``make own-slice-pin-loads`` and
``make own-port-distance`` on its layouts, rebuilt byte for byte on this machine. The release's
are from ``make signoff SIGNOFF_FLAGS=--record`` on the layouts of commit 02e9c0c, the same
reports on them, and the own checks of that run. Sign-off figures are the worst over all modes.

=============================================  ======================  ======================
Figure                                         Release 1.0             Release 1.1
=============================================  ======================  ======================
slice output slew seen by the top, SS          291.9 ps                123.2 ps
slice output slew seen by the top, TT          269.4 ps                79.1 ps
any slice pin's slew at the top, SS            291.9 ps (an output)    177.2 ps (an input)
slice output slew in its own timing, SS        314.5 ps, not judged    114.2 ps, limit 320
slice output slew in its own timing, TT        289.6 ps, not judged    73.2 ps, limit 320
outputs driven from within 20 um               348 of 700              700 of 700
farthest output driver                         159.8 um                3.6 um
slice port skew at SS                          29.8 ps                 26.1 ps
top port skew at SS                            35.6 ps                 24.7 ps
slice clock pin slew at TT                     54.5 ps                 52.8 ps
top clock pin slew at TT                       41.5 ps                 41.9 ps
slice setup, sign-off                          +17.0 ps                +25.2 ps
slice hold at FF, sign-off                     +5.9 ps                 +7.6 ps
top setup, sign-off                            +76.9 ps                +38.8 ps
top hold at FF, sign-off                       +5.6 ps                 +7.0 ps
worst slew at SS, slice and top                0.308 and 0.292 ns      0.267 and 0.223 ns
top static IR drop, limit 1.8%                 1.52% and 1.68%         1.67%
slice static IR drop, limit 0.6%               0.227%                  0.231%
slice cells placed and routed                  23,372 and 26,870       24,684 and 28,807
top cells placed and routed                    43,594 and 53,069       42,969 and 51,828
hold buffers, slice and top                    1,918 and 2,540         2,074 and 3,051
spare cells, slice and top                     none                    473 and 660
flat setup at SS, hold at SS and FF            +43.5, +14.0, +5.6 ps   +21.7, +18.7, +7.0 ps
flat port registers from the mean, SS          42.8 ps                 30.8 ps
slice cell area, sign-off                      4,253.2 um²             4,434.3 um²
slice utilization, layout check (51 to 55%)    54.3%                   54.9%
=============================================  ======================  ======================

Cells leave out macros, taps and fill (``make own-cell-growth CHECK_STAGE=final``). The slice's
setup limit is still the ``up_ready`` fan-out into ``up_data``. The top's setup fell from +76.9 to
+38.8 ps, limited by the request router's long paths to the far slices' ``lk_data`` pins, and flat
setup from +43.5 to +21.7 ps. The slice's cells grew by 1,937 routed: the 473 spares and their 49
clock buffers, 698 more port buffers (1,343, one at each pin), 156 more hold buffers, and the
repairs against the larger output loads. The top's fell by 1,241, its hold buffers rose by 511.

What was run
------------

The first whole sign-off of the first round failed the slice's clock slew at one spare flop
(62.0 ps at TT against 60 ps) and its record check. The flop had joined a leaf net by a bare wire;
spare flops now hang on a buffer of their own beside their leaf's register (record "Spare cells").
``make signoff SIGNOFF_FLAGS=--record`` on the first round's layouts then passed both levels but
the own layout check on the slice's utilization. The second round's trials ran sign-off's slack,
electrical and clocks checks (and ir at the top) one level at a time, each into its own folder.
On the release's layouts ``make signoff SIGNOFF_FLAGS=--record`` in the working build gave, in 45
minutes::

   SIGNOFF PASS dlc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dlc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   layout check PASS   (both levels)
   flat timing PASS: 8 of 8 mode and corner runs

with every other own check passing, and wrote the new figures into ``runs/signoff.csv``.
``make handoff`` read back 26 of 26 views, the clock arrivals passed at both levels and corners,
and ``make handoff-compare`` passed once its record listed the fourteen arcs of these layouts
(record "Hand-off views against the final layouts"). The release run from a clean checkout is in
record "Release 1.1".
