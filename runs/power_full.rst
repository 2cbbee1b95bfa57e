Power and IR drop at the full-bandwidth workload
================================================

Until now both levels judged static drop on the testbench's ``workload`` run averaged over all of
its 2,855.5 ns. That run works in phases with a drain between them, so hits and fills never ran
together, and it wrote no group back, so the write-back channel, its queue and the write ports of
the write-back buffer carried no traffic. The specification asks for the drop at the
full-bandwidth workload. We added a mixed phase at the end of the ``workload`` run, in which read
hits, unmasked write hits, fills and dirty write-backs run at once, and pointed each level's
``[power]`` at a window of it. The earlier phases and their figures are unchanged. All layouts are
those of release 1.1 (top DEF md5 d699613a, slice DEF md5 c42dec5e).

The mixed phase
---------------

Every miss reads a new group in one of its slice's miss sets, taken in turn, and the hits go to
sets 0 to 3. With no other access to a miss set the pseudo-LRU bits evict its four ways in turn,
and each group that a miss installs clean gets an unmasked write before its set's next miss, so
after a ramp every victim is dirty. The phase runs twice, each with a window of 1,200 cycles whose
ends it prints (``mixed_all_start_ns`` and ``mixed_all_end_ns``, then ``mixed_one_*``), and it
fails if a window falls more than two events short of its pace.

Over all slices we first paced misses every 8 cycles and hits every 2, which the request and
response channels carry (15 beats of 16 each with hits three reads to five writes). The cache
does not hold it. A miss holds its slice's lookup stage for about 12 cycles until the top answers,
and a request for that slice meanwhile stalls the router's input register, which serves every
slice. Hits were therefore kept from a slice for 16 cycles after its miss and 6 before it. Even
so, hits faster than every 4 cycles made the install streams wait for room in the response merge,
the merge table ran out of entries, misses were retried and parked, and the fill rate fell. Trials
on the RTL, in cycles a line or a group over the window:

============  ==========  ======  ======  ===========
Misses every  Hits every  Hits    Fills   Write-backs
============  ==========  ======  ======  ===========
8             2           9.23    9.84    9.84
8             3           9.09    9.84    9.84
8             4           4.00    8.00    8.00
8             5           5.00    8.00    8.00
============  ==========  ======  ======  ===========

Slice 0 alone takes a dirty fill in about 25 cycles (read-out, GRANT and EVICT, then the stream).
Misses every 24 and 28 cycles ran the merge table full, so that the fills fell behind (30.0 and
29.3 cycles a group) and the hits starved (20.0 and 5.4 cycles a line). Misses every 32 cycles
left the hits at 3.1 cycles a line. The windows are therefore:

=====  ==================================  ======  ======  ===========
Level  Window (RTL, seed 1)                Hits    Fills   Write-backs
=====  ==================================  ======  ======  ===========
top    mixed_all, 3,495.5 to 4,695.5 ns    4.000   8.000   8.000
slice  mixed_one, 5,157.5 to 6,357.5 ns    3.109   32.432  30.769
=====  ==================================  ======  ======  ===========

The mixed rates held over seeds 1 to 16. Seeds 10 and 14 fail the run on its earlier one-slice hit
phase (2.012 and 2.004 cycles a line against 2.0), as they did before this change. With the mended
response merge (record "Fill position, response grant and BIST capture") all sixteen pass. The final netlist
in sign-off's power check ran the same windows to the nanosecond. The ``workload`` run now lasts
6,595.5 ns, and its RTL run went from about 0.12 s to about 0.33 s (``make bench`` gave 7.2 s for
all twelve runs before, 7.9 and 8.4 s after). The ``bist`` run now also prints the window in which
March C- runs (``bist_running_start_ns`` and ``bist_running_end_ns``), so that BIST can be read over
it.

Results
-------

