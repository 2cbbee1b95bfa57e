Sign-off from a clean checkout
==============================

Release 1.0 is to be signed off from a clean checkout, so we ran the same steps once on a fresh
clone of commit f2acfbb, with an empty ``build/`` beside the other work on the machine. The layout
scripts were reworked after that commit, and a rebuild of every stage with the reworked scripts
(commit 2ff8bae) gave the same final DEFs again, byte for byte.

``make signoff`` ran synthesis, both layouts to GDS, the whole sign-off of the slice and then of
the top, and the own checks on the final layouts. It ended with exit 0 after 130 minutes: about
18 for the layouts, 28 for the slice's sign-off, 67 for the top's and 17 for the own checks. Both
final DEFs and the slice's views equal those of the signed-off layouts (md5 cde20779 for the
slice's DEF and 85c93d97 for the top's). The GDS files differed only in their timestamps, which
the merge no longer writes.

::

   SIGNOFF PASS dlc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing PASS: 8 of 8 mode and corner runs
   NETLIST BIST PASS: 48 macros pass, started and read back through the TAP in 608 TCK cycles (limit 2500, 15 status polls)
   RESET CHECK PASS

Then ``signoff run --release`` ran on the slice (15 minutes) and on the top (59 minutes). The
release bars compare every figure with the record in this folder, and nothing may stand open::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dlc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of both release runs equal the record: setup +16.95 ps and hold +5.93 ps in the slice,
setup +76.9 ps and hold +5.6 ps at the top, 35.24 mW and 196.5 mW.

Not run in this trial: ``make handoff`` and its measurements, which commit f2acfbb did not have,
and ``--record``. The own checks of that commit replayed the BIST with polling, before the vector
file existed. ``make release`` on the release commit runs all of these in order, and takes about
four hours on this machine.
