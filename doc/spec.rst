latten-dlc specification
========================

latten-dlc is the decompressed line cache of one memory channel of a memory-expansion
controller. The controller keeps memory compressed in groups of 256 bytes, each group four
64-byte lines. The cache holds groups after decompression. It answers line reads and writes
from the channel's arbiter, asks the decompression engine for groups that miss, and sends dirty
groups to the compression engine when they are evicted. The controller has four channels and
one cache for each.

The cache is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with hold also
signed at the fast corner. It has two levels. ``dlc_slice`` is a hardened partition placed four
times. ``dlc_top`` holds the four slices, the request router and response merge, the miss-merge
table and its matcher, the write-back queue, the fill staging and write-back buffers, the
register port, the BIST sequencer and the TAP. What is seen at the ports and registers is
specified in the interface document, and the chip-level view in the integration notes.


Address map and storage
-----------------------

Requests carry a 40-bit byte address, and each names a whole line.

=============  ===============  ===========================================
Field          Bits             Use
=============  ===============  ===========================================
byte in line   ``addr[5:0]``    ignored in a request
line           ``addr[7:6]``    line within the group
slice          ``addr[9:8]``    low bits of the group address
set            ``addr[14:10]``  32 sets in each slice
tag            ``addr[39:15]``  25 bits
=============  ===============  ===========================================

The group address is ``addr[39:8]`` (32 bits). Each slice is 4-way set associative at group
granularity, 32 sets of 4 ways of 256 bytes, so a slice holds 32 KB and the cache 128 KB.

A way is two 256x128 data macros side by side, the lower and the upper 128 bits of a 256-bit
beat. The data macro row is ``{set, line, beat}``, so a group fills 8 rows and a line 2. Data
macro *m* of a slice holds way *w*, half *h* at ``m = 2w + h``. Two 128x64 tag macros hold ways
0 and 1 and ways 2 and 3, one row per set. The even way of a row is in bits 26:0 and the odd way
in bits 53:27, each as ``{dirty, valid, tag[24:0]}``. Bits 63:54 are written as zero. Rows 32 to
127 are unused, because 128x64 is the smallest single-port macro in the kit. The tag macros have
no write mask, so every tag write rewrites a row that holds two ways.

Replacement is tree pseudo-LRU with three bits a set in flip-flops. Bit 0 names the pair that
holds the next victim (0 for ways 0 and 1), bit 1 the way within ways 0 and 1, bit 2 the way
within ways 2 and 3. An access to way *w* points every bit on its path away from *w*. The
victim of an install is the lowest-numbered invalid way, or the way that the bits name if all
four are valid.

=============================  ======================  =====  =========
Macro                          Kit cell                Count  Where
=============================  ======================  =====  =========
data 256x128                   ``fakeram_256x128``     32     8 a slice
tag 128x64                     ``fakeram7_128x64``     8      2 a slice
fill staging 128x64 two-port   ``fakeregfile_128x64``  4      top
write-back 64x64 two-port      ``fakeregfile_64x64``   4      top
=============================  ======================  =====  =========

The fill staging buffer is four macros side by side, 256 bits by 128 rows, and holds 16 groups.
Slot *n* (rows 8n to 8n+7) belongs to miss-merge entry *n*, and macro *j* holds bits 64j+63:64j
of a beat. The write-back buffer is 256 bits by 64 rows and holds 8 groups. Beat *b* of a group
is bytes 32b to 32b+31, so line ``b/2`` and half ``b mod 2``. Every macro sits behind a wrapper
that also holds its BIST input multiplexer and response analyzer. The kit's Liberty for these
macros is typical only, so every figure that rests on them is an estimate, and sign-off derates
them by 10%.


Hit pipeline
------------

A read request is one beat on the request channel, a write request two beats of 256 bits with a
32-bit byte mask on each. A read response is two beats and a write response one beat with no
data. Every request carries an 8-bit id that its response returns. Responses to different lines
may come back in any order, and requests to the same line complete in the order in which they
were accepted.

=====  ============================================  ====================
Edge   Stage                                         Where
=====  ============================================  ====================
E0     request accepted into the input register      top, at the pins
E1     routed by ``addr[9:8]`` into the slice input  slice port
E2     tag macros capture the set                    slice
E3     4-way compare done, hit way registered        slice
E4     hit way's data macros capture beat 0          slice
E5     beat 0 in the slice output register           slice port
E6     response merge output register                top, at the pins
=====  ============================================  ====================

The tag macros alternate strictly between a lookup cycle and a maintenance cycle. Lookups read
tags only on lookup cycles, and tag writes (dirty bit, install) and install tag reads use
maintenance cycles. The table shows a request whose first cycle in the slice input register is
a lookup cycle. One whose first cycle there is a maintenance cycle waits one cycle for its tag
read, so the arbiter takes the first response beat at E7 or E8, and a read hit takes 7 or 8
cycles against the specification's limit of 9. The spare cycle leaves room for one spine
register in one direction, which is added only if placed timing needs it. Only the hit way's
two data macros are read.

A read hit and an unmasked write hit each hold the data macros for two cycles, so a slice
sustains one line every two cycles, which is also the rate of the response channel
(two beats a read), of the request channel (two beats a write) and of the lookup cycles. A
masked write (any mask bit clear) is a read-modify-write, because the data macros have no byte
enables. It holds the data macros for four cycles, so masked write hits to one slice sustain one
line every four cycles. After a core reset and after a BIST run each slice walks its 32 tag rows
and writes them invalid. The walk writes a row every cycle, because nothing else uses the tag
macros then, and ``lk_ready`` stays low until it is done.

A write hit to a clean way writes its tag row exactly three cycles after its tag read, on the
next maintenance cycle after the compare, and that write goes ahead of an install's tag write.
The row that it read misses any write of the maintenance cycle in between, which may be to the
same row. The slice therefore keeps the last written tag row, with its set and macro, in a
forwarding register, and a dirty write starts from the forwarded row when the maintenance cycle
in between wrote the same row (design review R1). Because the dirty write has a fixed slot and
no lookup holds a row across a stall, exactly one write can land between a tag read and its
dirty write, so one forwarding register is enough. An install's tag write needs no forwarding,
because its set is busy from its tag read to its tag write.

The slice pipeline has an input register, a compare stage and a lookup stage, and it stalls in
these cases and no others.

1. A lookup waits in the slice input register until its tag read is granted on a lookup cycle.
   The read is not granted while the lookup's set has an install in progress, or while the
   lookup stage will not be free two edges later. The lookup stage will be free then if it is
   empty, if the access in it is in one of its last two data macro cycles, or if the top
   acknowledges its miss in that cycle. So a lookup also waits behind a miss awaiting its
   answer, behind a parked request, and behind a hit that waits for its data macros.
2. A parked request reads its tags again ahead of the input register, when its wait is over
   (see Misses, fills and write-backs), on the first lookup cycle at which its set has no
   install in progress.
3. A hit waits in the lookup stage while its way's data macros are reserved by an install, while
   the second beat of a write has not arrived, and until the slice's response output has room
   for its beats (two for a read, one for a write). Install accesses go ahead of hits on the
   data macros.
4. A miss waits in the lookup stage until the slice's response output is empty, so that the
   top's answer to it can never overtake an earlier hit response of the slice to the same line.

Because of rule 1 a lookup reads its tags only when the stage ahead will take it two edges
later, so no lookup holds a tag row across a stall and none is squashed. A lookup that misses
sends a miss record up and stays in the lookup stage until the top answers. Only one miss
record is outstanding in a slice.


