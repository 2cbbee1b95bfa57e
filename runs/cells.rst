Cell growth from synthesis to the routed layout
===============================================

Both levels grow a good deal between synthesis and the routed database. The slice goes from
19,843 standard cells after synthesis to 27,041 routed (+36%), and the top from 32,071 to 63,023
(+97%). Synthesis reports 19,853 and 32,083 because it also counts the ten memories of the slice,
and the eight memories and four slices of the top. The routed counts leave out taps, row end
cells, decap and filler cells, as the run table does. Decap and filler cells come in only at the
finish stage.

The figures of the first sections come from the stage databases and synthesized netlists of the
layout of commit 2b91ade, copied aside before the next rebuild, and were counted by
``scripts/cell_growth.tcl``. The last section gives the same count on the third layout pass. The
run table's placement row (43,265 cells at the top) is an earlier placement. This layout's placed
top holds 43,530.

How instances are classed
-------------------------

The script reads each stage's database in a session of its own. An instance is classed by its cell
first if it is a memory or a slice, then as a spare cell by its name, then by its cell (taps, decap,
filler and tie cells), then by its name in the synthesized netlist, and last by the names that the
flow and the repairs give what they add. A spare group's tie cells therefore count as spare cells. A synthesized
instance keeps its name through the layout, so it counts as mapped or resized, and a synthesized
flop as plain or scan twin. An instance that fits no class fails the run, as does a missing
database.

=============================  ===========================================  =====================================
class                          names                                        added by
=============================  ===========================================  =====================================
scan lockup latches            ``scan_lockup_*``                            scan stitching, global placement
scan enable buffers            ``scan_en_leaf_*``, ``scan_en_trunk_*``      scan stitching, global placement
\                              ``scan_en_branch_*``, ``scan_en_middle_*``,  clock stage
                               ``scan_en_root``
port buffers                   ``port_buffer_*``                            clock stage, at ports left bare
repair buffers                 ``rebuffer*``                                timing-driven placement, setup repair
slew buffers                   ``load_slew*``                               design repair
long-wire repeaters            ``wire*``, ``max_length*``, ``split*``       design repair
hold buffers                   ``hold*``                                    hold repair
clock tree buffers             ``clkbuf_*``                                 tree builder, memory clock pins
clock trunk and delay buffers  ``clk_trunk_*``, ``clk_delay*``,             top clock stage
                               ``csr_clk_delay*``, ``tck_delay*``
restructured logic             ``remap*``, ``clone*``                       setup repair rebuilding logic
clock gate clones              clock gates not in the netlist               none found
tie cells                      ``TIEHI*`` and ``TIELO*`` cells              synthesis, split by placement
spare cells                    ``spare_*``                                  spare groups, after scan stitching
=============================  ===========================================  =====================================

Top
---

Columns are the synthesized netlist and the stage databases ``1_floorplan`` to ``8_finish``.

======================================  =========  =========  ======  ======  ======  ======  ============  ======  =======
class                                   synthesis  floorplan    grid  global  placed   clock  global route  routed   finish
======================================  =========  =========  ======  ======  ======  ======  ============  ======  =======
synthesis logic, as mapped                 20,815     20,815  20,815  18,947  18,239  17,833        17,455  17,455   17,455
synthesis logic, resized                        0          0       0   1,868   2,365   2,557         2,935   2,935    2,935
synthesis flops, plain                     11,254     11,254  11,254      10      10      10            10      10       10
synthesis flops, scan twins                     0          0       0  11,244  11,244  11,244        11,244  11,244   11,244
restructured logic (remap, clone)               0          0       0       0     207     420           420     420      420
tie cells                                       2          2       2       2     264     264           264     264      264
scan lockup latches                             0          0       0      18      18      18            18      18       18
scan enable buffers                             0          0       0     515     515     526           526     526      526
port buffers                                    0          0       0       0       0     640           640     640      640
repair buffers (rebuffer)                       0          0       0  11,178   9,317   8,954         8,954   8,954    8,954
slew buffers (load_slew)                        0          0       0       0   1,323   1,424         6,589   6,589    6,589
long-wire repeaters (wire, max_length)          0          0       0       0      17      31           147     167      167
hold buffers                                    0          0       0       0      11   5,233         7,841  12,793   12,793
clock tree buffers (clkbuf)                     0          0       0       0       0     947           947     947      947
clock trunk and delay buffers                   0          0       0       0       0      61            61      61       61
clock gate clones                               0          0       0       0       0       0             0       0        0
memories and slices                            12         12      12      12      12      12            12      12       12
tap and row end cells                           0      8,726   8,726   8,726   8,726   8,726         8,726   8,726    8,726
decap cells                                     0          0       0       0       0       0             0       0  198,407
filler cells                                    0          0       0       0       0       0             0       0   35,894
other                                           0          0       0       0       0       0             0       0        0
total                                      32,083     40,809  40,809  52,520  52,268  58,900        66,789  71,761  306,062
cells (no macros, taps or fill)            32,071     32,071  32,071  43,782  43,530  50,162        58,051  63,023   63,023
======================================  =========  =========  ======  ======  ======  ======  ============  ======  =======

