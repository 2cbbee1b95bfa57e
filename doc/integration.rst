latten-dlc integration notes
============================

``dlc_top`` is one channel's decompressed line cache, a hard block of 539.136 x 358.830 um that
abuts the channel's arbiter, decompression engine and compression engine on its south edge. The
controller places it four times, once for each memory channel. Inside, ``dlc_slice`` is placed
four times, in two columns of two, with the east column mirrored (MY) so that every slice's
ports face the spine between the columns.


Views
-----

Both levels are delivered with the same set of views, built by ``make`` from the repository.

=====================  ==================================================================
View                   Contents
=====================  ==================================================================
GDS                    ``dlc_slice`` and ``dlc_top``, the top with the four slices merged
LEF                    abstract of each level, pins, blockages to its top routing layer
Liberty                timing abstract of each level at the slow and fast corners
netlist                scan-inserted Verilog netlist of each level
chain definitions      the sixteen chains of ``dlc_top``, four of each slice, in order
SPEF                   extracted parasitics of each level
SDC                    one constraint file for each mode (func, bist, shift, capture)
BIST and TAP           the TAP instructions, data registers and result layout
=====================  ==================================================================

The TAP, BIST and register descriptions are in the interface document. Figures that rest on the
kit's typical-only SRAM models are estimates.


Placement and power
-------------------

The block routes on M1 to M7. M8 and M9 carry its power grid, and the chip's bumps stand on a
50 um grid over the whole block, VDD and VSS alternating. The block's share of the static drop is
1.8% of the supply at the full-bandwidth workload, with 0.6% more inside each slice, so the chip
level must leave the rest of its own budget for the bumps and the package. The slices are hard
partitions routed on M1 to M6 with supply pins up to M7. Plain channels between slices are 12 um
wide.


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

That is 1,320 pins. The block's port budgets assume a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF
load on each pin, with the external delays of the timing table in the specification.


Test
----

The sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]`` through top flip-flops and
chain ``i mod 4`` of slice ``i / 4``, with lockup latches at every change of clock domain and at
each slice boundary, so the chip's scan controller may clock them from one 10 ns source. In shift
all three clocks run at 10 ns. ``test_mode`` is 1 in shift and capture and ``scan_en`` is 1 only
in shift.

The block's TAP is self-contained. The chip may daisy-chain it with other TAPs or reach it
through a chip-level TAP, as long as ``trst_n`` can reset it without ``tck``. Memory BIST is
started and read through it, and a full session takes about 620 TCK cycles. BIST is refused
unless the block has been reset and has taken no request since, so the chip's test program
resets the core first.