Misses, fills and write-backs
-----------------------------

The top's matcher compares the group address of a miss record against every miss-merge entry
that still matches and every write-back queue entry, in one cycle, and then does one of these.

1. A read that matches an entry with a free read slot is attached and acknowledged. Each entry
   has four read slots, the allocating read included.
2. A write that matches an entry is merged into the entry's staging slot and acknowledged,
   unless an attached read of the entry is for the same line or the entry has already been
   offered to its slice for install.
3. No match and a free entry allocates the entry and acknowledges. A write is merged into the
   new slot. The decompression request goes out on the miss channel, but if the group also
   matches the write-back queue it waits until that queue entry retires.
4. Otherwise the answer is retry. That is the case when no entry is free, when a read matches
   an entry with no free read slot, when a write meets an attached read of its line, and when a
   write matches an entry that has already been offered.

On retry the slice parks the request and takes no new lookup. It keeps taking offers and reruns
the parked request after its next install's tag write or after ``retry_wait`` cycles
(register CONFIG), whichever comes first. A group that was installed meanwhile then hits. A
retry never blocks an install, and installs are what free entries (R7).

The top writes a merged write's two beats into the staging slot under their byte masks and
keeps a 256-bit written-byte mask for the slot. Fill beats are written only into bytes that are
not yet written, so a write wins over the fill whichever arrives first. Fill beats have
priority on the staging write port, and merged writes take the cycles that the fill channel
leaves free, so fills always run at full rate and ``fill_ready`` never falls in normal
operation. The write response goes to the arbiter once both beats are in the staging slot. The
top's own answers (merged-write acknowledges and attached-read answers) leave in the order in
which they were made.

Each decompression request carries its entry number and an epoch bit in ``miss_id``, and the
fill returns them in ``fill_id``. A fill beat that names an entry not waiting for its fill, or
the other epoch, is accepted, dropped and counted in DROPPED.

Each slice has a queue of its complete entries in the order in which their fills finished, and
the head of the queue is offered to the slice until the slice's GRANT for it arrives. The next
entry replaces it on the edge that takes the GRANT, so ``off_valid`` can stay high from one
offer to the next while ``off_entry`` changes. No offer is raised to a slice while a write miss
of that slice is in the matcher, and a write that matches an offered entry is retried, so
``off_dirty`` never changes while an offer is shown. After the GRANT the top streams the staging
slot to the slice as eight install beats and copies the two beats of each attached read's line
into the response merge as they pass (R3). A line with more than one attached read is read
from the slot again after the eighth beat, once for each further read. A copied line starts
only when the response merge has room for both of its beats, and the stream pauses until it
has. The entry and its slot are freed at ``ins_commit``, which rule (a) under Slice and top
messages times.

The slice reads a dirty victim out through its eviction line buffer (one group) and sends it up
behind the GRANT. The eviction's first transfer claims a write-back queue entry, before the top
takes the slice's next message, so every later miss of that slice meets it. The queue entry
sends its group on the write-back channel and retires when the compression engine reports the
group on ``wb_done``. A fill installs one group every eight cycles when its victim is clean,
also when every fill goes to one slice. A dirty victim is read out while earlier installs
stream, in the cycles that their beats leave free on its way's macros and as the eviction line
buffer empties.


Slice and top messages
----------------------

The slice and the top talk over an ordered up channel and a set of down signals. Every slice
input is captured in a flip-flop inside the slice and every slice output comes from one, and the
top registers its side likewise.

======================  =======  ======  ==================================================
Port                    Dir      Width   Use
======================  =======  ======  ==================================================
``clk``, ``rst_n``      in       1       core clock, reset already synchronized in the top
``test_mode``           in       1       scan test
``scan_en``             in       1       scan shift
``scan_in``             in       4       chain inputs
``scan_out``            out      4       chain outputs (tied low before stitching)
``bist_run``            in       1       run March C- on the ten macros while high
``bist_done``           out      1       high after the run, until ``bist_run`` falls
``bist_result``         out      90      ``{fail, first_fail_addr[7:0]}`` of macro m in bits 9m+8:9m
``lk_valid``            in       1       lookup transfer
``lk_ready``            out      1
``lk_write``            in       1       write lookup (two transfers)
``lk_id``               in       8
``lk_tag``              in       25      ``addr[39:15]``
``lk_set``              in       5       ``addr[14:10]``
``lk_line``             in       2       ``addr[7:6]``
``lk_data``             in       256     write beat
``lk_mask``             in       32      write beat byte enables
``lk_last``             in       1       read, or beat 1 of a write
``rsp_valid``           out      1       hit response, beats as on the top's response channel
``rsp_ready``           in       1
``rsp_id``              out      8
``rsp_write``           out      1
``rsp_last``            out      1
``rsp_data``            out      256
``up_valid``            out      1       ordered message channel to the top
``up_ready``            in       1
``up_kind``             out      3       0 MISS_READ, 1 MISS_WRITE, 2 GRANT, 3 EVICT
``up_tag``              out      25      the request (miss) or the victim (GRANT, EVICT)
``up_set``              out      5
``up_line``             out      2
``up_id``               out      8
``up_entry``            out      4       GRANT: the entry granted
``up_data``             out      256     MISS_WRITE: write beat, EVICT: victim beat
``up_mask``             out      32      MISS_WRITE: write beat byte enables
``up_last``             out      1       last transfer of the message
``ans_valid``           in       1       one-cycle answer to the outstanding miss record
``ans_retry``           in       1       with ``ans_valid``: 1 retry, 0 acknowledged
``off_valid``           in       1       install offer, a level
``off_entry``           in       4
``off_tag``             in       25
``off_set``             in       5
``off_dirty``           in       1       a write was merged into the group
``ins_valid``           in       1       install beat of the oldest install short of eight
``ins_data``            in       256
``ins_commit``          in       1       one-cycle pulse, the slice may write the tag
``cfg_retry_wait``      in       8       quasi-static copy of CONFIG.retry_wait
======================  =======  ======  ==================================================

The up channel carries four messages, and the transfers of one message are contiguous.

============  =========  ====================================================================
Message       Transfers  Meaning
============  =========  ====================================================================
MISS_READ     1          a read missed, and the slice holds it until ``ans_valid``
MISS_WRITE    2          a write missed, with its two beats, and the slice keeps a copy
GRANT         1          the slice has taken offer ``up_entry`` and chosen its victim
EVICT         8          the dirty victim's tag, set and beats 0 to 7, right behind its GRANT
============  =========  ====================================================================

The down signals carry the answer pulse, the offer level, the install beats and the commit
pulse. The top holds an offer until it has processed the offer's GRANT and never offers an
entry twice. The slice takes an offer once. Installs of one slice are granted, streamed and
committed in grant order. Install beats go to the oldest granted install that has fewer than
eight beats, and ``ins_commit`` to the oldest granted install not yet committed, so beats of
the next install can arrive before the previous install's commit. Install beats cannot be held
off, and gaps between them are allowed.

The slice has three install slots, taken in turn. At most one of them is before its GRANT, and
at most two are granted and not yet committed. Three are needed to sustain a group every eight
cycles. While two granted installs stream and wait for their commits, the third reads its tags,
chooses its victim and reads it out, so its GRANT can go up as soon as the oldest commits. An
install runs in its slot as follows.