Slice
-----

======================================  =========  =========  ======  ======  ======  ======  ============  ======  ======
class                                   synthesis  floorplan    grid  global  placed   clock  global route  routed  finish
======================================  =========  =========  ======  ======  ======  ======  ============  ======  ======
synthesis logic, as mapped                 13,639     13,639  13,639   9,645   9,738   9,282         8,738   8,732   8,732
synthesis logic, resized                        0          0       0   3,912   3,330   3,616         4,073   4,079   4,079
synthesis flops, plain                      6,203      6,203   6,203       0       0       0             0       0       0
synthesis flops, scan twins                     0          0       0   6,203   6,203   6,203         6,203   6,203   6,203
restructured logic (remap, clone)               0          0       0       0     701     877           959     959     959
tie cells                                       1          1       1       1       1       1             1       1       1
scan lockup latches                             0          0       0       4       4       4             4       4       4
scan enable buffers                             0          0       0     282     282     289           289     289     289
port buffers                                    0          0       0       0       0     645           645     645     645
repair buffers (rebuffer)                       0          0       0   2,724   2,921   2,929         3,374   3,374   3,374
slew buffers (load_slew)                        0          0       0       0     190     190           350     356     356
long-wire repeaters (wire, max_length)          0          0       0       0       0       0             0       0       0
hold buffers                                    0          0       0       0       2   1,430         1,666   2,129   2,129
clock tree buffers (clkbuf)                     0          0       0       0       0     270           270     270     270
clock trunk and delay buffers                   0          0       0       0       0       0             0       0       0
clock gate clones                               0          0       0       0       0       0             0       0       0
memories                                       10         10      10      10      10      10            10      10      10
tap and row end cells                           0      5,026   5,026   5,026   5,026   5,026         5,026   5,026   5,026
decap cells                                     0          0       0       0       0       0             0       0  46,398
filler cells                                    0          0       0       0       0       0             0       0  15,548
other                                           0          0       0       0       0       0             0       0       0
total                                      19,853     24,879  24,879  27,807  28,408  30,772        31,608  32,077  94,023
cells (no macros, taps or fill)            19,843     19,843  19,843  22,771  23,372  25,736        26,572  27,041  27,041
======================================  =========  =========  ======  ======  ======  ======  ============  ======  ======

Growth by class
---------------

The scan swap at global placement changes no count. 6,203 slice flops and 11,244 of the top's
11,254 take their scan twins, and the TAP's ten flops with asynchronous set and reset have none.
Sizing changes none either, though it leaves 4,079 and 2,935 synthesized cells on another drive
or threshold. The repairs take out 828 and 425 synthesized cells, and their rebuilding of logic
adds 959 and 420 new ones. At the top, placement gives the loads of the two synthesized tie cells
262 tie cells of their own, 256 of them holding memory inputs high. The routed counts grow as
follows.

