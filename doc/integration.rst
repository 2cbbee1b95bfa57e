latten-dlc integration notes
============================

``dlc_top`` is one channel's decompressed line cache, a hard block of 539.136 x 358.830 um that
abuts the channel's arbiter, decompression engine and compression engine on its south edge. The
controller places it four times, once for each memory channel. Inside, ``dlc_slice`` is placed
four times, in two columns of two, with the east column mirrored (MY) so that every slice's
ports face the spine between the columns.

The figures in these notes come from release 1.0 (tag ``v1.0``), whose ``make release`` rebuilt
the final layouts of commit 175ae3f byte for byte and ran every check and view named here on
them, unless a figure names another run (run record "Release 1.0").


Views
-----

``make handoff`` builds the views of both levels from their final layouts into
``build/handoff/dlc_slice/`` and ``build/handoff/dlc_top/``, and then reads each view back with
the tool that would use it. It takes the layouts as they stand and never runs a layout stage. In
the table ``LEVEL`` stands for ``dlc_slice`` or ``dlc_top``, ``CORNER`` for SS, TT or FF and
``MODE`` for func, bist, shift or capture.

========================  ==========  =================================================================
File                      Corners     Contents
========================  ==========  =================================================================
``LEVEL.gds``             all         layout of the final database, the top with the four slices merged
``LEVEL.lef``             all         abstract with the signal pins as placed, the supply pins on the
                                      top supply layer and every layer in use blocked over the block
``LEVEL_CORNER.lib``      SS, TT, FF  timing model of the routed block, with the LEF's footprint as area
``LEVEL.v``               all         scan-inserted netlist of the final database without fill, decap
                                      and tap cells, the top instantiating ``dlc_slice``
``LEVEL_CORNER.spef``     SS, TT, FF  parasitics of the final layout
``LEVEL_MODE.sdc``        all         the mode's constraints in one file
``dlc_top_scan.stil``     all         chain definitions of the sixteen chains, four of each slice, in
                                      order
``dlc_top_bist.vec``      all         BIST procedure through the TAP, one TCK cycle a line
========================  ==========  =================================================================

The timing models are written one corner a session, from constraints that set only the clocks
and a 5 fF load on each output. They leave out the ports' driving cell, which the model would
otherwise count into every arc, so the chip adds its own driver. The clock-tree paths of each
model carry the insertion delay down to the registers, for the top through the slices' own
models at the same corner.

The slice's supply pins are its M7 straps, with a few short stubs on M1, M2 and M6 at its west
edge. In the top's database the supply pins are only short pieces of the M8 straps at the die
edge, but the chip's bumps land on the grid over the whole block, so the top's abstract takes
its M8 and M9 straps as the supply pins instead.

ASAP7 has one set of extraction rules, so the three SPEF files of a level are copies of one
extraction. It is made from the final DEF with the kit's rules and with the via resistances of
the platform's RC settings, and it equals sign-off's extraction apart from the date line. Each
SDC is the mode's constraint file with everything that it sources folded in, written on the
hand-off netlist with the clocks propagated. The port budgets count from the register whose clock
arrival is nearest the mean at SS, and the file names that register as the reference pin of every
port delay.

Every view is read back as follows, and a view that cannot be read fails the target.

- OpenROAD reads the LEF with the kit's technology and cell LEFs and places one instance of the
  block in a scratch design. Every port of the netlist must have a pin of the same direction,
  signal pins must stay at or below the level's top routing layer (M6 for the slice, M7 for the
  top), the supply pins must reach the top supply layer (M7, M9) and every routing layer must be
  blocked over the whole block. The slice's signal pins must all be on its east edge. The top's
  must all be on the south edge in the order of the South edge pins section, whose table the
  check reads from this document. ``make handoff-bad`` shows the check failing on a small
  abstract with two bits of a bus swapped.
- KLayout reads the GDS. It must have one top cell of the level's name, drawn within the
  abstract, and no empty cell but the kit's memories. The top must place ``dlc_slice`` four
  times.
- OpenSTA reads, at each corner, the kit's and the macros' Liberty, the level's model, whose pins
  must match the netlist's ports, and the netlist, in which the top links the slices to their own
  model. The SPEF must annotate every net that has a load, and each mode's SDC must read without
  a warning.