1. The slice takes the offer into its next slot when that slot is free, no slot is before its
   GRANT, no slot holds the offer's set and no uncommitted slot holds the offer's entry. The set
   is busy from here to the tag write.
2. On the first maintenance cycle that no tag write takes and at which no earlier lookup of the
   set is left in the compare stage or the lookup stage (a hit until its data access ends, a
   miss until its answer), it reads the set's tags and chooses the victim. That can be the
   cycle that takes the offer.
3. For a dirty victim it reserves the way's data macros, once no lookup access to them is
   running, and reads the victim's eight rows into the eviction line buffer. Each row is read
   as soon as the previous eviction has sent its beat of the buffer on, in a cycle in which no
   install beat is written to the same way. A second install whose victim is in the same way
   (of another set) therefore reads out in the free cycles between the first install's beats.
4. It sends GRANT when fewer than two granted installs are uncommitted, a commit counting in
   its own cycle, and EVICT right behind it for a dirty victim. A clean victim's way is
   reserved from the cycle in which its GRANT may go, and the GRANT waits for a lookup access to
   that way to end. The new tag's dirty bit is ``off_dirty`` as sampled in the cycle in which
   the GRANT is sent. An acknowledged MISS_WRITE of the group that the slot is installing also
   sets it, as a second guard.
5. It writes each install beat into the victim way's two data macros as it arrives.
6. Once it has all eight beats and its ``ins_commit``, it writes the new tag row on the next
   maintenance cycle that no dirty write takes (valid, the offer's tag, the dirty bit of step 4)
   and points the pseudo-LRU bits away from the new way.

The victim way's data macros are reserved from the read-out, or from the GRANT for a clean
victim, until the last install beat, and a hit in any set that needs them waits.

Messages on the up channel are never interleaved, and an EVICT follows its GRANT before
anything else. A GRANT may go ahead of a miss record that waits to be sent, so that the top can
start the install stream without waiting for that miss's answer. No miss of the GRANT's own set
can be waiting, because step 2 read the tags only after every such miss had been answered.

The order on the up channel carries most of the protocol's safety. The top processes each
slice's messages in order. A read miss leaves the receiver's queue once the matcher takes it, so a
GRANT or EVICT behind it is processed while the matcher answers the read; a write miss stays at
the head until its answer. Because step 2 waits for every earlier lookup
of the set, every miss to the offered group reaches the matcher before the GRANT, and the entry
stops matching at the GRANT, so a later miss of the group allocates a new entry (R2). The same
order puts an EVICT ahead of every later miss of the slice, so the write-back queue match sees
it.

The second review of the plan settled six cases, each now a rule.

(a) Install after merged writes. An install must not stream before every merged write of its
    entry is in the staging slot. A merged write can only come from the group's own slice, and
    the top stalls that slice's up channel while a merged write waits for the staging write
    port, so the GRANT behind it is processed, and the stream started, only after the write has
    landed. The slice's tag write waits for ``ins_commit``. The top makes every answer of an
    entry before the entry's last staging read (a merged write's acknowledge before the GRANT,
    a copied line with its first beat). It sends ``ins_commit`` on the edge at which the
    response pins accept the last answer that it made, for any entry, before that read, or
    right after the read when all of them have been accepted already. So every attached read's
    answer and every merged write's acknowledge of the entry has left the cache first. The
    acknowledges keep two writes to one line in order when the second hits right after the
    install.
(b) Write-back retirement. A write-back queue entry retires on ``wb_done`` (the compression
    engine has stored the group), not on acceptance of its last beat. A decompression request
    for a group that matches the queue waits for that retirement, because before it the
    compressed memory still holds the old group.
(c) Lookups during installs. Lookups go on during installs for every set without an install in
    progress, and their misses go up at once. Hits that need the victim way's data macros wait
    for them. A lookup to a busy set waits in the slice input register, and the lookups behind
    it wait too, because the pipeline is in order. So one slice sustains a fill every eight
    cycles while the other slices answer hits. A miss that follows a hit of its own slice
    waits for that hit's response to leave the slice and then for its own answer, and the
    lookups behind it wait with it (Hit pipeline, stall rules 1 and 4). With one hit between
    misses a slice therefore takes about 15 cycles a miss.
(d) Two core resets. The epoch is one bit, so after two core resets it has its old value and
    would accept a fill owed from before the first. The arbiter, the decompression engine and
    the compression engine therefore take ``rst_n`` as their channel reset and drop
    outstanding decompressions and partial packets at it. The epoch only catches a beat that is
    on the wires when the reset arrives. This is a requirement on the neighbours, stated in the
    integration notes.
(e) TAP reset and BIST start. Every ``tck`` flip-flop that can start or enable BIST is cleared
    asynchronously by ``trst_n``. After a core reset the core accepts a BIST start only once it
    has seen the start request low, so a request left high across a core reset never starts
    BIST by itself. Such a request counts as a refused start.
(f) Core reset in mid-packet. The arbiter and the compression engine share ``rst_n`` as their
    channel reset, drop partial packets and restart at beat 0, also an integration requirement.
    ``req_ready`` and ``wb_valid`` stay low while the core is in reset, so a half-sent write or
    write-back never resumes on the other side.


Clocks, resets and modes
------------------------

=========  ===========  ======  ==============================================
Clock      Port         Period  Domain
=========  ===========  ======  ==============================================
core       ``clk``      1.0 ns  everything except the two below
register   ``csr_clk``  10 ns   register file and its side of the crossings
TAP        ``tck``      20 ns   TAP controller and its data registers
=========  ===========  ======  ==============================================

The three clocks are asynchronous to each other. Each has its own active-low reset
(``rst_n``, ``csr_rst_n``, ``trst_n``). ``rst_n`` and ``csr_rst_n`` pass two-stage
synchronizers and are then used as synchronous resets, because ASAP7's scan flip-flops have no
asynchronous reset. The synchronized reset falls within two clock edges of the pin and rises two
edges after it. The TAP state machine, its instruction register and every ``tck`` flip-flop that
can start BIST take ``trst_n`` asynchronously on the kit's asynchronous-reset flip-flop, as IEEE
1149.1 expects, and stay off the scan chains (R14). The TAP's synchronizers of the BIST status
are cleared by ``rst_n`` itself, in the same way, so the TAP stops seeing done two clock edges
before the core clears its status.

Every crossing is a four-phase level handshake with its data held stable. Each reset is also
synchronized into the other domain of every handshake it shares and resets both halves, so a
reset of one domain alone never leaves a handshake out of step (R9). Register accesses make a
round trip into the core, counters and status come back as a held snapshot, the BIST start
crosses from ``tck`` and BIST done crosses back. The TAP reads a copy of the BIST results that
the core loads as done rises and changes at no other time, so the copy is static whenever the
TAP sees done.

A reset of one domain alone does this.

==============  =============================================================================
Reset           Effect
==============  =============================================================================
``rst_n``       Every core control register is cleared, and the epoch flips when the reset
                ends. The cache contents, dirty groups included, are lost, and requests,
                decompressions and write-backs in flight are dropped without a response.
                ``req_ready``, ``fill_ready``, ``rsp_valid``, ``miss_valid`` and ``wb_valid``
                stay low from the third edge after ``rst_n`` falls. Both halves of the
                register port's handshake are reset, so an access that the core had not
                finished is repeated after the reset, and one that it had finished may still
                be acknowledged early in the reset (Resets in the interface document).
                Counters, STATUS bits and BIST results clear. When the reset ends each slice walks its 32 tag rows,
                and then ``req_ready`` and ``fill_ready`` rise. The core also asks for a
                reload of CONFIG and uses its reset value until the reload arrives, which
                changes only how long a retried request waits. The TAP's state is
                untouched, and its view of the BIST status clears as ``rst_n`` falls.