=========================================  =======  =======
class, routed less synthesized             slice    top
=========================================  =======  =======
synthesis logic taken out                  -828     -425
restructured logic                         +959     +420
tie cells                                  0        +262
scan lockup latches                        +4       +18
scan enable buffers                        +289     +526
port buffers                               +645     +640
repair buffers (rebuffer)                  +3,374   +8,954
slew buffers (load_slew)                   +356     +6,589
long-wire repeaters                        0        +167
hold buffers                               +2,129   +12,793
clock tree buffers                         +270     +947
clock trunk and delay buffers              0        +61
growth                                     +7,198   +30,952
=========================================  =======  =======

The repeaters of the top follow its floorplan. Timing-driven global placement adds 11,178 repair
buffers at once, and of the 15,710 repeaters left in the routed top, 13,327 stand on nets that
reach a slice pin through buffers alone, since every bus runs between the slices and the spine.
The repair on global routes adds 5,165 slew buffers, 4,417 of them on nets at slice pins, while it
finds a dozen slew violations and 141 long wires there. By its own report it buffers nets that run
into or over the slices for sharper edges, so that switching neighbours cannot slow an edge past
the slice pins' slew limit.

Hold buffers and repeaters by path
----------------------------------

The script follows each hold buffer and repeater up its driver chain and down its load tree
through buffers alone. Where that meets no slice pin it looks through the logic ahead of the chain
for a slice pin, then asks whether the chain ends on scan inputs alone, and then whether it meets
a port. Each buffer counts once, under the first of these that fits.

=========================================  =========  ==============  ==========  ================
path, routed                               top hold   top repeaters   slice hold  slice repeaters
=========================================  =========  ==============  ==========  ================
from a slice pin, through buffers only     605        6,703           --          --
to a slice pin, through buffers only       0          6,624           --          --
from a slice pin, through logic            2,286      8               --          --
scan links                                 5,709      97              966         19
ports                                      4,016      229             1,163       1,302
registers only                             177        2,049           0           2,409
all                                        12,793     15,710          2,129       3,730
=========================================  =========  ==============  ==========  ================

The top's hold buffers build up over three repairs, with a margin of 5 ps at the clock stage,
-0.5 ps on the global routes and 8 ps on the extracted wires of the detailed route.

=========================================  =======  ============  ======
top hold buffers, by stage                 clock    global route  routed
=========================================  =======  ============  ======
from a slice pin, through buffers only     48       487           605
from a slice pin, through logic            518      1,659         2,286
scan links                                 1,887    2,595         5,709
ports                                      2,697    2,978         4,016
registers only                             83       122           177
all                                        5,233    7,841         12,793
=========================================  =======  ============  ======

The largest avoidable class
---------------------------

Leaving fill aside, hold buffers are the largest class that the layout adds, 12,793 at the top, a
fifth of its routed cells and two fifths of its growth. The largest part of them, 5,709, sits on
scan links, where one flop's output feeds the next flop's scan input with no logic between. We
think most of these can be avoided. The chains are stitched at global placement, before the tree
exists, in serpentine order within each clock domain, so a chain runs across the branches of the
140 clock gates. In the routed top 6,885 of the 11,228 flop-to-flop links join flops under
different clock gates (or one gated and one not). Of those, 4,590 carry hold buffers, 5,490 in all,
against 66 of the 3,471 links whose flops share a leaf buffer. The slice's links cross gates
as often (3,905 of 6,199), but only 769 of them needed a buffer, and its tree was built with no
skew allowed where the top's was allowed 20 ps. The routed stage's margin then adds most of them.
On the extracted wires the top missed hold at 145 endpoints, by 6.7 ps at worst and 8.4 ps in
total, and the repair to 8 ps of margin added 4,952 hold buffers, 3,114 of them on scan links.
Stitching each clock gate's flops as one run, or ordering the chains after the tree, should remove
most of the 5,709.

