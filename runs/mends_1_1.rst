Fill position, response grant and BIST capture
==============================================

Three faults of the RTL were found on release 1.1, and the static drop was judged on a lighter
load than the specification names (record "Power and IR drop at the full-bandwidth workload"). We
mended all four in one pass, so that the design was laid out once more. Only the top's RTL
changed, so the slice synthesizes to the same netlist and its layout came out byte for byte as
release 1.1's (DEF md5 c42dec5e). The top was laid out again from synthesis.

The faults
----------

=====================  ==============================================  ==============================================
Fault                  Cause                                           Mend
=====================  ==============================================  ==============================================
Fill beat held across  The fill receiver kept one beat position for    The position follows only the beats that are
a core reset           every fill and moved it on every accepted       written (``dlc_fill_receiver``), so a dropped
                       beat, dropped ones too. A beat left on the      beat changes nothing.
                       wires at the reset was dropped after it, and
                       the next fill was written one staging row on,
                       so each line came back with its halves from
                       the wrong beats.
Response grant         The merge grants a slice a cycle ahead, four    The grant is offered in the fifth cycle too
                       cycles after its lookup. A lookup that enters   unless the beat is there, a slice that has
                       the slice on a maintenance cycle answers a      just sent a last beat is guessed only when no
                       cycle later, so the grant lapsed and the beat   other beat is predicted, and the round-robin
                       waited a cycle for one of its own. Half the     pointer moves past a slice while it holds the
                       unloaded read hits took 9 cycles, and hits to   grant (``dlc_response_merge``). No stage was
                       one slice ran at 2.667 cycles a line.           added and ``rsp_ready`` to the slices stays a
                                                                       register.
BIST capture at a      The core reset cleared done and every result    ``rst_n`` clears the TAP's synchronizers of the
core reset             on one edge, while the TAP's synchronized done  BIST status as it falls, two clock edges before
                       stayed high for up to two more TCK edges, so a  the core clears its status, and the TAP reads a
                       capture could read done with every macro        copy of the results that the BIST sequencer
                       passing.                                        loads as done rises and changes at no other
                                                                       time (``dlc_tap``, ``dlc_bist_seq``).
=====================  ==============================================  ==============================================

Each fault has a test in the testbench, written from the specification. With the new testbench and
the RTL of release 1.1 (``git checkout 3a75f23 -- rtl/`` in a clean clone, then ``make bench``)
four runs fail, and with the mended RTL all twelve pass::

   workload     32 of 64 unloaded read hits took other than 7 or 8 cycles (32 x 7, 32 x 9)
   directed     hit rate reads_one_slice: 2.667 cycles per line, limit 2.0
   directed     hit rate reads_sixteen_each_slice: 2.431 cycles per line, limit 2.0
   directed     hit rate reads_round_robin: 2.004 cycles per line, limit 2.0
   reset_core   read id 23 line 00003c1d00 ... beat 0: expected 54e29c15..., seen f74e3a2e...
   bist_fault   BIST_STATUS captured 0010 with rst_n falling -41.8 ns from Capture-DR, expected
                0110 from the run or 0000 after the reset

=============================  ================================  =========================================
Test                           Run                               What it checks
=============================  ================================  =========================================
``fill_beat_across_reset``     ``+test=reset_core``              a fill beat at positions 0 to 7, naming
                                                                 the waiting entry and another, held across
                                                                 a core reset: DROPPED is 1 and the next
                                                                 fill's lines and hits read right
``unloaded_hits``              ``+test=workload``                each of 64 read and 64 unmasked write hits
                                                                 takes 7 or 8 cycles
``case_hit_rate_orders``       ``+test=directed``                256 hits at most 2.0 cycles a line in five
                                                                 orders, each from an even and an odd cycle
``reset_before_capture``       ``+test=bist_fault``              a core reset swept over 48 ns before
                                                                 Capture-DR of BIST_STATUS and BIST_RESULT:
                                                                 the state before or after, never a mix
=============================  ================================  =========================================

The unloaded read hits now take 7 or 8 cycles (38 and 26 of 64 in a scratch run that varied the
gap), so the workload's ``hit_latency_cycles`` reads 8, the largest of them, against the limit of 9.
The old loop left four idle cycles after every hit and so met only one phase of the maintenance
cycle, which is why it read 7. Over seeds 1 to 16 the workload run's one-slice hit phase now gives
2.000 cycles a line, where seeds 10 and 14 had read 2.012 and 2.004 with the old merge.

