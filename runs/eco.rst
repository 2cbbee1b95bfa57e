ECO stage
=========

Each level ends with an ECO stage on its routed database (``flow/dlc_slice/eco.tcl``,
``flow/dlc_top/eco.tcl``, with the shared steps in ``flow/common/eco.tcl``), run by ``make`` as the
stage ``9_eco`` after fill and extraction. It writes the final database, the DEF that the GDS is
streamed from, and the parasitics that the slice's views are written from, so ``make signoff``
always passes through it.

The stage reads the routed design with its own extracted parasitics and times it in both modes at
SS and FF. Fill comes out, and the pins of every routed net are noted. Then it mends what is left:

- a register clock pin more than 40 um from its leaf buffer (the tree's clusters span 40 um at
  most) gets a buffer beside it, so that only a sink moved after the tree is caught;
- slew, capacitance and fanout misses are repaired;
- setup is repaired to a margin of 15 ps by sizes and threshold swaps only;
- hold is repaired only when an endpoint misses the level's margin (8 ps in the slice, 3 ps at the
  top).

New and resized cells are legalized while every other cell is locked. Each net whose pins changed,
moved or were added loses its wires, and the router routes those nets again around the others.
The stage then fills, checks and extracts again, and writes ``eco.rpt`` with what it changed and
the timing before and after.

Trial on the layout of commit 2b91ade
-------------------------------------

The first version of the stage ran on the slice of the second layout pass, whose tree left one
register 47 um from its leaf buffer (66.2 ps of clock slew at TT in sign-off). It found 16 leaf
nets with sinks beyond 40 um, buffered them and routed 3,388 nets in under a minute with no router
marker. Two things in that run were wrong and are now left out:

- Two of the far sinks were clock gates. A buffer ahead of a gate delays its whole branch, and
  hold repair then added 1,357 buffers. Only flops and latches are buffered now.
- With no endpoint below the margin, hold repair still padded 1,661 endpoints that met hold
  narrowly and added 1,253 buffers. Hold is now repaired only when the margin is missed.

Final layouts
-------------

The tree now bounds its clusters at 40 um (the record "Third layout pass"), and the stage finds no far
sink at either level.

=====================  ================  ================
eco.rpt                dlc_slice         dlc_top
=====================  ================  ================
cells added            0                 26 (21 BUFx5, 5 BUFx3)
cells resized          0                 1
far clock sinks        0                 0
nets routed again      0                 52
setup WNS, SS          +13.0 ps          +54.3 ps
hold WNS, FF           +8.1 ps           +5.7 ps
router markers         0                 0
=====================  ================  ================

In the slice the setup repair found three endpoints under its 15 ps margin (the worst at
+13.0 ps) but no size or threshold swap that it judged worth its area, and no hold endpoint
missed 8 ps, so the stage changed nothing and wrote the routed layout as the final one. At the
top the design repair found one long wire and 24 nets into or over the slices whose edges it
sharpened, with 26 buffers in 25 nets. The 52 nets touched were routed again, and the router's
first pass left 6 markers that its next passes cleared. Setup and hold were unchanged by it.
Sign-off's DRC and LVS on both final layouts are clean (the sign-off excerpts of both levels in the run folder).