We had suspected that the top's registers, clocked late against the slices' mean, need hold padding
on the paths from the slices. That holds in direction but is smaller than we thought. The clock
stage aims the top's registers at the slice pins' arrival plus 296.7 ps, the largest figure of the
slice view's clock tree table. That lies 14 ps past the slice's latest register (283.0 ps at SS)
and 83 ps after its mean (213.3 ps), not the 135 ps we had assumed. Every hold buffer that meets a
slice pin sits on a path out of a slice into a top register, as a late capture clock would make
them, and none on a buffer chain into a slice pin. They are 2,891 in all, 605 through buffers alone
and 2,286 behind logic, or 23% of the top's hold buffers. The offset can explain no more than that
quarter, and aiming the top at the slices' mean would take the same 83 ps out of the hold slack of
the paths into the slices, where we found no hold buffers.

The 4,016 hold buffers at the top's ports, and 1,163 of the slice's 2,129, follow from the port
budgets, whose minimum delays of 0 ps count from the registers' mean clock arrival. We see no
cheap way around them while the flat timing still misses hold at the top's inputs.

Third layout pass
-----------------

The third layout pass, in its own record, took the causes above in turn. Chains ordered by
clock gate at the top, the top's registers clocked at the slices' mean insertion, and a hold
margin of 3 ps at the top's routed stage (the 8 ps stays in the slice, for flat timing) took the
top's hold buffers from 12,793 to 2,540. The bounded clock clusters took the slice's from 2,129 to
1,918, mostly at its input ports, whose late registers had needed padding. The same script on the
final databases of that pass (``make own-cell-growth CHECK_STAGE=final``):

=========================================  ============  ============  ===========  ===========
class, routed                              slice before  slice after   top before   top after
=========================================  ============  ============  ===========  ===========
repair buffers (rebuffer)                  3,374         3,330         8,954        9,105
slew buffers (load_slew)                   356           308           6,589        6,612
long-wire repeaters                        0             0             167          175
hold buffers                               2,129         1,918         12,793       2,540
clock tree buffers                         270           373           947          966
clock trunk and delay buffers              0             0             61           41
cells placed                               23,372        23,372        43,530       43,594
cells routed                               27,041        26,870        63,023       53,069
=========================================  ============  ============  ===========  ===========

=========================================  ============  ============  ===========  ===========
hold buffers, routed                       slice before  slice after   top before   top after
=========================================  ============  ============  ===========  ===========
from a slice pin                           --            --            2,891        1
to a slice pin                             --            --            0            1
scan links                                 966           1,234         5,709        90
ports                                      1,163         682           4,016        2,386
registers only                             0             2             177          62
=========================================  ============  ============  ===========  ===========

Ordering the chains by clock gate took the top's scan wire from 20.4 to 37.1 mm (measured on the
placed flops) and the links between gated branches from 6,670 to 139. The same order in the
slice took its scan wire from 11.7 to 29.5 mm. Its global route then had 20% of the die above
what detailed routing fills (15.7% before) and missed setup by 84 ps on the ``up_ready`` paths,
so the slice keeps the plain serpentine, and its scan links still carry 1,234 hold buffers.

The whole design is now 4 x 26,870 + 53,069 = 160,549 cells routed, and 4 x 23,372 + 43,594 =
137,082 placed, against the specification's corrected size of 111,495 before layout (4 x 19,853
+ 32,083), so layout adds 44%. Repair, slew and long-wire buffers make up 3,638 of the 7,027 cells
that it adds to each slice and 15,892 of the 20,998 that it adds to the top, and hold buffers
1,918 and 2,540. The largest class left is the top's 15,700 repeaters and slew buffers at the slice
pins, which follow the floorplan: every bus between a slice and the spine crosses a channel.

Not checked
-----------

The split by path follows nets and cells, not timed paths, and a buffer on a net that several
paths share counts once. The clock-gate figures of the scan links of the layout of commit 2b91ade
(6,885 links across gates and the rest) come from a one-off trace of both clock nets of every link,
which is not kept as a script. Whether sign-off needs the slew buffers that the repair adds for
coupling at the slice pins was not checked. The slice's 213.3 ps and 283.0 ps are its own
finish-stage figures at SS, and the 296.7 ps is what the top's clock stage printed in its log.