The read-back also gives the worst slack of each mode from the hand-off files alone (in ps,
``make handoff`` on the final layouts). Bist and capture time as func does.

=========  ==============  ===============  ===============  ===============  ===============
Level      Mode            Setup at SS      Setup at SS      Hold at FF       Hold at FF
                           (hand-off)       (sign-off)       (hand-off)       (sign-off)
=========  ==============  ===============  ===============  ===============  ===============
slice      func            15.5             17.0             5.6              5.9
slice      shift           379.2            371.1            5.6              5.9
top        func            72.1             76.9             5.6              5.6
top        shift           445.5            433.0            5.6              5.6
=========  ==============  ===============  ===============  ===============  ===============

The parasitics are sign-off's, so the differences come from the reference register of the port
budgets, which the hand-off's SDC fixes at SS and sign-off chooses again at each corner.

The TAP, BIST and register descriptions are in the interface document. Figures that rest on the
kit's typical-only SRAM models are estimates.


Outline and pins
----------------

The block is a rectangle of 539.136 x 358.830 um with its origin at the south-west corner. It
routes signals on M1 to M7 and carries its power grid on M8 and M9. The slices inside are hard
partitions of 176.256 x 173.070 um, routed on M1 to M6 with their supply pins on M7, and the
plain channels between them are 11.8 um wide. Every signal pin stands on the south edge at the
foot of the spine, 84 nm (M5) or 70 nm (M7) deep, the two layers alternating from pin to pin. The
groups lie as follows along the edge (pin centres, from the LEF read-back of ``make handoff`` on
the final layout).

==========  ====  ======================
Group       Pins  From the west edge, um
==========  ====  ======================
request     339   178.236 to 225.036
response    268   225.168 to 262.140
fill        264   262.288 to 298.716
write-back  292   298.832 to 339.132
miss        39    339.280 to 344.528
core clock  2     344.700 to 344.848
registers   77    344.940 to 355.500
TAP         5     355.600 to 356.176
scan        34    356.316 to 360.848
==========  ====  ======================

The clock pins are ``clk`` at 344.700 um (M5), ``csr_clk`` at 344.940 um (M5) and ``tck`` at
355.600 um (M7). The order inside each group is given under South edge pins, and the read-back
fails if the abstract departs from it.


South edge pins
---------------

Every pin is on the south edge at the foot of the spine. From the west the groups follow each
other in the order below, and within each group the signals follow in the order listed, every
bus least significant bit first from the west. The first four groups are the wide channels, in
the order of the neighbours' pins, which do not move.

=====  ==========  =========================================================================  ====
Order  Group       Signals                                                                    Pins
=====  ==========  =========================================================================  ====
1      request     ``req_valid``, ``req_ready``, ``req_write``, ``req_addr``, ``req_id``,     339
                   ``req_data``, ``req_mask``
2      response    ``rsp_valid``, ``rsp_ready``, ``rsp_id``, ``rsp_write``, ``rsp_last``,     268
                   ``rsp_data``
3      fill        ``fill_valid``, ``fill_ready``, ``fill_id``, ``fill_data``, ``fill_last``  264
4      write-back  ``wb_valid``, ``wb_ready``, ``wb_addr``, ``wb_data``, ``wb_last``,         292
                   ``wb_done``
5      miss        ``miss_valid``, ``miss_ready``, ``miss_addr``, ``miss_id``                 39
6      core clock  ``clk``, ``rst_n``                                                         2
7      registers   ``csr_clk``, ``csr_rst_n``, ``csr_req``, ``csr_ack``, ``csr_write``,       77
                   ``csr_addr``, ``csr_wdata``, ``csr_rdata``
8      TAP         ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``                 5
9      scan        ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``                      34
=====  ==========  =========================================================================  ====

That is 1,320 pins. The budgets of each group are given under Port budgets.


Clocks and resets
-----------------

