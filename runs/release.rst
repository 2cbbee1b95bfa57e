Release 1.0
===========

Release 1.0 is commit e194179, tagged ``v1.0``. We cloned it into an empty folder and ran
``make release`` there with an empty ``build/``. That runs, in order, ``make signoff`` with the
figures recorded, ``signoff run --release`` on the slice and then on the top, and the hand-off
with its measurements. Each step's log stays in ``build/release``. The whole run took 218
minutes on this machine, while the own checks of a later commit and a CI trial ran beside it, and
ended with status 2 from the one expected miss below.

Sign-off
--------

``make signoff`` ran synthesis, both layouts to GDS, the whole sign-off of the slice and then of
the top with ``--record``, and the own checks on the final layouts. It ended with exit 0 after
120 minutes: 16 for synthesis and both layouts, 25 for the slice's sign-off, 64 for the top's and
15 for the own checks. Both final DEFs have the md5 sums of the layout of commit 175ae3f
(slice cde20779, top 85c93d97), and both GDS files equal those of the last build before the
release (slice 81cc51f3, top 3fcf2672). The record wrote the same figures that ``runs/signoff.csv`` already held, so that file is unchanged::

   SIGNOFF PASS dlc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dlc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   layout check PASS   (both levels)
   SLVT share: 4471 of 26870 cells, 16.6% (limit 25%) in build/dlc_slice/final.def
   SLVT share: 2843 of 53069 cells, 5.4% (limit 25%) in build/dlc_top/final.def
   flat timing PASS: 8 of 8 mode and corner runs
   flat timing func SS: PASS, setup 43.5 ps, hold 14.0 ps, ... port registers clk +42.8 ps, csr_clk -1.2 ps, tck +23.9 ps from the mean
   flat timing func FF: PASS, setup 266.5 ps, hold 5.6 ps, ...
   chain definitions PASS: 16 chains of 2252 to 2254 cells, 36056 in all, 34 lockup latches
   SCAN SHIFT PASS: 16 chains of 2252 to 2254 cells as build/handoff/dlc_top/dlc_top_scan.stil defines them,
   each of the 36056 cells held its bit at 16 loads and every chain unloaded after its length at its inversion (2334 shifts)
   NETLIST BIST PASS: 48 macros pass, 477 TDO bits compared over 796 TCK cycles (limit 2500)
   cell growth PASS: dlc_slice, every instance of 10 columns in a class
   cell growth PASS: dlc_top, every instance of 10 columns in a class
   macro 29 (slice 2 tag ways 2-3): fail, first failing address 0
   macro 29 (slice 2 tag ways 2-3): fail, first failing address 37
   macro 13 (slice 1 data way 1 upper half): fail, first failing address 200
   macro 46 (write-back 2): fail, first failing address 45
   RESET CHECK PASS

The four ``fail`` lines are the planted faults of the BIST check, each of which must fail against
the vector file and be read back as its macro and first failing address.

Then ``signoff run --release`` ran on the slice (16 minutes) and on the top (62 minutes).
The release bars compare every figure with the record, and nothing may stand open::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dlc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpts of both levels' reports are in ``dlc_slice_signoff.txt`` and ``dlc_top_signoff.txt``.

Hand-off
--------

``make -k handoff handoff-clocks handoff-compare`` took 20 minutes. The hand-off wrote the 26
views of both levels and read each back, and its bad case (a top abstract with two pins swapped)
failed as it must. The clock arrivals behind each clock pin passed at SS and FF. The top's
timing model against flat timing failed on the same 9 arcs as before the release, all on gates
that take one signal on two inputs, where the model asks for more margin than flat timing (run
record "Hand-off views against the final layouts")::

   hand-off read-back PASS: 26 of 26 views read by the tools that use them
   FAIL pin_order: 2 pins out of order, pin 4 from the west is req_addr[2], the table has req_addr[1]
   clock insertion dlc_slice SS: PASS, mean register arrival clk 186.3 ps
   clock insertion dlc_slice FF: PASS, mean register arrival clk 108.3 ps
   clock insertion dlc_top SS: PASS, mean register arrival clk 420.4 ps, csr_clk 428.0 ps, tck 389.4 ps
   clock insertion dlc_top FF: PASS, mean register arrival clk 270.8 ps, csr_clk 247.6 ps, tck 243.3 ps
   clock insertion PASS: 4 of 4 level and corner runs
   liberty against flat timing FAIL: 9 of 10300 arcs over 5 ps, worst +18.0 ps (hold csr_wdata[2] csr_clk
   fall at SS), 0 arcs on one side only, explained in runs/handoff.rst

That FAIL is the release's one miss, and ``make release`` therefore ends with status 2 after every
step has run. The read-back lines and the measured figures are the same as in the run on the
same layouts before the release.

After the release
-----------------

