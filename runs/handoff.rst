Hand-off views against the final layouts
========================================

The views are built from the final layouts of the third layout pass, and the chip will time and
clock ``dlc_top`` by them. These runs hold them against the flat netlists of both levels with
sign-off's extracted parasitics. They were made on the layouts of commit 175ae3f, which commit
2ff8bae rebuilt with the same final DEFs, in the order ``make own-checks own-bist-fault
CHECK_STAGE=final``, ``make handoff`` and ``make handoff-clocks handoff-compare``.


Views and read-back
-------------------

``make handoff`` took 15 to 17 minutes from an empty folder, four sessions at a time. It wrote 26 views
and read every one back (the summary of the read-back)::

   dlc_slice_SS.lib         PASS  cell dlc_slice, 1346 pins as the netlist's ports, 2692 arcs
   dlc_slice_SS.spef        PASS  every loaded net annotated, 6 drivers without a load
   dlc_top.gds              PASS  top cell dlc_top, 324 cells, dlc_slice merged and placed 4 times, drawn within the abstract's 539.136 x 358.83 um
   dlc_top.lef              PASS  read by the placer, one instance placed, every check passed
   dlc_top.v                PASS  53081 instances, 4 dlc_slice linked to dlc_slice_SS.lib, linked at SS, TT and FF
   dlc_top_func.sdc         PASS  SS setup 72.1 ps, hold 14.0 ps; TT setup 217.9 ps, hold 10.8 ps; FF setup 268.5 ps, hold 5.6 ps
   hand-off read-back PASS: 26 of 26 views read by the tools that use them

The first build took its SPEF from the ECO stage of the layout, and the top's model was written on
it. That extraction sets no resistance on the cut layers, and the hand-off's timing read the top's
func setup at SS as 54.1 ps against sign-off's 76.9 ps. The hand-off now extracts the final DEF
itself with the kit's rules and the via resistances of the platform's RC settings. Its SPEF equals
sign-off's apart from the date line (compared with ``diff`` on the slice), and the top's setup
reads 72.1 ps. The rest of the difference is the reference register of the port budgets, which
the hand-off's SDC fixes at SS and sign-off chooses again at each corner. The layout stages keep
their own extraction, so the slice's views that the top's layout read are unchanged.

The LEF read-back places the top in a scratch design, checks all 1,320 signal pins on the south
edge in the order of the integration notes' table and prints where each group lies. With two bits
of ``req_addr`` swapped in a small abstract it fails on that alone (``make handoff-bad``)::

   FAIL pin_order: 2 pins out of order, pin 4 from the west is req_addr[2], the table has req_addr[1]


Test hand-off
-------------

The chain definitions are traced from the final DEFs of both levels, through buffers, scan
flip-flops, lockup latches and each slice's own chains. The scan shift check on the final netlist
reads the same file, loads every chain 16 times with a pseudo-random sequence and checks each
listed cell and each unload::

   chain definitions PASS: 16 chains of 2252 to 2254 cells, 36056 in all, 34 lockup latches
   SCAN SHIFT PASS: 16 chains of 2252 to 2254 cells as dlc_top_scan.stil defines them, each of the
   36056 cells held its bit at 16 loads and every chain unloaded after its length at its inversion (2334 shifts)

The order matches the chain files that the placement stage wrote at stitching, cell for cell. A
copy of the file with two cells swapped in one chain, one inversion mark dropped, one chain's
inversion flipped and one cell moved between chains failed on exactly those five chains; that copy
was made by hand and is not kept. The kept bad cases are a small netlist whose definition is wrong
in five ways, and two small layouts whose chains dangle, loop, end on the wrong port or miss a
slice chain, which the tracer refuses.

The BIST vector file is 796 TCK cycles: reset, IDCODE, the start, a fixed wait of 262 cycles, the
status and the 432 result bits. Its generator reads the instruction codes and register lengths
from the TAP's RTL and stops if one is missing. The wait is twice the run's 2,581 core cycles at
20 core cycles a TCK cycle, plus three for the synchronizers; on the final netlist the shortest
wait that passed was 118 cycles. Replayed on the final netlist, every compared TDO bit matches,
and four planted faults each fail the file and are read back::

   NETLIST BIST PASS: 48 macros pass, 477 TDO bits compared over 796 TCK cycles (limit 2500)
   NETLIST BIST FAIL: macro 29 failed at address 0, 2 mismatching TDO bits
   NETLIST BIST FAIL: macro 29 failed at address 37, 5 mismatching TDO bits
   NETLIST BIST FAIL: macro 13 failed at address 200, 5 mismatching TDO bits
   NETLIST BIST FAIL: macro 46 failed at address 45, 6 mismatching TDO bits