``csr_rst_n``   The register file clears (CONFIG to its reset value) and so do both halves of
                its handshakes. An access in progress is abandoned, and ``csr_ack`` is low
                from the third ``csr_clk`` edge after ``csr_rst_n`` falls. When the reset
                ends the register file sends CONFIG to the core before it answers an access,
                so the core's copy always equals the register. The core keeps running and
                keeps its counters.
``trst_n``      The TAP goes to Test-Logic-Reset with IDCODE selected, and the BIST start
                request clears. A BIST run in progress finishes and keeps its results. Core
                traffic and the register port are untouched.
==============  =============================================================================

Every control register resets, and so does every register that drives an output pin
(``rsp_id``, ``rsp_write``, ``rsp_last``, ``miss_addr``, ``miss_id``, ``wb_addr`` and
``wb_last`` included). Payload registers that are only read together with a valid flag have
no reset, which leaves ``rsp_data`` and ``wb_data`` undefined until their first beat.

The epoch is the one core register that a core reset alone does not clear, because it must
differ across a core reset. It is cleared while the core reset and the register port reset
are both asserted, as at power-up, and then flips as usual when the core reset ends, so it
has a known value from power-up on. Its value is otherwise of no consequence, since no fill is
owed at power-up.

==========  =============  ===========  =========  =======================
Mode        ``test_mode``  ``scan_en``  BIST       Clocks
==========  =============  ===========  =========  =======================
func        0              0            off        1.0, 10 and 20 ns
bist        0              0            on         1.0, 10 and 20 ns
shift       1              free         off        all three at 10 ns
capture     1              0            off        1.0, 10 and 20 ns
==========  =============  ===========  =========  =======================


Test
----

Every flip-flop outside the TAP is a scan flip-flop. There are sixteen chains. Each slice has
four (``scan_in[3:0]`` to ``scan_out[3:0]``) with a lockup latch ahead of each ``scan_out``. At
the top, chain *i* runs from ``scan_in[i]`` through a segment of top flip-flops and a lockup
latch into chain ``i mod 4`` of slice ``i / 4``, and out to ``scan_out[i]``. Lockup latches
also stand wherever a chain changes clock domain. Chains are stitched by location after global
placement and must be within 2% of the longest. Clock gates are the kit's ICG cells behind a
wrapper, with their test enable tied to ``scan_en``.

Each slice has one BIST controller and pattern generator for its ten macros, and the top has one
for its eight and a sequencer that starts all 48 macros at once and collects the results. BIST
runs March C- (10N operations), so the 256-row macros take 2,560 core cycles and set the length
of the run. Smaller macros take part while the address is below their depth. Each macro
reports pass or fail and its first failing address.

The TAP has the IEEE 1149.1 state machine, a 4-bit instruction register, IDCODE, BYPASS and
three private instructions that start BIST, read its status and shift out all 48 results
(layouts in the interface document). BIST overwrites every macro, so the core accepts a start
only while the cache is quiet after a core reset (no request beat accepted since) and only on
a start request seen rising after it was seen low since that reset (rule e). Any other start is
refused and reported in STATUS and in the TAP status (R8). From an accepted start until BIST is
done and the slices have walked their tags again, ``req_ready`` and ``fill_ready`` stay low.

A full BIST session through the TAP counts about 16 TCK cycles to load BIST_CTRL and write 1,
128 TCK cycles of run (2,560 core cycles at 20 ns a TCK cycle), about 20 to poll BIST_STATUS,
and about 450 to load BIST_RESULT and shift its 432 bits, so about 620 TCK cycles against the
specification's limit of 2,500. The testbench's ``bist`` run measures 605 on the RTL, and the
netlist BIST check 608 on the final netlist.


Floorplan
---------

The slice's macros cover 11,958 um², 8 data macros of 16.72 x 84.0 um (1,404.5 um² each) and 2
tag macros of 16.72 x 21.6 um (361.2 um² each). Synthesis gives 19,843 standard cells, which
take about 4,000 um² as placed, with scan flip-flops in place of the flip-flops and with taps.
At 53% utilization, counted as cells, taps and macros over the core area, the core is
(11,958 + 4,000) / 0.53 = 30,100 um², about 173 um square. The width is rounded up to the
1.728 um step at which the vertical tracks and the sites repeat, with one more step on the east
to keep the strap ends clear of the pins, and the height to whole rows, with one row inside the
north and the south edge. That gives a die of 176.256 x 173.070 um. The two rows of data macros
need 168.6 um of height, so the height cannot shrink below that whatever the cell area turns
out to be.

The data macros stand as two rows of four in the west half, in R0 or MY so that their M4 pins
stay on vertical edges. Facing pairs share a 12 um channel, and the two middle macros stand
0.5 um apart, so a row is 4 x 16.72 + 2 x 12 + 0.5 = 91.4 um wide. A data macro blocks M1 to
M4, so everything that leaves a row eastward crosses the macros on M6. The channels therefore
hold each pair's wrapper logic (BIST multiplexer, response analyzer), the write-data fan-out
and the first stage of the way multiplexer, which leaves each row one 256-bit read bus, one
256-bit write bus and the controls, about 530 nets against about 1,100 M6 tracks (R10). The tag
macros and the pipeline take the east 85 um against the port edge. The slice has 1,346 ports,
all on the east edge, which gives 0.129 um a pin over 173 um on M4 and M6. Slices in the east
column are placed mirrored (MY) so that their ports face west.

The top is about 1.5 times wider than tall. The slices stand in two columns of two, with a
plain channel of at most 12 um between the north and the south slice of each column. The slice
corners stand on the 0.192 um step at which the M4 and M6 tracks repeat, which makes the
channel 11.8 um, and one row inside the north and the south edge makes the top 358.830 um tall.
At 1.5 to 1, rounded up to the 1.728 um step, it is 539.136 um wide. That leaves a spine of
539.136 - 2 x 176.256 = 186.6 um between the columns. The spine holds the top's logic (31,715
cells at the first trial synthesis, about 5,300 um²) and its eight macros (2,060 um²) on about 67,000 um², so it is sized by
the aspect ratio and by routing, not by area. It carries about 1,350 nets to each slice's port
edge and the 1,320 pins. The fill staging buffer stands next to the fill pins and the
write-back buffer next to the write-back pins. Every pin is on the south edge at the foot of
the spine, in the order given in the integration notes. Along the 186.6 um foot a pin gets
0.141 um, less than three M5 tracks (0.144 um), so the pins alternate between M5 and M7. The
core clock's trunk runs up the spine to the slices' ``clk`` pins on their port edges.


Power
-----

The slice has M1 and M2 rails, M5 straps every 2.7 um and M6 straps every 5.4 um, and its supply
pins are M7 straps every 5.4 um. The rails are 18 nm wide and carry 46 to 70 ohm a micron, so
most of the slice's drop lies along them between via stacks. The M5 pitch keeps every cell within
1.35 um of rail from a stack, and the clock buffers, which draw the most, are moved under their
nearest M5 strap.

