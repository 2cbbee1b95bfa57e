Buffers left by scan stitching: two relayouts that did not sign off
===================================================================

The final layouts of release 1.0 hold 32 buffers whose outputs drive nothing, 4 in each slice and
16 at the top. Flat timing lists them among the drivers without a load (record "Third layout
pass"). We removed them at their cause and laid both levels out again twice. The first relayout
failed the top's slew limit at one output of every slice, which showed that the slice's outputs
had no slew limit at all. The second, with that limit, passed slack and slew at both levels but
missed the slice's port skew. The layout steps are back to those of the release, whose layouts
stay signed off, and the three changes wait for a layout pass that also holds port skew. RTL and
synthesis were not changed, and synthesis gave the release's netlists in both trials.

Dead buffers
------------

The RTL ties each scan output low until the chains are stitched. In the slice, synthesis drives
``scan_out[0]`` to ``scan_out[3]`` from one ``TIELOx1`` through four ``BUFx2`` cells. When the
stitching step frees a chain's end, it disconnects the port or pin and deletes the old net if
nothing reads it any more, but it deletes only a tie cell that drives that net directly. A buffer
in between stays, with an open output, and keeps the tie cell alive. At the top the freed ends are
the slices' ``scan_in`` pins, so its 16 buffers stand on those nets.

The trial step followed an unread net back through buffers and removed each buffer and tie cell
that drove only it, never a port's net (commit 334c5ba). Both relayouts had no buffer without a
load, and the hand-off's read-back then listed only unused input ports and full-adder carry
outputs as drivers without a load.

Hold after the ECO's clock buffers
----------------------------------

In the first relayout of the slice the ECO stage (record "ECO stage") found two registers more
than 40 um from their leaf buffers and gave each a buffer. One of them captures a scan link, and
the buffer clocked it 18.7 ps later, which took that link from +8.1 ps to +4.9 ps of hold at FF.
The stage decides whether to repair hold from the timing before its edits (+8.1 ps, above the
slice's 8 ps margin), so it left the new miss alone, and a quick sign-off run read +4.9 ps. The
trial judged hold after the clock buffers and the setup repair instead (commit d49285a). The
repair to 8 ps then added 1,264 hold buffers, because it pads every endpoint under the margin. In
the second relayout the clock buffers left hold at +8.1 ps and the stage added none.

First relayout: slew at the slices' outputs
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit d49285a, on a build that this machine had
started empty, passed the slice (setup +15.8 ps, hold +10.0 ps) and failed the top on one check::

   FAIL  electrical   17 of 25 items passed, 897 s
           fail slew/func/SS: 8 pins over; worst u_slice2/up_data[101] 0.3592 ns (at most 0.32), wire23566/A 0.3592 ns (at most 0.32)
           fail slew/func/TT: 8 pins over; worst u_slice2/up_data[101] 0.3305 ns (at most 0.32), wire23566/A 0.3305 ns (at most 0.32)
   SIGNOFF FAIL dlc_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The same pin failed in each of the four slices, 0.355 to 0.359 ns at SS, and with it the repair
buffer that the top put 2 to 3 um away. The slew is made inside the slice. There ``up_data[101]``
was driven by a ``BUFx3`` that timing repair had placed 137 um from the pin, and the top adds only
a few microns of wire and one buffer input. The slice's constraints give its outputs a 5 fF load
but no slew limit, and a port has no limit of its own, so neither the slice's repair nor its
sign-off judges the slew at an output. At the top the pin feeds a cell input, whose 0.32 ns limit
applies. Release 1.0 has the same weak spot: its top's worst slew is at ``u_slice0/up_data[101]``
too, 0.292 ns, which passes with 28 ps to spare. Half of the slice's 696 outputs are driven from
more than 20 um inside. The own checks of this run were stopped after the layout and SLVT checks,
when the layouts went back.

Second relayout: the outputs' slew limit
----------------------------------------

The second trial gave every output of the slice the cells' own limit (``set_max_transition 320``
on all outputs in the slice's port constraints), in a clone of its own. Synthesis gave the same
netlist with it. A run of the slack and electrical checks on both levels passed: the slice's worst
slew was a scan enable leaf at 0.317 ns and the top's worst 0.220 ns, with no slice output among
the worst. The whole sign-off of the slice then failed on port skew::

   FAIL  clocks       17 of 20 items passed, 1074 s
           fail port_skew/func/SS/clk: 0.059897 ns (at most 0.05), g_data_ram[6].u_data_ram.u_analyzer.mismatch_stage[15]$_SDFFE_PP0P_/CLK at 0.276, mean 0.2161; 29 of 2075 port registers over
   SIGNOFF FAIL dlc_slice (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst of the 29 is a BIST analyzer stage behind a data memory, whose outputs leave the slice
as ``bist_result``, clocked 60 ps after the mean. This tree reached the slice's registers at 173.5
to 280.0 ps at SS in the layout's own timing, against 145.6 to 262.0 ps in the first relayout.
We did not list the other 28. At TT and FF the same register stays within the limit (41.4 and
31.0 ps). The lock check reads not applicable in that clone only, which holds no copy of the
locked limits beside it.

The top's whole sign-off on that relayout passed every check but one: setup +42.8 ps, hold
+6.8 ps, port skew 27.1 ps and worst slew 0.220 ns. The levels check failed, as it must while
the slice fails. The own checks of that run were stopped after the top's sign-off.

Figures
-------

Flow figures are the layout's own, at SS for setup and FF for hold, with its uncertainties.
Sign-off figures are worst over all modes.

==============================  =========  ===========  ===========  =========  ===========  ===========
figure                          slice 1.0  slice, 1st   slice, 2nd   top 1.0    top, 1st     top, 2nd
==============================  =========  ===========  ===========  =========  ===========  ===========
flow setup WNS after the ECO    +13.0 ps   +14.8 ps     +15.4 ps     +54.3 ps   +38.5 ps     +16.4 ps
flow hold WNS after the ECO     +8.1 ps    +8.2 ps      +8.1 ps      +5.7 ps    +6.9 ps      +7.0 ps
cells routed                    26,870     27,468       27,851       53,069     55,228       51,823
buffers without a load          4          0            0            16         0            0
router markers                  0          0            0            0          0            0
sign-off setup                  +17.0 ps   +15.8 ps     +14.8 ps     +76.9 ps   +58.2 ps     +42.8 ps
sign-off hold                   +5.9 ps    +10.0 ps     +6.9 ps      +5.6 ps    +6.6 ps      +6.8 ps
worst slew at SS                0.308 ns   0.308 ns     0.317 ns     0.292 ns   0.359 ns     0.220 ns
port skew at SS                 29.8 ps    passed       59.9 ps      35.6 ps    passed       27.1 ps
sign-off result                 PASS       PASS         FAIL         PASS       FAIL         FAIL, levels
==============================  =========  ===========  ===========  =========  ===========  ===========

What stands
-----------

Commit 5c2fd8e puts the layout steps and the slice's constraints back as they were for release
1.0. With those same steps (commit e7618ec, after the first trial), ``make pnr-final`` on this
machine rebuilt both final DEFs and GDS files of the release byte for byte (DEF md5 cde20779 and 85c93d97, GDS 81cc51f3 and 3fcf2672). The three
changes are in commits 334c5ba, d49285a and 549be63. The next layout pass should take all three
and hold the slice's port registers, the analyzer stages among them, to the mean of its tree.
