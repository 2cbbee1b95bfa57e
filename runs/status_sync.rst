TAP status synchronizer behind a wrapper
========================================

The TAP's two-stage synchronizer of the BIST status ({refused, done, running} into ``tck``) was
written inline in ``dlc_tap``, as two three-bit registers with an inferred asynchronous clear from
``rst_n``. It was the only synchronizer of the RTL outside a wrapper and the only flip-flop whose
asynchronous clear was inferred. It is now an instance of ``dlc_clear_sync``, a two-stage
synchronizer built from ``dlc_async_flop``, the wrapper of the kit's asynchronous-reset flip-flop.
The behaviour is the same: two stages on ``tck``, both cleared as ``rst_n`` falls. No other
synchronizer or asynchronous clear in the RTL was written inline. Only the top's netlist changed,
so the slice's netlist, DEF and GDS are byte for byte those of commit 4814040 (DEF md5 c42dec5e),
and the top was laid out again from synthesis. No ECO was used, and no ECO or metal-change script
or patch became unused.

Testbench
---------

All twelve runs of sign-off's bench check passed on the new RTL, ``reset_before_capture`` in
``+test=bist_fault`` among them. Sign-off simulates kit cells from their Liberty functions. The
project's own two-state build (``make bench``) used the kit's Verilog model of the flip-flop, a
sequential primitive that the two-state simulator orders as logic, so the second stage took the
first stage's new value on the same edge and done reached Capture-DR one ``tck`` edge early, in
the edge where the results were still being copied::

   BENCH ERROR at 3310.6 ns, cycle 3311: BIST_STATUS after a run with failing macros 0010,
   expected fail_any and done

The four-state simulator, which keeps the old value as the hardware does, passed the same run.
The two-state build now reads an own model of that cell (``tb/cells/async_reset_flop.v``, the
Liberty function with nonblocking assignments) ahead of the kit's file, and all twelve runs pass.
The four-state reset check (``make reset-check``) passes, and fails as before with the resets
released at time zero.

Sign-off's mutant check drew the same survivors as before (slice 7, 11, 13, 29, 98, 100 and 106;
top 21, 101 and 108), so the proofs of record "Surviving mutants" stand unchanged.

Layout
------

Synthesis took a different course from the changed netlist order: 32,944 cells against 32,854
(area 7,472.8 against 7,479.8 um2), with the differences spread over gate types and sizes. The
first layout passed the flow's own timing (setup +39.2 ps at SS, hold +6.7 ps at FF), but the own
flat timing check failed at SS in three modes::

   flat timing func SS: FAIL, setup 38.6 ps, hold 14.6 ps, ... port registers clk +57.6 ps, ...
   clk port register quiet_since_reset$_DFFE_PP_/CLK +57.6 ps from the mean, over 50 ps

The late port registers (``quiet_since_reset``, the BIST sequencer's status, ``wb_valid``,
``miss_valid``) shared one branch of the top's tree near the pins. The clock stage hangs each
memory's clock buffer on the net one level above the memory's nearest leaf buffer, and all
twelve memory buffers at the foot of the spine landed on one net that the tree builder had sized
for a single branch, a BUFx4. That stage took 70.4 ps and the slowed edge cost the branch below
it 66.3 ps, the two slowest stages of the tree, against about 50 ps elsewhere. The clock stage
now drives every net that feeds memory buffers with a BUFx16f (two nets in this layout, the other
a BUFx12 with four). The next layout passed every check, and the flat port registers stand at
+18.1 ps.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` on the layouts of commit 959dd3f gave SIGNOFF PASS on
``dlc_slice`` (28 checks) and ``dlc_top`` (29) and passed every own check (23:23 to 00:10 UTC).
``make own-slice-pin-loads own-port-slews own-port-distance`` and ``make handoff handoff-clocks
handoff-compare`` ran after it. The hand-off read back 26 of 26 views. Its model comparison found
nine hold arcs over 5 ps, none of the three listed for commit 4814040, all on the safe side, and
passed once they were listed in record "Hand-off views against the final layouts" (10,295 of
10,304 arcs within 5 ps).

==========================================  =======================  =======================
Figure (sign-off unless named)              Commit 4814040           Commit 959dd3f
==========================================  =======================  =======================
top setup, SS                               +38.3 ps                 +39.4 ps
top hold, FF                                +6.5 ps                  +7.1 ps
top port registers from the mean, SS        34.5 ps                  9.5 ps
top clock pin slew, TT                      44.0 ps                  51.8 ps
top static drop, worst rail                 1.590%                   1.596%
top with its slices, power                  232.3 mW                 231.5 mW
top synthesized cells                       32,854                   32,944
top cells, final                            53,586                   52,831
top SLVT share                              3.6%                     3.3%
flat setup, SS                              +31.1 ps                 +23.7 ps
flat hold, SS and FF                        +13.5 ps, +6.5 ps        +17.6 ps, +7.1 ps
flat port registers, SS                     30.6 ps                  18.1 ps
slice output loads as the top hangs them    16.1, 25.1, 24.6, 15.6,  17.8, 26.7, 23.6, 17.3,
(lookup, response, message, BIST, scan)     21.1 fF                  22.6 fF
slice output slew as the top sees it, SS    117.0 ps                 125.2 ps
slice figures                               +25.2, +7.6, 26.1 ps,    the same
                                            0.236%, 40.4 mW
==========================================  =======================  =======================

Flat setup is now the router's input beats into slice 3's lookup data, a long wire of slew
buffers. Each slice output load stays within the load that the slice is timed against (18, 27,
26, 26 and 23 fF), by 0.2 fF on the lookup group, 0.3 fF on the response group and 0.4 fF on the
scan group.

BIST power was read on the same layouts over the window in which March C- runs on all 48 memories::

   signoff run signoff/dlc_top.toml --only power,ir -j 3 -D power_run=test=bist \
       -D power_from=bist_running_start_ns -D power_to=bist_running_end_ns --out build/so_power_top_bist

   power total 210.6 mW on the run test=bist, mode func, corner TT
   ir drop/VDD 1.139 % (at most 1.8), 7.97 mV at u_stage_buffer.g_macro[2].u_ram.u_macro (274.21, 32.064)
   ir drop/VSS 1.486 % (at most 1.8), 10.4 mV at u_writeback_queue.g_macro[1].u_ram.u_macro (325.264, 29.04)

With each slice at the 40.4 mW of its own run, the top alone draws 49.0 mW in BIST against 69.9 mW
in the workload's window, so the workload stays the load to judge.

Not run: ``make release`` and ``signoff run --release``, since no release was asked for.