=============  ======  ===============  ==========================================
Clock          Period  Reset            Use
=============  ======  ===============  ==========================================
``clk``        1.0 ns  ``rst_n``        core
``csr_clk``    10 ns   ``csr_rst_n``    register port
``tck``        20 ns   ``trst_n``       TAP
=============  ======  ===============  ==========================================

The three clocks are asynchronous to each other, and in scan shift all three run at 10 ns.
The three resets are active low and may be asserted at any time. ``rst_n`` and ``csr_rst_n`` are
synchronized inside, so they need no timing relation to their clocks, but each clock must run
for at least three cycles while its reset is low. ``trst_n`` acts without ``tck``. At power-up
all three resets are asserted together.

``rst_n`` is also the channel reset of the block's three neighbours on the south edge, and the
block relies on these rules.

1. The arbiter drops its partial packets at ``rst_n`` and restarts at beat 0, so a write whose
   beat 0 was sent before the reset is not completed after it. Requests outstanding at the
   reset get no response.
2. The decompression engine drops every outstanding decompression at ``rst_n`` and sends no fill
   owed from before it. The epoch bit in ``miss_id`` and ``fill_id`` catches only a beat that is
   on the wires at the reset. After two core resets the epoch has its old value again and would
   accept an old fill, so dropping outstanding decompressions is a requirement, not an option.
3. The compression engine drops a partial group at ``rst_n``, restarts at beat 0 and sends no
   ``wb_done`` for a group written back before the reset.

``req_ready``, ``fill_ready``, ``rsp_valid``, ``miss_valid`` and ``wb_valid`` are low from the
third ``clk`` edge after ``rst_n`` falls until the block is ready again, at most 48 cycles after
``rst_n`` rises. A core reset loses the cache's dirty groups, so the controller must treat it as
a channel reset.


Clock insertion
~~~~~~~~~~~~~~~

The block has no clock output and no PLL, so the chip's clock tree must meet the block's own
trees at its clock pins. The tables give the arrival at the registers from each clock pin, in the
functional mode with sign-off's parasitics (``make handoff-clocks`` on the layouts of commit
959dd3f). The port budgets count from the mean, and the top's registers and the slices' are
balanced to each other.

=============  =========  ======  =======================  =======================
Clock pin      Sinks      Count   SS, ps (earliest /       FF, ps (earliest /
                                  mean / latest)           mean / latest)
=============  =========  ======  =======================  =======================
``clk``        registers  36,175  387.3 / 404.3 / 517.4    245.4 / 259.6 / 323.1
``clk``        memories   48      353.6 / 393.1 / 439.6    229.7 / 260.8 / 297.0
``csr_clk``    registers  69      418.4 / 418.7 / 419.5    242.8 / 243.0 / 243.3
``tck``        registers  490     380.9 / 385.6 / 398.0    227.5 / 233.8 / 242.5
=============  =========  ======  =======================  =======================

A neighbour's flip-flops that talk to one interface should be clocked at the mean arrival of the
block's registers on that interface:

==========  =========  =========  =========
Interface   Clock      SS, ps     FF, ps
==========  =========  =========  =========
request     clk        409.9      259.0
response    clk        410.0      257.1
fill        clk        414.8      260.1
write-back  clk        414.1      257.5
miss        clk        413.1      257.5
registers   csr_clk    418.7      243.0
TAP         tck        385.0      231.5
==========  =========  =========  =========

Every ``clk`` interface stands within 11 ps of the clock's mean at SS and within 3 ps at FF.
Inside a slice, ``clk`` reaches its registers at 169.3 / 180.0 / 281.1 ps (SS) and 91.7 / 104.6
/ 166.5 ps (FF) from the slice's pin.


Power-up and reset order
~~~~~~~~~~~~~~~~~~~~~~~~

1. Bring the supply up with ``rst_n``, ``csr_rst_n`` and ``trst_n`` low.
2. Start ``clk``, ``csr_clk`` and ``tck``. Each must run for at least three cycles while its reset
   is low, and ``trst_n`` clears the TAP without ``tck``.
3. Release the three resets in any order. ``req_ready`` and ``fill_ready`` rise within 48 ``clk``
   cycles of ``rst_n``, once the slices have walked their tags.
4. For memory BIST, start it through the TAP before the first request (see Test).