Sign-off's mutant check drew anew on the changed RTL. A new control mutant of the top (90, the
eviction buffer's bank taken as free in slice 2) survived until a directed case closed the
write-back channel behind twelve dirty evictions of each slice, and a new slice mutant (11, an
analyzer result kept through a core reset) is unread now that the TAP reads the copy and is proved
so (record "Surviving mutants").

Layout
------

The slice was not laid out again: its netlist is byte for byte release 1.1's, and so are its DEF
and GDS. The top went from synthesis to GDS twice. With the 1.6 um mesh of release 1.1 a partial
power and IR run of the top alone read 1.765% on VSS at the full-bandwidth window (12.4 mV at the
write-back memory ``u_writeback_queue.g_macro[1]`` at the foot of the spine, under a VDD bump).
The drop there is spread over cells tens of microns around the memory, so it lies in the M8 and
M9 mesh, and straps of 1.75 um, the widest that the 1.0 um spacing of wide metal allows at that
pitch, took it to 1.579% (11.1 mV).

The whole sign-off on that layout passed both levels, but the own flat timing check failed at SS
in three modes::

   flat timing func SS: FAIL, setup 31.5 ps, hold 13.5 ps, ... port registers clk +51.2 ps, ...
   clk port register u_writeback_queue.wb_valid$_DFFE_PP_/CLK +51.2 ps from the mean

The clock stage had built the top's register tree 23 ps later than the slices' registers (431.2
against 408.0 ps), and it only ever added delay to a top tree that came out early. It now also
delays each slice's branch by one buffer when the top comes out late, which took the slices to
433.4 ps, and the next layout passed every check.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` on the layouts of commit 4814040 gave SIGNOFF PASS on
``dlc_slice`` and ``dlc_top`` and passed every own check (19:35 to 20:17 UTC). The hand-off was
then written and read back (``make handoff handoff-clocks handoff-compare``). The model
comparison listed three new arcs over 5 ps and none of release 1.1's fourteen, so its list in the
record "Hand-off views against the final layouts" was brought to the new layout, after which it
passes.

==========================================  =======================  =======================
Figure (sign-off unless named)              Release 1.1              Commit 4814040
==========================================  =======================  =======================
top setup, SS                               +38.8 ps                 +38.3 ps
top hold, FF                                +7.0 ps                  +6.5 ps
top port registers from the mean, SS        24.7 ps                  34.5 ps
top clock pin slew, TT                      41.9 ps                  44.0 ps
top static drop, worst rail                 1.667% (whole run)       1.590% (full-bandwidth
                                                                     window)
top with its slices, power                  198.8 mW                 232.3 mW
slice static drop, worst rail               0.231% (whole run)       0.236% (window)
slice power                                 35.7 mW                  40.4 mW
slice setup and hold, port skew             +25.2, +7.6, 26.1 ps     the same
top synthesized cells                       32,071                   32,854
top placed cells                            51,828                   53,586
top SLVT share                              5.1%                     3.6%
flat setup, SS                              +21.7 ps                 +31.1 ps
flat hold, SS and FF                        +18.7 ps, +7.0 ps        +13.5 ps, +6.5 ps
flat port registers, SS                     30.8 ps                  30.6 ps
scan chains at the top                      2,252 to 2,254           2,279 to 2,281
slice output loads as the top hangs them    17.3, 26.6, 25.9, 20.7,  16.1, 25.1, 24.6, 15.6,
(lookup, response, message, BIST, scan)     18.5 fF                  21.1 fF
slice output slew as the top sees it, SS    123.2 ps                 117.0 ps
==========================================  =======================  =======================

The top's setup limit is now the ``wb_ready`` input into the write-back queue. Its hold at FF is the
new result copy's scan path. Each slice output load stays within the load the slice is timed
against (18, 27, 26, 26 and 23 fF). Release 1.1's top drop was read on the whole phased run, so
the two drop rows differ in load as well as in layout.

Not run: ``make release`` and ``signoff run --release``, since no release was asked for, and BIST
power on this layout (the BIST window drew 49.1 mW against the workload's 70.3 mW on release 1.1's
top). The top's hit rate in the full-bandwidth window is one line every 4 cycles, not every 2
(specification, Power).