The first commits after the release changed the own checks, the testbench, one proof and the
comments of the make files. The own timer sessions now read the kit's Liberty files from one list,
and the hand-off's reports and SDCs and the eight flat timing verdicts came out unchanged with it
(commit 948b0b7). The cell-growth check also fails on an instance that fits no class, and its new
bad case is a copy of the slice's floorplan with one buffer that no flow step names (commits
8a598c9 and 38e7bad). The comments of the own checks, the testbench and the make files were cut to
labels, with every code line unchanged (commits 76298ba and 3807e0c). The BIST proof's bad twin is
now derived from the proof's own shadow with its one clearing line taken out. The twin is still
refused and ``bist_7`` still proved (commit a4cc8eb). Later the testbench's check of a core reset
with the BIST start request held became one task, called after a refused start and after a run,
and the ``bist_refused`` and ``bist`` runs pass with it (commit 7873491). Slice mutant 100 is now
proved as well (record "Surviving mutants").

Commits 0edd361 to f85cfaa tidied inputs of synthesis and layout without changing what they do.
The top's scan-port bounds moved from its func and capture constraints into its ports
constraints, under the same shift switch that already held their budgets, and the comments of the
constraints, layout scripts, layout hooks and synthesis script were cut to labels. Every code line
of the layout scripts is unchanged, which a stripped diff showed, and the hand-off's script wrote
the same resolved SDC for each of the top's four modes as before. The one code change in the hooks
makes a global route log without a crowding line read ? instead of 0, and that figure is only
reported.

``make signoff SIGNOFF_FLAGS=--record`` on f85cfaa, in the working build, ran every stage again
from synthesis, because every stage's inputs had changed. It took 107 minutes and ended with
exit 0. Both final DEFs and GDS files have the md5 sums of release 1.0 (slice cde20779 and
81cc51f3, top 85c93d97 and 3fcf2672)::

   SIGNOFF PASS dlc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dlc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing PASS: 8 of 8 mode and corner runs
   SCAN SHIFT PASS: 16 chains of 2252 to 2254 cells as build/handoff/dlc_top/dlc_top_scan.stil defines them, ...
   NETLIST BIST PASS: 48 macros pass, 477 TDO bits compared over 796 TCK cycles (limit 2500)
   RESET CHECK PASS

Every own check gave the lines of the release, the four planted BIST faults included. The record
changed in one figure. Sign-off counts the top's timing exceptions as written, and the three
scan-port exceptions now stand once instead of in two files, so ``exceptions`` went from 22 to 19.
The excepted endpoints stayed at 3,227, and every exception still has its reason.

``make -k handoff handoff-clocks handoff-compare`` then built every view again, since the views'
scripts and constraints had changed, and took 24 minutes. The resolved SDCs of the four top modes
are byte for byte those written before the move, and every reported line is the release's::

   hand-off read-back PASS: 26 of 26 views read by the tools that use them
   clock insertion PASS: 4 of 4 level and corner runs
   liberty against flat timing FAIL: 9 of 10300 arcs over 5 ps, worst +18.0 ps (hold csr_wdata[2] csr_clk
   fall at SS), 0 arcs on one side only, explained in runs/handoff.rst

On a machine that had not built the design before, ``make pnr-final`` on an empty build, with the
release's layout steps (commit e7618ec, which 5c2fd8e equals in its layout steps and constraints),
gave both final DEFs and GDS files of release 1.0 again (slice cde20779 and 81cc51f3, top
85c93d97 and 3fcf2672). On those layouts ``make handoff`` read back 26 of 26 views, and
``make handoff-compare``, which now passes when every arc over 5 ps is listed in its record with
the measured difference and on the safe side, passed with the same 9 arcs listed::

   hand-off read-back PASS: 26 of 26 views read by the tools that use them
   liberty against flat timing PASS: 10291 of 10300 arcs at SS, FF within 5 ps, the other 9 on the safe
   side and each listed in runs/handoff.rst

Of sign-off only the parasitics check ran on these layouts, which are byte for byte the ones
signed off, to give the comparison its extraction. The listing rule is commit 7906833, and its bad
cases (a listed record that must pass, and a missing, wrong, extra or unsafe line that must each
fail) are commit 6cf7a3e.

Two relayouts after the release, which removed the 32 buffers without a load, did not sign off
(record "Buffers left by scan stitching: two relayouts that did not sign off"). The first failed
the top's slew at one output of every slice, and the second, with a slew limit on the slice's
outputs, failed the slice's port skew. The layouts of release 1.0 therefore stand, and commit
5c2fd8e put back the layout steps that rebuild them.

Not run
-------

``make ci`` is not part of ``make release``. It passed on the same commit before the release. The
release does not run the protocol models (``make model``) or the mutant proofs, and their records
("Surviving mutants") stand as they were.

``make release`` was not run again on release 1.0's layouts after the listing rule. Release 1.1's
run, with the rule, is in record "Release 1.1".