Port budgets
------------

Each interface has a budget, the share of its clock period that the chip-level logic outside the
block may take. The block meets its timing with these external delays at SS, with a
``BUFx4_ASAP7_75t_R`` driving each input and a 5 fF load on each output, and it needs no hold
margin outside (minimum external delay 0). Delays count from the mean clock arrival above.

==========  =============  ===========  =============  ==================
Interface   Ports          Clock        Period         External delay,
                                                       inputs and outputs
==========  =============  ===========  =============  ==================
request     ``req_*``      ``clk``      1.0 ns         400 ps
response    ``rsp_*``      ``clk``      1.0 ns         450 ps
fill        ``fill_*``     ``clk``      1.0 ns         500 ps
write-back  ``wb_*``       ``clk``      1.0 ns         400 ps
miss        ``miss_*``     ``clk``      1.0 ns         400 ps
registers   ``csr_*``      ``csr_clk``  10 ns          4.5 ns
TAP         ``tap_*``      ``tck``      20 ns          8.0 ns
scan        ``scan_*``     all three    10 ns (shift)  4.0 ns
==========  =============  ===========  =============  ==================

Clock uncertainty is 30 ps for setup and 8 ps for hold in every mode. ``rst_n``, ``csr_rst_n``
and ``trst_n`` have no budget, since each is synchronized inside or acts without a clock. The
worst setup slack at sign-off, over all ports and modes, is +76.9 ps at the top and +17.0 ps in
the slice, and hold at FF +5.6 ps and +5.9 ps (whole sign-off and ``--release`` run of each
level in release 1.0). The hand-off's timing models give the same budgets as arcs, and agree with flat
timing of the top within 5 ps on all but 9 of 10,300 port arcs, where the model asks for up to
18 ps more (run record "Hand-off views against the final layouts").


Power
-----

The chip's bumps stand on a 50 um grid over the whole block, 11 columns by 7 rows, with the first
at (19.568, 29.415) um. A bump carries VDD where its column plus its row is even, so VDD and VSS
alternate in both directions (39 VDD and 38 VSS bumps). Each bump lands on the M9 straps under a
16 um pad, and the M8 and M9 mesh of the block spreads its current down to the spine's rails and
the slices' M7 pins.