The top has its own rails and straps for the spine's cells, as in the slice, and each spine
memory has a grid of its own inside its outline (M5 every 1.08 um, M6 every 1.35 um, M7 every
1.8 um) from its M4 bars up to M8. A memory draws about 8 mA, which a single M5 strap of each net
could not carry. Over the whole top, M8 and M9 give each net a 1.75 um strap every 5.56 um, a
ninth of the bump pitch, with VDD and VSS alternating and 1.03 um apart, just over the 1.0 um that
wide metal needs. No signal is routed above M7, so the mesh costs no tracks. Bumps
stand on a 50 um grid over the whole top, VDD and VSS alternating as a checkerboard, and each
16 um bump covers three M9 straps of its own net. The feed points on those straps are given to
sign-off as the power sources.

The specification limits static drop to 3% of the supply on each rail at 1.25 times the heavier
of the full-bandwidth functional workload and all-macro BIST. Static drop scales with current, so
at the heavier load itself the limit is 3% / 1.25 = 2.4%. The drops of the two levels add, and the
limit is shared as 1.8% for the top (grid from bumps to the slice pins) and 0.6% inside the slice.
At 0.7 V these are 12.6 mV and 4.2 mV.

The full-bandwidth workload is the mixed phase at the end of the testbench's ``workload`` run, in
which read hits, unmasked write hits, fills and the write-backs of dirty victims run at once. Each
miss reads a new group, and each group that a miss installs clean is written before its set's
next miss, so every victim in the windows below is dirty and is written back. Sign-off's power
check reads the run over a window of 1,200 cycles whose ends the run prints as figures. The
testbench measured these rates on the RTL, in cycles a line for hits and cycles a group for fills
and write-backs.

=====  ===================================================  =====  =====  ===========
Level  Window                                               Hits   Fills  Write-backs
=====  ===================================================  =====  =====  ===========
top    ``mixed_all_start_ns`` to ``mixed_all_end_ns``       4.0    8.0    8.0
slice  ``mixed_one_start_ns`` to ``mixed_one_end_ns``       3.1    32.4   30.8
=====  ===================================================  =====  =====  ===========

At the top the misses go to all four slices in turn, one every 8 cycles, and fill the fill and
write-back channels. Hits then run every 4 cycles and not every 2, because a miss holds its
slice's lookup stage for about 12 cycles until the top answers it, and a request for that slice
meanwhile stalls the router's input register for every slice. With hits every 3 cycles the install
streams wait for room in the response merge, the merge table runs out of entries and misses are
retried. In the slice's window slice 0 carries the whole load. A dirty fill takes it about 25
cycles (read-out, GRANT and EVICT, then the stream), and misses every 28 cycles already run the
merge table full, so the window gives it a miss every 32 cycles and hits as fast as it takes them.
The run fails if a window falls more than two events short of its pace, which is hits every 4
cycles and misses every 8 at the top, and misses every 32 and hits every 3.5 cycles in the slice.
At the top each slice counts with the power of its own run, which puts all four at slice 0's
heaviest load.

BIST is read over the window in which March C- runs on all 48 memories, from
``bist_running_start_ns`` to ``bist_running_end_ns`` of the ``bist`` run. There the top alone
draws 49.1 mW against 70.3 mW in its workload window, so the workload is the heavier load and the
one that sign-off judges (run record "Power and IR drop at the full-bandwidth workload").

Every macro carries at least its power from the specification in the analysis, which is the
all-macro BIST case. Sign-off adds ``macro_mw`` to the power that the kit's Liberty gives each
macro at the workload's activity. That Liberty power is about 2.8 mW for a single-port macro
(1.345 pJ a clock edge, two edges a nanosecond, plus its pins) and 5.5 mW for a two-port macro
with both clocks running. ``macro_mw`` is the specification's figure less the Liberty power,
never below zero (R11).

=======================  =============  ==============  ============  ==================
Macro                    Specification  Liberty (est.)  ``macro_mw``  In analysis (est.)
=======================  =============  ==============  ============  ==================
``fakeram_256x128``      3.0 mW         2.8 mW          0.2 mW        32 x 3.0 mW
``fakeram7_128x64``      1.2 mW         2.8 mW          0             8 x 2.8 mW
``fakeregfile_128x64``   1.5 mW         5.5 mW          0             4 x 5.5 mW
``fakeregfile_64x64``    1.0 mW         5.5 mW          0             4 x 5.5 mW
=======================  =============  ==============  ============  ==================

The macros then count 162 mW in the analysis against 115.6 mW in the specification, which only
adds margin. If the RTL gates a macro's clock, its Liberty power at the workload drops, and
``macro_mw`` is recomputed from the power run's instance table so that the macro still carries
its figure. Logic power is that of the heavier of the workload and BIST.


Spare cells
-----------

Both levels carry spare cells, so that a functional change to a later release can be made in the
metal layers alone. They stand in groups of eleven cells from the kit's RVT library, none of them
on the flow's list of barred cells. The kit has no 2:1 multiplexer, so an AO22 takes its place,
with one of the group's inverters on the select. Every cell is named ``spare_<group>_<role>`` (for
example ``spare_12_nand``), and checks and ECO scripts find the spares by the prefix ``spare_``.

========  =======================  ==================================================
Role      Cell                     Notes
========  =======================  ==================================================
nand      ``NAND2x1_ASAP7_75t_R``
nor       ``NOR2x1_ASAP7_75t_R``
inv0      ``INVx2_ASAP7_75t_R``
inv1      ``INVx2_ASAP7_75t_R``
buf       ``BUFx2_ASAP7_75t_R``
aoi       ``AOI22x1_ASAP7_75t_R``  an AOI21 with ``B2`` moved to the high tie
oai       ``OAI22x1_ASAP7_75t_R``  an OAI21 likewise
ao        ``AO22x1_ASAP7_75t_R``   a 2:1 multiplexer with ``inv0`` on the select
flop      ``SDFHx1_ASAP7_75t_R``   rising edge, on the core clock
tie_high  ``TIEHIx1_ASAP7_75t_R``  a logic one for the ECO, output left open
tie_low   ``TIELOx1_ASAP7_75t_R``  holds every input of the group
========  =======================  ==================================================

The cells of a group stand side by side in two rows, 2.32 um wide, 1.24 um² of cells in all.
Every input, the flop's data, scan input and scan enable included, is tied to the group's own low
tie cell, and every output is left open. The gates, the tie cells and the tie nets are
dont_touch, so that timing repair, the ECO stage and scan stitching leave them as they are. The
flop is not, because the tree builder stops on a dont_touch sink. With its scan enable tied low
it always loads its tied data, and since the groups go in after the chains are stitched it is on
no chain. The chain checks count only the flops outside the groups.

The flop takes the core clock ``clk``, but not from the tree builder. It is taken off the clock
net while the tree is built and repaired, and then joins the ungated leaf net whose register
stands nearest, through a ``BUFx4_ASAP7_75t_L`` beside that register, so that its wire does not
load the leaf. A flop more than 40 um from that register gets a second buffer beside it. Left on
the clock net, the flops in the memory channels of the slice became the tree builder's latest
sinks, and the clock stage then missed setup by 18 ps. Joined to their leaves by bare wires, they
slowed the leaves' edges past sign-off's clock slew limit and moved port registers out of their
skew limit (run record "Spare cells"). A spare flop is therefore clocked one or two buffers after
the registers of its leaf, and an ECO that uses one must time it on that arrival.

