Spare cells
===========

Both levels now carry spare groups for a metal-only ECO on the next release (specification, Spare
cells). We laid them out on release 1.0's synthesis netlists, unchanged, with trial layout steps on 4
threads that held the spare-cell steps now in commit f602c44 but not yet its port-register band:
the slice to its final layout, the top through its clock stage. The
runs without spares are the layout steps of commit e80f888 on the same netlists on this machine.
Their placed slice was release 1.0's byte for byte, and their final slice has release 1.0's
figures. The spares keep their count and spacing, and every repair leaves them alone. With release 1.0's
layout steps the slice with spares misses sign-off's port skew at SS, as the relayout without
spares of record "Buffers left by scan stitching" did. The layouts of this pass, which also hang
the memories' clocks differently, pass it (section "On the layouts of this pass" below, and record
"Slice boundary, port skew and the changes held back since 1.0").

Counts and spacing
------------------

=====  ==========  =======  ===================  ======  =====  ===============  =======
Level  Placeable   Pitch    Tiles                Groups  Cells  Farthest point   Limit
=====  ==========  =======  ===================  ======  =====  ===============  =======
slice  16,897 um²  26.5 um  7 x 7, 24.9 x 24.6   43      473    24.9 um          29.2 um
top    63,504 um²  36.4 um  6 x 10, 31.1 x 35.8  60      660    36.0 um          40.0 um
=====  ==========  =======  ===================  ======  =====  ===============  =======

The farthest point is the same on every layout that we checked, because legalization moved no
spare cell by more than 3.1 um in the slice and 2.8 um at the top. The layout check on the placed
layouts (``make own-layout``) gives::

   PASS spare_groups 43 groups of 11 cells, 473 spare cells against 23384 other standard cells (2.02%)
   PASS spare_ties   every spare input tied low within its group, no output read, every spare flop on ungated clk and off the chains
   PASS spare_reach  farthest of 32719 placeable points 24.9 um from a spare group at (174.5, 148.1) (at most 29.2)
   PASS spare_groups 60 groups of 11 cells, 660 spare cells against 43620 other standard cells (1.51%)
   PASS spare_ties   every spare input tied low within its group, no output read, every spare flop on ungated clk and off the chains
   PASS spare_reach  farthest of 118953 placeable points 36.0 um from a spare group at (300.9, 35.8) (at most 40.0)

The slice's final layout and the top's clocked layout pass the same items. The chains keep their
lengths, 1,550 to 1,551 flops in the slice and 2,252 to 2,254 at the top, and the chain
definitions of the placed layouts (``make build/checks/placed/dlc_top_scan.stil``) read
``16 chains of 2252 to 2254 cells, 36056 in all``. The writer of commit e80f888 fails on the same
layouts, because it counts the spare flops as scan flops::

   FAIL 43 of the slice's 6246 scan flops are on no chain
   FAIL 60 of the top's 11304 scan flops are on no chain

The scan shift simulation of the placed netlists (``make own-scan-shift CHECK_STAGE=placed``)
passes with the spare flops in them::

   SCAN SHIFT PASS: 16 chains of 2252 to 2254 cells as build/checks/placed/dlc_top_scan.stil defines them, each of the 36056 cells held its bit at 16 loads and every chain unloaded after its length at its inversion (2334 shifts)

The early sign-off of the slice's global placement, which CI runs, passes its placement,
exceptions, constrained and sdc checks.

The bad case fails all three spare items (``make check-scripts``)::

   FAIL spare_groups group 1 lacks tie_high, 2 groups, not 43
   FAIL spare_ties   spare_0_flop is clocked behind u_gate, spare_1_flop/SI is not tied to spare_1_tie_low, spare_1_nand/B is not tied to spare_1_tie_low
   FAIL spare_reach  farthest of 218 placeable points 102.6 um from a spare group at (113.4, 1.2) (at most 29.2)

Utilization and timing
----------------------

Timing is the flow's own report at SS (setup) and FF (hold). Cells include the spares and, from
the clock stage on, their clock buffers (49 in the slice, 82 at the top).