The supply currents below are at the typical corner (0.7 V), from sign-off's power check with
activity from the testbench run on the final netlist. The workload rows come from the whole
sign-off of both levels on the layouts of commit 959dd3f (run record "TAP status synchronizer
behind a wrapper"), over the full-bandwidth windows of the specification's Power section,
1,200 cycles each: at the top the window in which hits, fills and dirty write-backs run over all
four slices, in the slice the window in which slice 0 carries them alone. The whole block counts
each slice at its own run's figure. The BIST row is a power and IR run of the top on the same
layouts, read over the 2,320 ns in which March C- runs on all 48 memories, with the slices' own
figures taken off (run record "TAP status synchronizer behind a wrapper").

===================================  ========  ========
Run                                  Power     Current
===================================  ========  ========
workload, whole block                231.5 mW  331 mA
workload, one slice                  40.4 mW   58 mA
workload, top without its slices     69.9 mW   100 mA
BIST, top without its slices         49.0 mW   70 mA
===================================  ========  ========

The memories draw nearly the same in every run, because the kit's Liberty charges their energy on
every clock edge, so the difference lies in the logic. Figures that rest on the kit's typical-only
memory models are estimates.

The block's share of the static drop is 1.8% of the supply at the full-bandwidth workload, and
each slice's 0.6% more, so the chip must leave the rest of its own budget for the bumps and the
package. With the bumps above as the only sources, sign-off reads 1.297% on VDD and 1.596% on VSS
at the top, and 0.236% on VDD and 0.229% on VSS in the slice. The worst VSS point of the top is
the write-back buffer memory ``u_writeback_queue.g_macro[1]`` at the foot of the spine, which
stands under a VDD bump, so its VSS current reaches the nearest VSS bumps 40 to 50 um away over
the M8 and M9 mesh.


Staging memory abstract
-----------------------

The layout and the sign-off of the top read a corrected copy of the kit's ``fakeregfile_128x64``
abstract, not the kit's own. In the kit's abstract the 88 M4 supply bars start at x = 48 nm, 24 nm
from the signal pins on the west edge. The tech LEF asks 72 nm between such a bar and any wire,
so no wire can reach those pins cleanly. With the kit's abstract the top's router left 466 markers
(451 in sign-off's routing check), sign-off's DRC found 16 markers and LVS 3 shorts, all at the
pins of the four staging memories. The copy starts the bars at 96 nm, as the kit's
``fakeregfile_64x64`` does, and changes nothing else. With it both are clean.

This is an assumption about the memory, and the memory's supplier must confirm it before tape-out:
the real macro must keep its M4 supply shapes at least 96 nm from its pins, or the top must be
routed again on the supplier's abstract. The memory has no layout in the kit, so no GDS shape
depends on the copy. The copy is written by ``flow/common/macro_abstract.tcl``, which stops with
an error when the kit's abstract no longer has exactly the 88 bars at 48 nm that it assumes.


Test
----

Scan
~~~~

The sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]`` through top flip-flops and
chain ``i mod 4`` of slice ``i / 4``, with lockup latches at every change of clock domain and at
each slice boundary, so the chip's scan controller may clock them from one 10 ns source. They
hold 2,279 to 2,281 cells each, 36,486 in all, with 34 lockup latches. The chain definitions
(``dlc_top_scan.stil``) are traced from the final layouts by ``make handoff``. For each chain
they give its ports, its length, its cells in shift order with their flat instance names and
inversions, the positions of its lockup latches and its clocks. Every chain but 2, 5, 11 and 13
unloads inverted.

The test setup is held through shift and capture:

============================  ===========================================================
Input                         Value
============================  ===========================================================
``test_mode``                 1 in shift and capture, 0 in mission mode
``scan_en``                   1 in shift, 0 in capture
all three clocks              10 ns, in phase, rising at 5 ns, with inputs changed at 0 ns
                              and outputs strobed at 4 ns
``rst_n``, ``csr_rst_n``,     0
``trst_n``
``tap_tms``                   1
other inputs                  0
============================  ===========================================================

The scan shift check on the final netlist (``make own-scan-shift CHECK_STAGE=final``) reads the
same file. It loads each chain 16 times and checks every listed cell at its position and every
unload at its length and inversion, so the definition handed over is the one that was simulated.

Memory BIST
~~~~~~~~~~~

The block's TAP is self-contained. The chip may daisy-chain it with other TAPs or reach it
through a chip-level TAP, as long as ``trst_n`` can reset it without ``tck``. BIST is started and
read through it. BIST is refused unless the block has been reset and has taken no request beat
since, so the chip's test program resets the core first.

The BIST procedure is handed over as a vector file (``dlc_top_bist.vec``), one TCK cycle a line,
which the build generates from the TAP's RTL. It resets the TAP, reads IDCODE, starts BIST, waits
262 TCK cycles in Run-Test/Idle, reads BIST_STATUS and shifts out BIST_RESULT, 796 TCK cycles in
all at a 20 ns ``tck`` with ``clk`` at 1.0 ns. The interface document (TAP, BIST on a tester)
gives its steps, the cycles of every macro's result field and what a failing part shows. The
netlist BIST check (``make own-bist CHECK_STAGE=final``) replays the same file on the final
netlist, where all 48 memories pass, and ``make own-bist-fault`` plants a stuck bit at row 0 and
stuck cells at rows 37, 200 and 45, each read back as its macro and row. The testbench's RTL run
measures 605 TCK cycles from the start instruction to the last result bit when it polls
BIST_STATUS.


Open items
----------

- The staging memory's abstract is an assumption until its supplier confirms it (above).
- Memory timing, power and drop rest on the kit's typical-only memory models, derated by 10%.
- Hold margins are thin at FF, +5.9 ps in the slice and +5.6 ps at the top, also in flat timing.
- The top's timing model asks for up to 18 ps more setup or hold than flat timing on nine arcs of
  ``csr_wdata[1]``, ``csr_wdata[2]``, ``tap_tms`` and ``wb_done``. It errs on the safe side.