The count comes from the routed cells of release 1.0, 26,870 in the slice and 53,069 at the top.
A nominal 1% of them, in groups of eleven, gives 24 and 48 groups. The placeable area is the rows that lie outside the
macros, their halos, the blockages and, at the top, the slices, which is 16,897 um² in the slice
and 63,504 um² at the top. One group on each square of that area gives the pitch, sqrt(16,897 /
24) = 26.5 um and sqrt(63,504 / 48) = 36.4 um. Tiles no larger than the pitch then cover the
bounding box of the rows, and every tile whose rows fill at least a fifth of it gets one group,
at the free spot nearest the centre of its rows. A spot is free where both rows of the group lie
clear of macros, blockages, fixed cells and the groups placed before it. At the top all 60 tiles
qualify. In the slice the two channels between the data memories and the strip between their
rows spread little area over many tiles, so 43 of the 49 tiles get a group, against the 24 that
the area alone would ask for.

A group at a tile's centre is within half the tile's width plus half its height of every point in
the tile, measured along the routing directions, and that is at most the pitch. Groups stand off centre
where rows fill only part of a tile, and the few tiles without a group lean on their
neighbours, so we allow 10% more. Every placeable point must lie within 1.1 times the pitch of
the centre of a group.

=====  =============  =======  =======  =====  ======  ===========  ===============  =======
Level  Routed (v1.0)  Nominal  Pitch    Tiles  Groups  Spare cells  Share of routed  Reach
=====  =============  =======  =======  =====  ======  ===========  ===============  =======
slice  26,870         24       26.5 um  7x7    43      473          1.8%             29.2 um
top    53,069         48       36.4 um  6x10   60      660          1.2%             40.0 um
=====  =============  =======  =======  =====  ======  ===========  ===============  =======

The tiles are 24.9 x 24.6 um in the slice and 31.1 x 35.8 um at the top. Against the placed
counts the spares are about 2.0% and 1.5%, and they add 53 um² to the slice's core, 0.2% of its
utilization. The layout check holds each level to exactly this number of complete groups, to the
ties above and to the reach.


Timing budgets
--------------

Ports are driven by ``BUFx4_ASAP7_75t_R`` and load 5 fF. Uncertainty is 30 ps for setup and
8 ps for hold in every mode, and sign-off adds 5% on-chip variation. Every budget holds in all
four modes. A port that a mode does not use (the TAP in shift, the scan outputs outside shift)
may instead carry a false path in that mode, with its reason (R12).

=============  =================================================  =====  ========  ===========
Interface      Ports                                              Dir    External  Left inside
=============  =================================================  =====  ========  ===========
request        ``req_*`` in, ``req_ready`` out                    in     400 ps    570 ps
response       ``rsp_*`` out, ``rsp_ready`` in                    out    450 ps    520 ps
fill           ``fill_*`` in, ``fill_ready`` out                  in     500 ps    470 ps
write-back     ``wb_*`` out, ``wb_ready`` and ``wb_done`` in      out    400 ps    570 ps
miss           ``miss_*`` out, ``miss_ready`` in                  out    400 ps    570 ps
register port  ``csr_*``                                          both   4.5 ns    5.47 ns
TAP            ``tap_*``                                          both   8 ns      11.97 ns
scan           ``scan_*``                                         both   4 ns      5.97 ns
=============  =================================================  =====  ========  ===========

"Left inside" is the period less the external delay and the setup uncertainty, which the path
between pin and port register must fit with its setup time and variation. The miss channel has
no budget in the specification. It goes to the same neighbour as the fill channel and takes the
write-back channel's 400 ps. ``tap_tdo`` changes on the falling edge of ``tck``, so its path
has 20 - 10 - 8 = 2 ns less uncertainty. Every input is registered at the pins and every output
comes from a register, so each port path is one register and its wire. The valid, ready and
``wb_done`` inputs, and the register port and TAP inputs, also pass the logic in front of the
registers that they control. With a minimum external delay of zero, hold at the input
registers needs the pin-to-register path to exceed the clock's insertion delay there by 8 ps.

Inside, the tag read and the 25-bit compare of four ways share one cycle. The tag macro gives
its data 218 ps after the clock in the typical Liberty, 240 ps with the 10% derate, which leaves
about 600 ps of the 920 ps that the period leaves after uncertainty and variation for the
compare, the hit encoding and the register's setup. The matcher compares a 32-bit group address
against up to 16 merge entries and 8 write-back entries and decides in one cycle, because a
request slipping between the two matches would break order. Every slice port is registered
inside the slice and every top register that talks to a slice is one cycle away, so the slice's
port budgets follow from the top's placement and are not locked. SLVT cells stay at or below
25% of the cells at each level.

The slice's own port budgets split each slice port path between the top and the slice. Every
slice input is captured by a flip-flop at the pin and every output leaves one, and the top
registers each signal to or from a slice in the spine. A port path is therefore a spine
flip-flop, up to about 350 um of spine and channel route, and the slice's own port stage. The
route is the long part, so the top gets 60% of the period (600 ps at 1 GHz) and the slice keeps
40% for its pin buffer and flip-flop, on inputs and outputs alike. The top is held to the same
split when it is timed against the slice's views. In shift the lockup latch ahead of each slice
``scan_out`` opens on the falling edge, so the slice needs half the period and a little more for
that output. The top's own ``scan_out`` budget of 40% of the shift period leaves the top about
5% for the spine, so the slice's ``scan_out`` keeps 55%.

Slice boundary
~~~~~~~~~~~~~~

Each slice output drives a wire at the top and the input of the top's first cell, and the slice is
timed against that load. The top's sign-off extraction at SS gives the load on every slice output
of the four instances (``make own-slice-pin-loads``). The load of a pin moves from one top layout
to the next with the top's wires and first cells, so each interface group takes its largest over
the three top layouts of this release that came before the final one, rounded up. Those tops are
A, the first with the slice's new edge (top DEF md5 86fc7be0), B, with the slice timed against
A's loads (c13b67b9), and C, the same with the top's M5 straps every 2.7 um (56282261). Release
1.0's top gave 3 to 7 fF less on the response and message groups, whose registers then stood deep
inside the slice. Every slice output also carries the cells' own 320 ps slew limit. A port has no
limit of its own, so without it neither the slice's repair nor its sign-off judges the slew at its
pins, and the top then met the slice's worst output slew at its first cell (0.359 ns on one trial
layout). The top's own outputs carry the same limit.

===========  =========================================  ====  =======  =======  =======  ==========
Group        Outputs                                    Pins  Top A    Top B    Top C    Constraint
===========  =========================================  ====  =======  =======  =======  ==========
lookup       ``lk_ready``                               1     15.9 fF  17.3 fF  15.4 fF  18 fF
responses    ``rsp_*`` but ``rsp_ready``                267   25.1 fF  26.1 fF  25.7 fF  27 fF
messages     ``up_*`` but ``up_ready``                  337   25.8 fF  25.6 fF  25.3 fF  26 fF
BIST         ``bist_done``, ``bist_result``             91    18.1 fF  23.0 fF  25.1 fF  26 fF
scan         ``scan_out``                               4     22.1 fF  22.9 fF  20.7 fF  23 fF
===========  =========================================  ====  =======  =======  =======  ==========

Pins are counted for one slice, and each load is the largest over all four. The medians lie
between 1.2 fF (BIST) and 13.4 fF (scan) on every top.