==========================  ===========  =============  =========  ===========
Figure                      slice, none  slice, spares  top, none  top, spares
==========================  ===========  =============  =========  ===========
placed cells                23,372       23,857         43,594     44,280
placed utilization          53.12%       53.29%         68.09%     68.13%
placed setup WNS            +29.5 ps     +35.4 ps       +105.9 ps  +113.1 ps
placed hold, before repair  -6.4 ps      -7.0 ps        -5.5 ps    -5.1 ps
clock stage setup WNS       +26.6 ps     +20.3 ps       +54.8 ps   +69.0 ps
clock stage hold            +6.5 ps      +7.5 ps        +6.5 ps    +6.0 ps
clock stage cells           25,868       26,318         47,056     47,467
final setup WNS             +13.0 ps     +16.3 ps       --         --
final hold                  +8.1 ps      +6.3 ps        --         --
final cells                 26,870       27,367         --         --
final utilization           54.32%       54.52%         --         --
==========================  ===========  =============  =========  ===========

The spares take 0.17 points of the slice's utilization at placement and 0.20 in the final layout,
which stays inside the layout check's 51% to 55%. The slice's limiting paths stay the ``up_ready``
fan-out into ``up_data``. Its final hold is below the 8 ps margin because the ECO stage buffered
two registers of gated branches that stood more than 40 um from their leaf buffers (none without
spares), and it decides on hold repair from the timing before those buffers (+8.1 ps), the
weakness that commit d49285a mends.

Sign-off on the final slice
---------------------------

``signoff run signoff/dlc_slice.toml --only slack,clocks,electrical`` on the final slice::

   PASS  electrical   25 of 25 items passed, 443 s
   PASS  slack        72 of 72 items passed, 445 s
   FAIL  clocks       17 of 20 items passed, 1796 s
           fail port_skew/func/SS/clk: 0.060365 ns (at most 0.05), g_data_ram[4].u_data_ram.u_analyzer.mismatch_stage[1]$_SDFFE_PP0P_/CLK at 0.2748, mean 0.2144; 21 of 2076 port registers over
   figures: period_ns=1 setup_slack_ns=0.026375 hold_slack_ns=0.000466

The same item fails in bist and capture, and passes at TT and FF. The registers over the limit are
BIST analyzer stages behind the data memories, the ones that failed in the second relayout of
record "Buffers left by scan stitching" (59.9 ps). None of their leaf nets carries a spare flop's
buffer, so the groups move them only through the placement that the tree is built on. Release
1.0's tree holds them at 29.8 ps. Sign-off's hold slack is +0.5 ps against the release's +5.9 ps.

The spare flops' clock
----------------------

We clocked the spare flops in five ways, each from the same netlists, in trial layout steps that
were not kept as commits. The first hung each flop by a buffer at the leaf level before the clock
stage's repair, and two copies of it had one line of the slice's clock stage changed. One left the
flops on ``clk`` for the tree builder, the other left them unclocked to show what the placement of
the groups alone costs. The fourth joined each flop to its nearest register's leaf net by a bare
wire after the repair, and the fifth, the step now in the flow, does the same through a buffer
beside that register.

===============================  ======  =====  ======  ======  =====  ======  =========================
\                                Clock stage            Final
-------------------------------  ---------------------  ---------------------  -------------------------
Spare flops, slice               Setup   Hold   Cells   Setup   Hold   Cells   Sign-off clocks
===============================  ======  =====  ======  ======  =====  ======  =========================
no spares                        +26.6   +6.5   25,868  +13.0   +8.1   26,870  passes in release 1.0
on ``clk`` for the tree builder  -18.4   +6.8   27,107  --      --     --      not run
a buffer at the leaf level       +1.0    +7.4   26,632  -0.5    +7.1   27,971  not run
left unclocked                   +20.3   +7.6   26,269  --      --     --      not run
bare wire after the repair       +20.3   -1.6   26,280  +10.9   +8.1   26,721  slew and port skew fail
buffer beside the register       +20.3   +7.5   26,318  +16.3   +6.3   27,367  port skew fails
===============================  ======  =====  ======  ======  =====  ======  =========================

