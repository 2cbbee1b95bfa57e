Release notes
=============

After release 1.1
-----------------

Main after release 1.1 mends three faults of the RTL and judges the static drop at the
full-bandwidth workload. Only the top's RTL changed, so the slice's netlist and layout are those
of 1.1, and the top was laid out again (run records "Fill position, response grant and BIST
capture" and "TAP status synchronizer behind a wrapper"). No release has been cut from it.

- A fill beat left on the wires across a core reset no longer shifts the next fill by a beat. The
  fill receiver's beat position now follows only the beats that it writes.
- The response merge offers a slice's grant a cycle longer, so a hit that meets a maintenance
  cycle costs one cycle rather than two. Unloaded hits take 7 or 8 cycles, and hits run at
  2.000 cycles a line in every order, where one slice alone had given 2.667.
- A TAP capture near a core reset reads either the finished run or the state after the reset.
  ``rst_n`` clears the TAP's status synchronizers as it falls, and the TAP reads a copy of the
  results that changes only as done rises. The synchronizer is an instance of ``dlc_clear_sync``,
  a synchronizer wrapper built from the wrapper of the kit's asynchronous-reset flip-flop.
- Static drop is judged over the window of the ``workload`` run in which hits, fills and dirty
  write-backs run at once (specification, Power). The top's M8 and M9 straps are 1.75 um wide
  (were 1.6 um) to keep the write-back memories at the foot of the spine within the top's share.
- The top's clock stage also delays the slices' branches when the top's own tree comes out later
  than the slices, and drives each net that feeds the memories' clock buffers with the largest
  tree buffer. Both keep the top's port registers near the mean of all registers in flat timing.
- The interface document says that an entry waits for its fill from the cycle in which its
  decompression request is first offered, and the specification says how ``hit_cycles_per_line``
  is measured over mixed hits and that a masked write hit is acknowledged 10 or 11 cycles after
  its beat 1. The design did not change for these.


Release 1.1 is commit 92b44e4, tagged ``v1.1``, a layout derivative of release 1.0. The RTL and the
synthesis script are those of 1.0 but for comments, and the locked limits and outline goals are
unchanged. ``make release`` from a clean checkout passed every step (run record "Release 1.1").

What changed, and why:

- Every slice output is timed against the load that the top really hangs on it, by interface
  group (16 to 27 fF in place of 5 fF, each group's largest over three top layouts), and every
  output of both levels carries the cells' 320 ps slew limit. Release 1.0's slice never judged the slew at its outputs, and the top met its worst
  slew there, 0.292 ns at ``u_slice0/up_data[101]``.
- The slice's port registers stand in a 20 um band at its pin edge, and every port has a buffer
  at its pin. Half of release 1.0's outputs were driven from more than 20 um inside, one from
  137 um, and every output of 1.1 is driven from within 5 um.
- The slice's memories take their clock from a buffer beside the tree, which drives the wire to
  the memory. Their wires had loaded the trunk buffers of the registers around them, and a
  relayout after 1.0 missed port skew on the BIST analyzers for that reason.
- Both levels hold spare cells for a metal-only ECO: 43 groups of eleven cells in the slice and
  60 at the top, with every placeable point within 29.2 and 40.0 um of a group (specification,
  Spare cells).
- The slice's input registers at the pins need hold delay, so its hold repair may use the kit's
  delay cells, and the repairs after routing and in the ECO mend only the ends that miss their
  margin rather than padding every end that meets it narrowly. That took the slice from 55.2% to
  under the layout check's 55% utilization.
- The top's M5 straps stand every 2.7 um, as the slice's do. Between the spine's memories, rows a
  few microns long carry the memories' clock buffers, and with straps every 5.4 um a relayout
  read 1.98% and 2.31% static drop there against the 1.8% share.
- Scan stitching leaves no buffer without a load (release 1.0 had 32), and the ECO stage judges
  hold after its own clock buffers. At the top it mends every end under 6.5 ps of hold, so that
  hold at FF stays above release 1.0's +5.6 ps.
- The RTL's comments are cut to labels where they named a step, and the equivalence checker
  proves each level's synthesized netlist equal to release 1.0's (``make equiv-release``).
- The README is short again, and the history since 1.0 is in the run records.

The figures of the pass, before and after, are in the run record "Slice boundary, port skew and
the changes held back since 1.0" and in "Spare cells".

Release 1.0
-----------

Release 1.0 is commit e194179, tagged ``v1.0``: the first design signed off at both levels, with
its hand-off views (run record "Release 1.0").