The slice's port registers are placed in a band 20 um wide along the east edge of the core, which
holds every pin. They are the last register of each output and the first registers of each input,
found at placement from the ports' timing cones. An input that reaches more than eight registers
is a broadcast (``clk``, ``rst_n`` with 591 registers, ``up_ready`` with 381, ``rsp_ready`` with
280), and its registers stay with the logic they serve. That leaves 1,619 registers, about
590 um² of scan flip-flops in a band of 20 x 172.5 = 3,450 um². A region holds them in the band
through global placement and legalization. Their logic pulls them against the band's inner edge,
so after global placement they are spread evenly across the band within each 5 um strip of rows,
and they stay fixed while the legalization stage repairs and anneals. The legalizer keeps every
cell outside a group out of its region, so the region is removed at the end of that stage, and
the port buffers and the repair's buffers can then stand beside the registers.

Every port but the clock and the scan enable gets its own buffer at the pin, which then stays
there and is not touched by the repairs. The plan's distance is therefore 5 um at most from an
output's driver to its pin, and 20 um at most across the edge from the pin to a port register.
Along the edge a register stands at the height that timing-driven placement gives it. Trials that
put each register at the height of its own pins missed setup by 47 to 91 ps at the clock stage on
the ``up_ready`` paths, whose 381 registers then stood far from their logic.

An input register at its pin is reached from the port through the port buffer and a few microns
of wire, while its budget counts from the mean clock arrival with no delay outside (Timing
budgets), so about 850 input paths need 10 to 30 ps of hold delay at FF. The slice's hold repair
may therefore use the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (RVT), which the other repairs
may not: an ``HB4xp67`` delays 34 ps at FF at 1.4 times the width of a ``BUFx2``, which delays
13 ps. The clock stage mends hold before setup and again after it, and the repairs on the routed
wires and in the ECO stage mend only the ends that miss their margin, so that an end that meets it
narrowly gets no padding. The layout check holds the slice between 51% and 55% utilization
(Size).


Size
----

The specification estimates 20,000 cells a slice and 17,000 at the top, 37,000 unique and
97,000 as placed, and sets ``MERGE_DEPTH`` (planned 8, 4 to 16 accepted) after trial
synthesis. Outstanding decompressions, and so miss bandwidth, follow the depth. Synthesis gives
19,843 standard cells for the slice, as estimated. Trial synthesis of the top gave these
counts, with the fill figure that the testbench measured at the depths it ran.

===============  ==========  =====================================
``MERGE_DEPTH``  Top cells   ``fill_cycles_per_group`` (limit 8.0)
===============  ==========  =====================================
4                26,382      13.5
8                31,715      8.13 spread, 8.40 to one slice (first trial)
16               42,413
===============  ==========  =====================================

Depth 4 comes nearest the estimate, but four decompressions in flight cannot sustain a group
every eight cycles, so the depth stays at 8 and the top is about 31,700 cells, not 17,000. Of
its 11,250 flip-flops the written-byte masks of the miss-merge table hold 2,048 (256 an entry),
the four up-channel receivers 2,776 (each a two-entry queue of 336-bit transfers) and the
response merge 1,683, and these three are the largest parts of the top. At that trial, counting
macros and slice instances, the cache was 19,853 + 31,715 = 51,568 instances unique and
4 x 19,853 + 31,715 = 111,127 with the slice placed four times, before hold repair. The depth-8 fill figures were measured with reads spread over
the four lines of their groups. An attached read is answered as its line passes in the install
stream, so line 3 is answered six cycles after line 0, and an exact eight-cycle pipeline then
measures 8 + 6/15 = 8.40 to one slice. The definition under Names removes that offset. The
spread figure then read 8.13, because a GRANT waited in its receiver's queue behind a read miss
until the matcher answered the read. Letting a read miss leave the queue when the matcher takes
it brought both figures to 8.00, and the top to 32,071 standard cells at the RTL freeze.

=========  ==================  ======  ============  ===================
Level      Cells, synthesized  Macros  Macro inputs  Hold buffers, worst
=========  ==================  ======  ============  ===================
slice      19,843              10      1,250         about 6,000
top        32,071              8       1,144         about 5,700
=========  ==================  ======  ============  ===================

Every macro input has a 50 ps hold check, and hold repair on this kit took about five buffers an
input when the macros' clock pins sat at the ends of the tree (R13). The macros' clock pins are
therefore moved onto the register tree after clock-tree synthesis, and the layout check holds
the slice's final utilization, hold buffers included, between 51% and 55%. Counts leave out
fill, tap and decap cells.

Counted as instances, with the ten macros in each slice and the eight macros and four slice
instances in the top, the slice has 19,853 and the top 32,083. The corrected size of the whole
cache is therefore 4 x 19,853 + 32,083 = 111,495 instances as synthesized, or 111,443 standard
cells with the 48 macros and the four slice instances left out, in place of the 97,000 of the
original estimate. Layout adds port buffers, scan
enable buffers, repeaters, the clock trees, hold buffers and the spare cells. On the layouts of
release 1.1 the counts are as follows (``make own-cell-growth CHECK_STAGE=final``, classes and causes in the cell growth
record of the runs).

=============  ===========  =======  =======  ===================================
Level          Synthesized  Placed   Routed   Largest added class, routed
=============  ===========  =======  =======  ===================================
slice          19,843       24,684   28,807   repair buffers (3,748)
top            32,071       42,969   51,828   repair and slew buffers (13,352)
whole, x4      111,443      141,705  167,056
=============  ===========  =======  =======  ===================================

Synthesized counts here leave out the memories and the slices. The top's repeaters stand on the
buses between the slices and the spine, which cross the channels.


Names
-----

=====================  ===================================================================
Item                   Name
=====================  ===================================================================
levels, top modules    ``dlc_slice``, ``dlc_top``
sign-off settings      ``signoff/dlc_slice.toml``, ``signoff/dlc_top.toml``
locked limits          ``signoff/dlc_slice.limits.toml``, ``signoff/dlc_top.limits.toml``
modes                  ``func``, ``bist``, ``shift``, ``capture``
clocks                 ``clk``, ``csr_clk``, ``tck``
sizing parameter       ``MERGE_DEPTH``
=====================  ===================================================================

The testbench prints these figures, each on a line ``FIGURE name value``, and ends with
``BENCH PASS`` or ``BENCH FAIL``.

==========================  ========  ===============================================================
Figure                      Limit     Measured
==========================  ========  ===============================================================
``hit_cycles_per_line``     2.0       at least 256 back-to-back read and unmasked write hits, once
                                      spread over all slices in any order and once all to one
                                      slice. Each run gives the span from the first to the last
                                      first response beat divided by the number of hits less one,
                                      and the figure is the larger of the two. A run starts and
                                      ends with hits of one kind, because a write's acknowledge
                                      leaves one cycle later in its two-cycle slot than a read's
                                      first beat.
``hit_latency_cycles``      9         largest count from request accepted to first response beat
                                      accepted, over unloaded read hits and unmasked write hits,
                                      a write counted from its beat 1 to its acknowledge (7 or 8
                                      by design). A masked write hit, a read-modify-write, is
                                      acknowledged 10 or 11 cycles after its beat 1.
``fill_cycles_per_group``   8.0       16 back-to-back read misses, each to line 0 of a group that
                                      it allocates with a clean victim, once all to one slice and
                                      once spread over all slices. Each run gives the span from
                                      the first to the last first response beat divided by 15,
                                      and the figure is the larger of the two.