The four failures are, in turn, a stuck read bit and stuck cells at rows 37, 200 and 45
(``make own-bist-fault``).

A stuck bit in each of the 48 macros in turn is reported for that macro alone
(``make own-bist-every-macro``, 6 minutes).


Liberty against flat timing
---------------------------

``make handoff-compare`` times the top's Liberty model and the flat top with its four slices at
every port, each in its own sta session, with the clocks and loads of the views' constraints,
propagated clocks and each clock kept apart from the others. Both sides get the same input slew,
18 ps at SS and 8.5 ps at FF (what the port budgets' ``BUFx4`` driver gives into a 2 fF port), and
the budgets' 5 fF load. For every input we take the setup requirement, counted back from the next
rising edge of its clock, and the hold requirement, and for every output the latest and earliest
clock-to-output time, each for a rising and a falling port. The limit is 5 ps on every arc, and a
positive difference means the model gives the larger figure. The run takes about four minutes, and
each flat session needs 2.2 GB.

On the layouts of release 1.1 (commit 02e9c0c), fourteen of the 10,300 arcs differ by more than
5 ps; on release 1.0's there were nine. The check passes only when each such arc stands in this
section on a line of its own, with the difference that the run measured, and the model errs on the
safe side for a neighbour (a larger setup or hold requirement, a later latest output or an earlier
earliest output). An arc over the limit that is missing here, quoted with another difference or on
the unsafe side, fails it, and so does a line here that no longer exceeds the
limit. The worst lines of each kind:

======  ===================  =====  ====  ========  =============  =======  ====  ========  =======
corner  kind                 arcs   over  worst ps  port           clock    edge  Liberty   flat
======  ===================  =====  ====  ========  =============  =======  ====  ========  =======
SS      setup                1283   3     +6.3      tap_tms        tck      rise  -116.9    -123.3
SS      hold                 1283   7     +17.0     csr_wdata[2]   csr_clk  fall  303.4     286.5
SS      clock to output max  1292   0     -1.1      rsp_data[209]  clk      fall  605.3     606.5
SS      clock to output min  1292   0     -1.5      rsp_data[209]  clk      fall  581.2     582.7
FF      setup                1283   0     +4.6      tap_tms        tck      fall  -88.0     -92.5
FF      hold                 1283   4     +8.6      csr_wdata[2]   csr_clk  fall  192.6     184.0
FF      clock to output max  1292   0     -0.8      scan_out[3]    clk      fall  462.6     463.4
FF      clock to output min  1292   0     -1.3      scan_out[3]    clk      fall  445.9     447.2
======  ===================  =====  ====  ========  =============  =======  ====  ========  =======

**Extraction.** The first run failed on two thirds of the arcs. The model was then written from the
layout's own extraction, the SPEF of the ECO stage, while flat timing reads sign-off's. Both use
the kit's rules, but sign-off sets the cut layers' resistance before it extracts and the ECO stage
does not. Over the top the ECO stage's file holds 224.7 pF of wire capacitance against sign-off's
211.4 pF, and 1% less resistance. Nearly every register port moved by the same few picoseconds: at
SS the request inputs needed 8.8 ps more setup on average in the model and 7.7 ps less hold, and
the write-back outputs left 5.8 ps earlier. The model was therefore optimistic for the neighbours'
hold at our inputs (by up to 13.5 ps) and for their setup at our outputs (by up to 14.1 ps).

We split the differences by timing two more sides with the same script, the flat netlist on the ECO
stage's extraction, and the top with its slices by their Liberty views on that extraction, which is
what the model writer sees. The first left 7 arcs over the limit at SS and 3 at FF, and the second
matched flat timing within 1.2 ps at both corners, so the slices' views took no part. The views are
now written from the hand-off's own extraction, which sets the cut layers' resistance from the
platform's RC settings and gives exactly sign-off's file (the same 211.4 pF). That leaves the group
below.

==========================  ============  ================================  ============  ==========================================
views written from          SS over 5 ps  SS worst                          FF over 5 ps  FF worst
==========================  ============  ================================  ============  ==========================================
the ECO stage's extraction  3190          +23.7 ps, setup ``req_data[68]``  3739          -14.8 ps, clock to output ``scan_out[14]``
the hand-off's extraction   6             +18.0 ps, hold ``csr_wdata[2]``   3             +9.1 ps, hold ``csr_wdata[2]``
==========================  ============  ================================  ============  ==========================================

**One signal on two inputs of a gate.** The remaining arcs are on ``csr_wdata[1]``,
``csr_wdata[2]``, ``tap_tms`` and ``wb_done``, and the same ports are the only ones that differ by
more than 3 ps between the model and the top with its slices by views on the same wires (with
``req_write`` there as well). Each of their paths crosses a gate that takes one signal on two
inputs: an ``AO332x1`` or ``OA332x1``/``OA331x1`` with ``A2`` and ``A3`` on one net, or an ``AO32x1``
with a signal and its inverse. The layout tool times such a gate differently from sign-off's timer,
and the model follows the layout tool. At 20 ps of slew its own report of the ``csr_wdata[2]`` hold
path runs through ``_44183_`` (``A2`` and ``A3`` on ``port_buffer_45_net``) at 23.5 ps for the gate
and -312.74 ps of slack, exactly the model's table entry. Sign-off's timer gives the same arc
41.2 ps and finds the worst hold at ``config_retry_wait[2]`` instead. Every arc of this group makes
the model ask for more setup or hold than flat timing does, so it errs on the safe side, by up to
18.0 ps at SS and 9.1 ps at FF. It would go only with the tied inputs, which synthesis of the frozen
RTL put there. On the layouts of release 1.1 fourteen arcs were over 5 ps, the largest
``csr_wdata[2]`` hold at +17.0 ps at SS, and on those of commit 4814040 three. The top was laid out
again (record "TAP status synchronizer behind a wrapper"), and on its layouts (commit 959dd3f) nine
arcs are over, all hold and all on the safe side. The fan-out of each of their ports holds a gate
with one signal on two inputs: for ``csr_wdata[0]``, ``[3]`` and ``[7]`` an ``AO332x1`` with
``A2``, ``A3``, ``B2`` and ``B3`` on the port's buffered net, three gates from the port, and for
``rsp_ready`` and ``tap_tms`` ``AO32x1``, ``AO32x2``, ``OA33x2`` and ``AO332x1`` gates one or two
gates from the port (a search of the final netlist's fan-out cones). The arcs' own paths were not
traced through them:

======  =====  ============  =======  ====  =======  ======  =======
corner  kind   port          clock    edge  Liberty  flat    diff ps
======  =====  ============  =======  ====  =======  ======  =======
SS      hold   csr_wdata[0]  csr_clk  fall  312.71   295.65  +17.1
SS      hold   csr_wdata[7]  csr_clk  fall  312.73   298.46  +14.3
SS      hold   csr_wdata[3]  csr_clk  fall  312.78   298.96  +13.8
SS      hold   rsp_ready     clk      fall  330.31   319.54  +10.8
SS      hold   tap_tms       tck      rise  291.05   282.51  +8.5
FF      hold   csr_wdata[0]  csr_clk  fall  194.19   185.90  +8.3
FF      hold   csr_wdata[7]  csr_clk  fall  194.25   187.13  +7.1
FF      hold   csr_wdata[3]  csr_clk  fall  194.24   187.22  +7.0
FF      hold   rsp_ready     clk      fall  202.50   195.58  +6.9
======  =====  ============  =======  ====  =======  ======  =======

**The flat timer's own model.** To see whether the other model writer would do better, we had
OpenSTA write the top's model at SS and at FF, one corner a session, from the hand-off's netlist,
the slice's hand-off views, the hand-off's extraction and the views' constraints, and ran the same
comparison on it (a trial on the views of release 1.0, not kept in make). At the inputs it agreed
within 2.5 ps at both corners, the tied-input arcs included. At the outputs it writes one delay
table an arc, the late one, so the earliest clock-to-output read up to 153.0 ps late (``fill_ready``
at SS), and the latest read up to 10.8 ps early (``scan_out[6]`` at SS). Both errors are on the
unsafe side for a neighbour, so the model of the layout tool stays.

======  =================  ====  ======================  =====================================
corner  kind               over  worst ps                port
======  =================  ====  ======================  =====================================
SS      setup and hold     0     +2.5 / -2.4             ``fill_last``
SS      clock to output    2584  -10.8 max, +153.0 min   ``scan_out[6]``, ``fill_ready``
FF      setup and hold     0     +1.4 / -1.4             ``fill_last``
FF      clock to output    1328  -9.2 max, +104.8 min    ``scan_out[6]``, ``req_ready``
======  =================  ====  ======================  =====================================

With the nine arcs of release 1.0 listed, the check passed on its layouts (10,291 of 10,300 arcs
within 5 ps, at d6524d3). On the first round of release 1.1 (commit f602c44) ten arcs were over.
With release 1.1's fourteen arcs listed it passed on the layouts of release 1.1 (10,286 of 10,300
arcs within 5 ps), and with three arcs listed on the layouts of commit 4814040 (10,301 of 10,304).
With the nine arcs above listed, it passes on the layouts of commit 959dd3f::

   liberty against flat timing PASS: 10295 of 10304 arcs at SS, FF within 5 ps, the other 9 on the safe
   side and each listed in runs/handoff.rst

Before the listing rule the check ended FAIL on the same arcs, and ``make release`` of release 1.0
ended with a non-zero status for that alone (record "Release 1.0"). Not compared: the TT model,
the model's tables away from the one slew and load used here, and mode-dependent timing, since
the model has no mode.


Clock insertion
---------------

``make handoff-clocks`` reads the slice alone and the flat top in the functional mode at SS and FF,
with sign-off's extraction and the clocks propagated. Each register counts midway between its early
and late arrival at its active edge, as for the port budgets, and arrivals count from the clock
port: the constraints' driving cell on the port (16.4 ps at the slice's ``clk``, 3 to 5 ps at the
top's at SS) is taken off. Clock gates and dividers are not counted, and memories are listed
apart. The figures below are from the layouts of commit 959dd3f.

=========  =======  ==========  =====  ===============================  ===============================
level      clock    sinks       count  SS earliest / mean / latest, ps  FF earliest / mean / latest, ps
=========  =======  ==========  =====  ===============================  ===============================
dlc_slice  clk      registers   6246   169.3 / 180.0 / 281.1            91.7 / 104.6 / 166.5
dlc_slice  clk      memories    10     135.5 / 175.6 / 217.6            76.0 / 109.6 / 140.4
dlc_top    clk      registers   36175  387.3 / 404.3 / 517.4            245.4 / 259.6 / 323.1
dlc_top    clk      of the top  11191  402.6 / 412.8 / 517.4            247.8 / 258.3 / 318.2
dlc_top    clk      of slices   24984  387.3 / 400.4 / 503.2            245.4 / 260.2 / 323.1
dlc_top    clk      memories    48     353.6 / 393.1 / 439.6            229.7 / 260.8 / 297.0
dlc_top    csr_clk  registers   69     418.4 / 418.7 / 419.5            242.8 / 243.0 / 243.3
dlc_top    tck      registers   490    380.9 / 385.6 / 398.0            227.5 / 233.8 / 242.5
=========  =======  ==========  =====  ===============================  ===============================

The slice's views stage states its mean insertion beside its timing views, 173.9 ps at SS and
104.5 ps at FF on the hand-off's extraction. That stage times the pin with an ideal clock edge and
without derates, and our figures differ from it by +6.1 ps and +0.1 ps. We did not separate the
two causes.

A neighbour's clock is balanced to the mean arrival at the registers that its interface touches,
those that the group's inputs reach or that reach its outputs through logic alone:

==========  =======  =========  =================  =================
group       clock    registers  SS mean (offset)   FF mean (offset)
==========  =======  =========  =================  =================
request     clk      680        409.9 (+5.7)       259.0 (-0.6)
response    clk      296        410.0 (+5.7)       257.1 (-2.5)
fill        clk      265        414.8 (+10.6)      260.1 (+0.5)
write-back  clk      396        414.1 (+9.8)       257.5 (-2.1)
miss        clk      45         413.1 (+8.9)       257.5 (-2.1)
registers   csr_clk  60         418.7 (-0.0)       243.0 (+0.0)
TAP         tck      11         385.0 (-0.6)       231.5 (-2.3)
==========  =======  =========  =================  =================

The offset is from the mean of all the clock's registers, which the port budgets count from. The
write-back data also leaves four write-back buffer memories directly, clocked at 377.1 ps (SS) and
238.2 ps (FF). All four runs pass. The slice takes about a minute and the flat top about six, four
sessions at a time.