Left to the tree builder, the flops in the memory channels became the tree's latest sinks
(``spare_12_flop`` at 283.0 ps at SS), and the registers' mean arrival moved from 217.3 to 241.0
ps. The clock gates of the input stage then missed setup from the ports
(``u_input.u_beat1_gate.u_icg/ENA``, -18.4 ps). With a buffer each, fed from the net above the
nearest leaf buffer as the memories are, the buffers' wires loaded the tree's upper nets, and the
final slice missed setup by 0.5 ps. Joined after the clock stage's repair, the flops leave the tree
and its repair as they are without them. By bare wires, though, they slowed their leaves, and
sign-off's clocks check of that final slice read::

   fail slew/func/TT: 70.722 ps (at most 60), spare_5_flop/CLK; 36 of 6250 pins over
   fail port_skew/func/SS/clk: 0.079767 ns (at most 0.05), g_data_ram[4].u_data_ram.u_analyzer.mismatch_stage[1]$_SDFFE_PP0P_/CLK at 0.2949, mean 0.2151; 40 of 2076 port registers over

That run also passed placement, structure and equivalence with the spares in the netlist. With a
buffer beside the tapped register the leaf sees one more pin, and the slew passes. The flops stand
within 60.6 um of a register of their leaf in the slice and 128.0 um at the top, and 6 and 22 of
them have the second buffer.

Repairs leave the spares alone
------------------------------

Every repair that ran reports the spare groups' tie outputs and leaves them, as in::

   [WARNING RSZ-9918] 43 constant output(s), such as spare_0_tie_low/L, hold too many pins or too much wire and were left so.

The cell count by class (``scripts/cell_growth.tcl`` on the stage databases) holds 473 spare cells
in every slice column from ``3_global`` to ``9_eco`` and 660 in the top's from ``3_global`` to
``5_clock``. The layout check finds every spare on its planned cell in the final slice, the free
flop included. The slice's ECO stage changed no spare. The equivalence checker proved the placed
slice, spares included, equal to its RTL (``make equiv-placed``: EQUIVALENT), with the spare flops
as free registers.

On the release's layouts
------------------------

The layouts of release 1.1 (commit 02e9c0c, record "Slice boundary, port skew and the changes
held back since 1.0") carry the same 43 and 60 groups with the flow's steps, together with the
slice's port-register band and its memories' new clock feeds. A spare group that reaches into
the band joins the band's group until the legalization stage removes it, so the legalizer leaves
it in place. ``make signoff SIGNOFF_FLAGS=--record`` on those layouts gave SIGNOFF PASS on both
levels, with the slice's port skew at 26.1 ps and its clock slew at 52.8 ps at TT, and the top's
at 24.7 ps and 41.9 ps. The layout check on the final layouts reads::

   PASS spare_groups 43 groups of 11 cells, 473 spare cells against 28334 other standard cells (1.67%)
   PASS spare_reach  farthest of 32719 placeable points 24.8 um from a spare group at (174.5, 49.8) (at most 29.2)
   PASS spare_groups 60 groups of 11 cells, 660 spare cells against 51168 other standard cells (1.29%)
   PASS spare_reach  farthest of 118953 placeable points 35.7 um from a spare group at (300.9, 35.2) (at most 40.0)

and ``spare_ties`` passes at both levels. The slice fills 54.9% of its core, of which the spare
cells take 0.18 points (53.3 um²). The first round of this release (commit f602c44) had the same
groups and failed the slice's utilization at 55.2% (record "Slice boundary", Utilization and
hold).

Not checked
-----------

In the trials on release 1.0's netlists above, the top was not routed, and neither level had a
whole sign-off run with spares; flat timing, the BIST simulation of the netlists and ``make ci``
were not run on them. The release's layouts had all of these (section above), and the release
run from a clean checkout is in record "Release 1.1".