``bist_tck_cycles``         2,500     first TCK of the start instruction to the last result bit
==========================  ========  ===============================================================


Protocol models
---------------

The message protocol between slice and top and the slice's lookup and install pipeline are
model-checked in Murphi with Rumur (``make model``, outside CI). Each model has a ``FAULT``
constant, and ``make model-faults`` rebuilds it with one rule of this specification removed at a
time and requires a counterexample. The runs below used 4 threads.

The message model (model/messages.m) has one slice and one set with one way, two groups of two
lines, two miss-merge entries of two read slots, one write-back queue entry, two requests
outstanding on the request channel and two writes in a run, with reads unbounded. The arbiter,
the decompression engine and the compression engine are part of it, and compressed memory is
written only when ``wb_done`` is given. It checks that every response keeps per-line order and
returns the line as of its acceptance, that no group is in two entries or held while an entry
for it is still open, that a clean line equals memory, that every message meets a state that
expects it, and that from every state all requests can still be answered, which also rules out
deadlock. It explores 765,937 states without error in 10 s. Run once by hand with two ways and
three groups it explored 15,755,194 states without error in 585 s, most of them spent on the
liveness pass, and with three requests outstanding it had not finished after 15 minutes.

The pipeline model (model/pipeline.m) takes one rule a clock cycle. It has the slice's three
install slots, taken in turn, two ways in one tag row, groups 0 to 2 in set 0 and one group in
every further set, the tag rows, pseudo-LRU bits, data macros, forwarding register and eviction
line buffer, and the stalls, issue rule and bypass given under Hit pipeline and Slice and top
messages. The top answers a miss in the cycle after it takes it and takes one message a cycle,
while fill time, gaps between install beats, commit time and ``rsp_ready`` are free. It checks
read data, that a group is in at most one way, that an offered group is not held, that a clean
line equals memory, that no data macro is used twice in a cycle and that no answer, beat or
commit comes unexpected.

Three installs are in flight at once only with three sets (a slot holds its set until its tag
write) and three merge entries (two granted installs hold theirs until the commit, and the third
needs its own). With those, the state count grows about fifteen-fold with each request: 480,369
states at three requests and 7,361,022 at four, so five would be about 110 million states and an
hour on 4 threads, by that rate (not run). ``make model`` therefore checks the pipeline in two
sizes. With the message model it took 9 min 0 s.

==============  ====  =======  ========  ==========  ===========  ======  ====================
Run             Sets  Entries  Requests  States      Rules fired  Time    Checks
==============  ====  =======  ========  ==========  ===========  ======  ====================
pipeline        3     3        4         7,361,022   23,453,680   187 s   safety
pipeline_five   2     2        5         9,509,796   34,893,188   224 s   safety
pipeline_live   3     3        3         480,369     1,210,040    83 s    safety and liveness
==============  ====  =======  ========  ==========  ===========  ======  ====================

The first size reaches three installs at once and a GRANT held back because two granted installs
are uncommitted. The second cannot hold three installs, because two of them would share a set,
but it keeps the five requests that the counterexample of P3 needs (two installs, two write hits
and a read hit that holds the response output). ``make model-faults`` therefore runs P3 in the
second size and the other pipeline faults in the first, and every fault of both models but M2 gave
its counterexample (6 min 23 s in all).

=====  =======================  ===================================================================
Fault  Rule removed             Counterexample
=====  =======================  ===================================================================
M1     up channel stalls for    A write allocates an entry and is acknowledged. A read of the same
       a merged write (a)       line attaches, the group is granted and streamed before the write
                                lands, and the read is answered with the old line ahead of the
                                write's acknowledge.
M2     entry stops matching at  No error. With the drain and the commit rule no miss of the group
       the GRANT                can reach the top between the GRANT and the tag write. The rule is
                                kept as a second guard for one state bit an entry.
M3     retire on ``wb_done``    A dirty group is evicted and its queue entry retires on the last
       (b)                      beat. A miss of the group sends its decompression request, the
                                fill reads memory before the group is stored, and a later read
                                returns old data.
M4     commit waits for the     An attached read is answered from the stream but waits in the
       answers                  top's queue. The tag write lets a write to the same line hit, and
                                its acknowledge leaves first.
M5     ``off_dirty`` kept at    The slice takes the offer, a write to the group then merges before
       the GRANT                the GRANT, and the group installs clean and loses the write on
                                eviction.
M6     drain before the         As M5 with the write's lookup still held: the GRANT goes up before
       install's tag read       the merge is matched.
M7     retry of a write that    A write merges into an entry with an attached read of its line, and
       meets an attached read   the read is answered with the write's data.
M8     miss waits for an empty  A read hits and its response waits on ``rsp_ready``. The group is
       response output          evicted clean, a write to the same line misses and merges, and its
                                acknowledge overtakes the read.
M9     commit waits for the     A write misses and merges, the group installs before the write's
       merged writes'           acknowledge leaves, and a read of the same line hits and is
       acknowledges             answered first.
P1     forwarding register      Write hits to ways 0 and 1 of one set two cycles apart. The second
                                writes its row without the first's dirty bit (R1).
P2     drain before the         A write to the offered group misses while the slice takes the
       install's tag read       offer. The GRANT goes up while the offer is still clean, the top
                                merges the write just ahead of it, and the group installs clean
                                and loses the write.
P3     tag read only when the   A write hit to way 1 reads its row while the write hit to way 0
       lookup stage will be     ahead of it stalls. It keeps the row across the stall and writes
       free                     it after the forwarding register has moved on, dropping way 0's
                                dirty bit.
P4     set busy during install  A lookup of the set misses the group that is being installed and
                                allocates a second entry for it.
P5     hits in every set wait   A hit in set 0 on way 0 meets an install beat to way 0 of set 1.
       for the victim way
=====  =======================  ===================================================================

Writing the models forced these decisions, all of them stated above.

* The slice acts on an answer before the merged write lands, which is why the up channel stalls.
* ``off_dirty`` is kept at the GRANT.
* The set is busy from the moment the offer is taken, so the drain before the tag read ends.
* A miss waits for the slice's response output to be empty.
* ``ins_commit`` waits for the merged writes' acknowledges as well as the attached reads' answers.
* The dirty write has a fixed slot and a lookup reads its tags only when the stage ahead will
  take it, so one forwarding register is enough.
* The victim way is reserved in every set.
* The top's own answers leave in the order in which they were made.
* A slot matches an offer's entry only while it is uncommitted, because an entry freed at its
  commit can be offered again while the old install still waits for its tag write.

The models leave out resets and the epoch, BIST, the register port and the TAP, which the
reset and BIST bench runs cover. They have one slice, because slices share only the response
channel and the staging ports. The message model treats a two-beat write, an eviction and a
fill each as one event and the landing of a merged write as one step, reduces data to a version
number a line, and lets the two answer sources interleave freely, which is the response merge's
worst case. The pipeline model reduces the top to the answer, offer, beat and commit timing
that the slice sees, keeps one version a group instead of bytes, and has two install beats a
group instead of eight. It is also stricter than the slice in two ways, which it therefore
leaves unchecked. It sends an install's beats only after the previous install's commit, and a
second install on the same victim way waits for the first install's last beat before its
read-out. The message model lets a write merge into an entry until its GRANT, where the top
retries a write to an entry once it is offered. Neither model has four read slots or eight
write-back entries, the message model has two merge entries and the pipeline model at most
three, and neither checks the order of decompression requests, which is free.
