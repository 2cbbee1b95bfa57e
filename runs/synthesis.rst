First synthesis and the merge-table depth
=========================================

The first synthesis of the whole RTL at SS gave 20,149 cells for ``dlc_slice`` (6,037 registers)
and 43,748 for ``dlc_top`` (slices as black boxes). The slice was on its estimate of 20,000. The
top was two and a half times its estimate of 17,000, and its cell list showed why: 11,906 AO32
cells, the hold muxes of wide registers with an enable.

::

   43748     8352.489 cells
   11906     1388.716   AO32x1_ASAP7_75t_R

We moved the wide data registers of the top (up-channel slots, response buffers, fill and
write-back registers) behind the clock-gate wrapper, one gate a bank, as the slice already did.
That removed about 11,000 enable muxes and brought the top to about 31,700 cells. The slice's worst
estimated path was ``up_ready`` into the up-channel register enables (-208 ps by synthesis's
fan-out estimate); placement met it with 38 ps to spare, so it was left as it is.

The specification sets ``MERGE_DEPTH`` from trial synthesis to come nearest 17,000 cells at the top, within
4 to 16. Outstanding decompressions follow the depth, so each depth was also run through the
bench's workload run with the default changed in a copy of the RTL.

=====  ======  =========  ==================================  ==============================
Depth  Cells   Registers  ``fill_cycles_per_group``           Verdict
=====  ======  =========  ==================================  ==============================
4      26,382  9,730      13.47 (one slice 12.40)             misses the goal of 8.0
8      31,715  11,250     8.40 (one slice), 8.13 (spread)     kept
16     42,413  14,302     not run (the bench has 8 entries)   further from 17,000
=====  ======  =========  ==================================  ==============================

Depth 4 is nearest 17,000 but installs a group every 13.5 cycles, so the depth stays 8. At depth
8 the largest parts of the top are the up-channel receivers (2,776 registers), the merge table
(2,768, of which 2,048 are the written-byte masks) and the response merge (1,683). No register
could be removed without changing function or bandwidth beyond 89 redundant bits, which were
removed. The corrected planned size is therefore about 31,700 cells at the top, within the
specification's 34,000 (1.5 times that is the synthesis bar), and the specification says so.
The netlists of release 1.0 hold 19,843 cells in the slice and 32,071 at the top, so the top
stands at nearly twice its first estimate of 17,000.

The 8.40 at depth 8 is the bench's measure, not the design: one slice takes its install beats
in 128 consecutive cycles, but the bench timed reads of lines 0 to 3 of successive groups, and a
line-3 answer leaves 6 cycles later in its install than a line-0 answer ((15 x 8 + 6) / 15 =
8.40). The specification now measures line 0 of every group.

Runs: synthesis by ``make synth`` on eight threads; the depth trial on the RTL of commit 2201015.
