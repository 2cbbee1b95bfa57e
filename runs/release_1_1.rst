Release 1.1
===========

Release 1.1 is commit 92b44e4, tagged ``v1.1``. Its layout steps are those of commit 02e9c0c, and
the commits after that hold only the pictures' make target and the records. We cloned it into an
empty folder and ran ``make release`` there with no ``build/`` and an empty home folder, nothing
else running on the machine. That runs, in order, ``make signoff`` with the figures recorded,
``signoff run --release`` on the slice and then on the top, and the hand-off with its
measurements. Each step's log stays in ``build/release``.

==================================================  ========  ========  ======================
Step                                                Start     End       Result
==================================================  ========  ========  ======================
``make signoff SIGNOFF_FLAGS=--record``             03:48:33  04:40:32  exit 0
``signoff run signoff/dlc_slice.toml --release``    04:40:32  04:47:46  SIGNOFF PASS
``signoff run signoff/dlc_top.toml --release``      04:47:48  05:16:23  SIGNOFF PASS
``make -k handoff handoff-clocks handoff-compare``  05:16:27  05:29:24  exit 0, all three pass
==================================================  ========  ========  ======================

Times are UTC on 2026-12-22. The whole run took 101 minutes and ended with status 0.

Sign-off
--------

``make signoff`` ran synthesis, both layouts to GDS, the whole sign-off of the slice and then of
the top with ``--record``, and the own checks on the final layouts. Both final DEF files and both
GDS files have the md5 sums of the working build's (slice c42dec5e and 5f9d455c, top d699613a and
6e42a965), and the record wrote the same figures that ``runs/signoff.csv`` already held, so the
checkout had no change afterwards::

   SIGNOFF PASS dlc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dlc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   layout check PASS   (both levels)
   SLVT share: 4490 of 28807 cells, 15.6% (limit 25%) in build/dlc_slice/final.def
   SLVT share: 2625 of 51828 cells, 5.1% (limit 25%) in build/dlc_top/final.def
   flat timing PASS: 8 of 8 mode and corner runs
   chain definitions PASS: 16 chains of 2252 to 2254 cells, 36056 in all, 34 lockup latches
   SCAN SHIFT PASS: 16 chains of 2252 to 2254 cells as build/handoff/dlc_top/dlc_top_scan.stil defines them
   NETLIST BIST PASS: 48 macros pass, 477 TDO bits compared over 796 TCK cycles (limit 2500)
   cell growth PASS: dlc_slice, every instance of 10 columns in a class
   cell growth PASS: dlc_top, every instance of 10 columns in a class
   RESET CHECK PASS

The BIST check's four planted faults each failed against the vector file and were read back as
their macro and first failing address, as they must.

Then ``signoff run --release`` ran on the slice and on the top. The release bars compare every
figure with the record, and nothing may stand open::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dlc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make -k handoff handoff-clocks handoff-compare`` wrote the 26 views of both levels and read each
back, and its bad case (a top abstract with two pins swapped) failed as it must. Each mode's SDC
of the top timed the hand-off's netlist and extraction at SS, TT and FF, hold at FF at +7.0 ps. The
clock arrivals behind each clock pin passed at SS and FF, and the top's model agreed with flat
timing within 5 ps on all but the fourteen arcs that record "Hand-off views against the final
layouts" lists, each on the safe side::

   hand-off read-back PASS: 26 of 26 views read by the tools that use them
   clock insertion PASS: 4 of 4 level and corner runs
   liberty against flat timing PASS: 10286 of 10300 arcs at SS, FF within 5 ps, the other 14 on the safe
   side and each listed in runs/handoff.rst

Not run
-------

``make ci`` is not part of ``make release``. It passed on the same commit just before, from a
clean clone with an empty home folder, in 16 minutes. The release does not run the protocol
models (``make model``) or the mutant proofs, and their records ("Surviving mutants") stand as
they were; sign-off's mutant check ran in both sign-offs of each level and passed.