Before is the committed configuration of commit 3a75f23 (whole run), after is this one (the
windows above), both at TT in the functional mode::

   signoff run signoff/dlc_slice.toml --only power,ir -j 4 --out build/so_power_slice
   signoff run signoff/dlc_top.toml --only power,ir -j 4 --out build/so_power_top
   signoff run signoff/dlc_slice.toml --only power,ir -j 4 --out build/so_power_slice_mixed
   signoff run signoff/dlc_top.toml --only power,ir -j 4 --out build/so_power_top_mixed
   signoff run signoff/dlc_top.toml --only power,ir -j 4 -D power_run=test=bist \
       -D power_from=bist_running_start_ns -D power_to=bist_running_end_ns --out build/so_power_top_bist

=====  ======  ==========  =========  =======  ======  ======  ===========================================
Level  Run     Window      Power      Macros   VDD     VSS     Worst point
=====  ======  ==========  =========  =======  ======  ======  ===========================================
slice  before  2,855.5 ns  35.70 mW   29.86    0.231%  0.227%  VDD ``_25977_``, VSS ``u_tag_ram0``
slice  after   1,200 ns    40.59 mW   30.06    0.236%  0.229%  VDD ``_25977_``, VSS ``clkbuf_0_clk``
top    before  2,855.5 ns  55.98 mW   44.40    1.282%  1.652%  VDD ``u_stage_buffer.g_macro[2]``, VSS
                                                               ``u_writeback_queue.g_macro[1]``
top    after   1,200 ns    70.28 mW   45.06    1.440%  1.767%  VDD ``port_buffer_280``, VSS
                                                               ``u_writeback_queue.g_macro[1]``
top    BIST    2,320 ns    49.12 mW   44.13    1.230%  1.639%  VDD ``u_stage_buffer.g_macro[2]``, VSS
                                                               ``u_writeback_queue.g_macro[1]``
=====  ======  ==========  =========  =======  ======  ======  ===========================================

The BIST row reads the ``bist`` run while March C- runs on all 48 memories. The memories barely
move between the runs, because the kit's Liberty charges their energy on every clock edge. The
logic draws more: switching power went from 2.71 to 5.80 mW in the slice and from 6.36 to
15.17 mW at the top. The top's fill receiver, response merge, install streamer and up-channel
receivers together went from 1.8 to 4.1 mW. At the top the workload window is 21.2 mW heavier than
BIST, so it is the load to judge. Both levels stay within their shares::

   ir 1.4397 % (at most 1.8), 10.1 mV at port_buffer_280 (274.131, 0.54)
   ir 1.7671 % (at most 1.8), 12.4 mV at u_writeback_queue.g_macro[1].u_ram.u_macro (325.264, 29.04)

The top's worst point is the write-back buffer memory at the foot of the spine, by the write-back
pins. It stands under a VDD bump (the checkerboard's column 6 of row 0, feed points at x = 312.6 to
323.8 um), so its VSS current reaches the nearest VSS feed points, 40 um east at x = 365.4 um, 49 um
west at x = 276.5 um and 44 um north at y = 73.4 um, over the M8 and M9 mesh. Its memory grid (M5
every 1.08 um, M6 every 1.35 um, M7 every 1.8 um) carries the current up to M8. The VDD point is a
pin buffer of the fill channel (``fill_data[75]``) at the south edge, 29 um south of the first bump
row. The slice's worst points lie at its clock root, ``clkbuf_0_clk`` at (143.586, 85.05), and an
inverter beside it, near the port edge.

Not checked
-----------

A partial run of the top counts each slice at zero, because the slices count with their own
whole run on the same GDS and none is in the build. The top's figures above are therefore its own
logic and memories. Release 1.1's whole run read 1.667% at the top with the slices at 35.7 mW
against this before's 1.652%, so the slices added about 0.015 points at the worst point. At
40.6 mW they would add about 0.017, which puts the top near 1.78% of its 1.8%. That is an estimate
until a whole run of both levels measures it. BIST was compared at the top only, where the top's
own logic draws 25 mW in the workload window against 5 mW in BIST.
