latten-dlc interface
====================

This document gives what ``dlc_top`` shows at its ports and registers, so that the cache can be
verified from it alone. The cache answers line reads and writes from the arbiter, sends a
decompression request for each group that misses, takes the group back on the fill channel,
and sends dirty groups to the compression engine on the write-back channel. A register port
on its own clock and an IEEE 1149.1 TAP complete it. The specification explains
how the cache works inside.

A byte address is 40 bits. A line is 64 bytes and a group 256 bytes, four lines. The group
address is ``addr[39:8]`` and the line within the group ``addr[7:6]``. Byte *i* of a beat is
bits 8i+7:8i of its data.


Ports
-----

``MERGE_DEPTH`` (default 8, 4 to 16) is the only parameter. It sets how many decompressions can
be outstanding. Entry numbers are 4 bits wide at every depth.

========================  ====  =====  ==========================================================
Port                      Dir   Width  Meaning
========================  ====  =====  ==========================================================
``clk``                   in    1      core clock, 1.0 ns
``rst_n``                 in    1      core reset, active low, asynchronous to ``clk``
``req_valid``             in    1      request beat valid
``req_ready``             out   1      request beat taken when both are high at a ``clk`` edge
``req_write``             in    1      1 write (two beats), 0 read (one beat)
``req_addr``              in    40     byte address, ``addr[5:0]`` ignored, repeated on beat 1
``req_id``                in    8      request id, repeated on beat 1
``req_data``              in    256    write data of the beat
``req_mask``              in    32     byte enables of the beat, bit *i* for byte *i*
``rsp_valid``             out   1      response beat valid
``rsp_ready``             in    1      response beat taken when both are high
``rsp_id``                out   8      id of the request answered
``rsp_write``             out   1      1 write acknowledge (one beat, data zero)
``rsp_last``              out   1      last beat of the response
``rsp_data``              out   256    beat 0 bytes 0 to 31 of the line, beat 1 bytes 32 to 63
``miss_valid``            out   1      decompression request valid
``miss_ready``            in    1      request taken when both are high
``miss_addr``             out   32     group address
``miss_id``               out   5      ``{epoch, entry[3:0]}``
``fill_valid``            in    1      fill beat valid
``fill_ready``            out   1      fill beat taken when both are high
``fill_id``               in    5      ``miss_id`` of the request that this fill answers
``fill_data``             in    256    beat *b* holds bytes 32b to 32b+31 of the group
``fill_last``             in    1      beat 7
``wb_valid``              out   1      write-back beat valid
``wb_ready``              in    1      write-back beat taken when both are high
``wb_addr``               out   32     group address, on every beat
``wb_data``               out   256    beat *b* holds bytes 32b to 32b+31 of the group
``wb_last``               out   1      beat 7
``wb_done``               in    1      one group stored for each cycle high, oldest unreported first
``csr_clk``               in    1      register port clock, 10 ns
``csr_rst_n``             in    1      register port reset, active low
``csr_req``               in    1      four-phase request
``csr_ack``               out   1      four-phase acknowledge
``csr_write``             in    1      1 write, 0 read
``csr_addr``              in    8      byte address, word aligned
``csr_wdata``             in    32     write data
``csr_rdata``             out   32     read data, valid while ``csr_ack`` is high
``tck``                   in    1      TAP clock, 20 ns
``trst_n``                in    1      TAP reset, active low, asynchronous
``tap_tms``               in    1      TAP mode select
``tap_tdi``               in    1      TAP data in
``tap_tdo``               out   1      TAP data out, changes on the falling edge of ``tck``
``test_mode``             in    1      1 in scan shift and capture
``scan_en``               in    1      1 during scan shift
``scan_in``               in    16     scan chain inputs
``scan_out``              out   16     scan chain outputs, low in the RTL before stitching
========================  ====  =====  ==========================================================

The three clocks are asynchronous to each other. ``req_*``, ``rsp_*``, ``miss_*``, ``fill_*``,
``wb_*``, ``test_mode`` and ``scan_en`` belong to ``clk``, ``csr_*`` to ``csr_clk`` and ``tap_*``
to ``tck``. In functional use ``test_mode`` and ``scan_en`` are 0.


Transfers
---------

Every channel with a valid and a ready transfers one beat at each ``clk`` edge at which both are
high. A sender holds valid and the beat's contents from the cycle it raises valid until the
transfer, and valid never waits for ready. The cache keeps this rule on its outputs and expects
it on its inputs.

Request
~~~~~~~

A read is one transfer with ``req_write`` 0. ``req_data`` and ``req_mask`` are ignored. A write
is two transfers of the same request, beat 0 (bytes 0 to 31 of the line) and then beat 1 (bytes
32 to 63), with ``req_write`` 1 and the same address and id on both. No other request may come
between the two beats, and idle cycles between them are allowed. ``req_mask`` enables each byte
of the beat. A write whose mask bits are all set is unmasked, and any other write is masked. A
write with no bit set is acknowledged and changes no byte, but like any write it makes its group
dirty, so the group is written back when it is evicted. ``addr[5:0]`` is ignored.

The cache may drop ``req_ready`` in any cycle, also between the two beats of a write. It takes
no request while the core is in reset, during the tag walk that follows a core reset, and from
an accepted BIST start until BIST is done and the tags have been walked again.

Response
~~~~~~~~

Each accepted request gets exactly one response, with its id. A read response is two beats,
``rsp_last`` set on beat 1. A write response is one beat with ``rsp_write`` 1, ``rsp_last`` 1 and
data zero. The beats of one response are consecutive transfers, and no other response comes
between them. The arbiter may hold ``rsp_ready`` low for any time. The cache then keeps its
responses and, once its buffers are full, stops taking requests.

A read returns the line as left by every write to that line accepted before the read. The id is
returned as given, and the cache places no condition on ids. Two requests with the same id to
different lines may be answered in either order.

Decompression request and fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A decompression request is one transfer of the group address and ``miss_id``
(``{epoch, entry}``). The decompression engine answers it with one fill of eight beats, beats 0
to 7 in order, ``fill_last`` on beat 7 and ``fill_id`` equal to the request's ``miss_id`` on every
beat. The eight beats of one fill are consecutive transfers, with idle cycles between them
allowed and no beat of another fill between them. Fills may come back in any order with respect
to their requests.

``fill_ready`` is high in every cycle in which the core is out of reset, the tag walk is done
and BIST is not running. An entry waits for its fill from the cycle in which its decompression
request is first offered until the fill's beat 7 is taken. The engine sends no beat for a request
that it has not taken. A beat whose ``fill_id`` names an entry that is not
waiting for its fill, or whose epoch is not the current one, is taken, dropped and counted in
DROPPED. The epoch flips each time a core reset ends. At most ``MERGE_DEPTH`` decompressions are
outstanding, and at most one for any one group.

Write-back and wb_done
~~~~~~~~~~~~~~~~~~~~~~

A write-back sends one dirty group as eight beats, beats 0 to 7 in order, ``wb_last`` on beat 7
and ``wb_addr`` on every beat. The beats of one group are consecutive transfers with nothing of
another group between them. Groups go out in the order in which they were evicted.

A group counts as written back when its beat 7 is taken. The compression engine holds
``wb_done`` high for one cycle once it has stored the oldest written-back group that it has not
yet reported, at the earliest in the cycle after that group's beat 7. Each cycle in which
``wb_done`` is high reports one group, in write-back order, so ``wb_done`` may stay high over
consecutive cycles for consecutive groups. A cycle of ``wb_done`` while no written-back group is
unreported is ignored. At most eight groups are written back or waiting to be without their
``wb_done``. Once the cache has evicted a dirty group it sends no decompression request for that
group until the ``wb_done`` of that write-back has come, so no miss for the group is raised
between its first write-back beat and the cycle of ``wb_done`` that reports it.

Register port
~~~~~~~~~~~~~

An access is a four-phase handshake on ``csr_clk``.

1. The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and, for a write,
   ``csr_wdata`` stable.
2. The cache raises ``csr_ack``. For a read, ``csr_rdata`` is valid while ``csr_ack`` is high.
3. The requester drops ``csr_req``. The other inputs may then change.
4. The cache drops ``csr_ack``, and the next access may begin.

When the core and the register port are out of reset, ``csr_ack`` rises within 8 ``csr_clk``
cycles of ``csr_req`` rising and falls within 8 of ``csr_req`` falling. When either reset ends,
the register port reloads CONFIG into the core, and an access can wait for that reload. After a
core reset the reload can come after the first access and delay the one after it. Each of the
first two accesses after either reset has its ``csr_ack`` rise within 16 ``csr_clk`` cycles of
``csr_req`` rising or of the reset ending, whichever is later, and so does an access held over a
core reset. Apart from the two cases given under Resets, no acknowledge is given while the core
is in reset or ``csr_rst_n`` is low. Every access makes a round trip into the core clock domain,
and a read returns a snapshot taken during the access.


Registers
---------

Addresses are byte addresses of 32-bit registers.

=======  ==========  ======  ============  ================================================
Addr     Name        Access  Reset         Fields
=======  ==========  ======  ============  ================================================
0x00     ID          RO      0x444C4301    constant
0x04     CONFIG      RW      0x00000020    [7:0] ``retry_wait``, [31:8] reserved, read 0
0x08     STATUS      RO      0x00000000    see below
0x10     HITS        RO      0             lookups that hit
0x14     MISSES      RO      0             lookups that missed and were attached, merged or
                                           allocated
0x18     RETRIES     RO      0             retry answers to misses
0x1C     DROPPED     RO      0             fill beats dropped
0x20     WRITEBACKS  RO      0             groups written back, counted when beat 7 is taken
=======  ==========  ======  ============  ================================================

``retry_wait`` is the number of core cycles that a retried request waits before it is looked up
again, if no install comes first. A value of 0 reads back as written and acts as 1. It sets only
the time to the answer, never its content.

Counters are 32 bits and wrap. A request that is retried counts once in RETRIES for each retry
and then once in HITS or MISSES, so when the cache is quiet HITS + MISSES equals the number of
requests accepted since the core reset. A write counts once.

=====  ================  ======================================================================
Bit    Name              Meaning
=====  ================  ======================================================================
0      ``ready``         tag walk done and BIST not running, so ``req_ready`` may be high
1      ``bist_running``  an accepted BIST run has not finished
2      ``bist_done``     a BIST run has finished since the core reset
3      ``bist_fail``     the last finished run found a failing macro
4      ``bist_refused``  a BIST start was refused since the core reset or the last accepted start
=====  ================  ======================================================================

STATUS bits 31:5 read 0. Counters and STATUS clear at a core reset. CONFIG is held in the
register port's clock domain, so it keeps its value across a core reset and returns to its reset
value at a register port reset. A write to a read-only or unused address is acknowledged and
ignored, and a read of an unused address returns 0.


TAP
---

The TAP has the IEEE 1149.1 state machine and a 4-bit instruction register that captures
``0101``. Test-Logic-Reset selects IDCODE. A new instruction, and a new BIST_CTRL value, takes
effect on the rising edge of ``tck`` that leaves Update-IR or Update-DR. ``tap_tdo`` comes from
a flip-flop on the falling edge of ``tck`` that ``trst_n`` clears, and it is driven low outside
Shift-IR and Shift-DR. Data registers shift least significant bit first.

=======  ============  =======================================================================
Code     Name          Data register
=======  ============  =======================================================================
0001     IDCODE        32 bits, captures 0x0DC10001
1111     BYPASS        1 bit, captures 0
1000     BIST_CTRL     1 bit, captures the start request, Update-DR with 1 raises the start
                       request and with 0 drops it
1001     BIST_STATUS   4 bits, captures ``{refused, fail_any, done, running}``, ``running`` first
1010     BIST_RESULT   432 bits, captures all 48 results at Capture-DR
others   BYPASS
=======  ============  =======================================================================

Result *k* stands in bits 9k+8:9k of BIST_RESULT as ``{fail, first_fail_addr[7:0]}``, so bit 0,
shifted out first, is bit 0 of macro 0's address. A passing macro reads all zero. Before a run is
done the captured value is not defined, and after done it is stable until the next accepted
start or core reset.

=========  ===========================================================================
*k*        Macro
=========  ===========================================================================
10s + m    slice *s* (0 to 3), data macro of way *w*, half *h* at ``m = 2w + h``
           (``h`` = 0 for the lower 128 bits), for m = 0 to 7
10s + 8    slice *s*, tag macro of ways 0 and 1
10s + 9    slice *s*, tag macro of ways 2 and 3
40 + j     fill staging macro *j* (0 to 3), bits 64j+63:64j of the 256-bit row
44 + j     write-back buffer macro *j* (0 to 3), bits 64j+63:64j of the 256-bit row
=========  ===========================================================================

The first failing address is the row of the first read that differed from its expected value.
For the 128-row and 64-row macros its top bits are zero.

BIST start
~~~~~~~~~~

BIST overwrites every macro. The core accepts a start when the start request rises, as seen in
the core clock domain, if all of these hold.

1. The request has been seen low since the last core reset.
2. No request has been accepted on the request channel since the last core reset. Beat 0 of
   a write counts as an accepted request.
3. BIST is not running.

Otherwise the start is refused. A start request that is still high when a core reset ends is
refused too, once the core sees it after the reset. A refused start sets STATUS.bist_refused and
BIST_STATUS.refused, which stay set until the next core reset or accepted start, and changes
nothing else. An accepted start clears the done, fail and refused bits and the results, sets
running, and drops ``req_ready`` and ``fill_ready``. When every macro is done, running clears,
done and fail are set, the slices walk their tags, and ``req_ready`` and ``fill_ready`` rise
again. A run takes 2,560 core cycles of March C- plus the crossings. Dropping the start request
never stops a run.

BIST on a tester
~~~~~~~~~~~~~~~~

The hand-off carries the whole BIST session as a vector file (``dlc_top_bist.vec``), written
from the RTL by the build. Each line is one TCK cycle and gives ``trst_n``, ``tap_tms``,
``tap_tdi`` and the expected ``tap_tdo`` as 0, 1 or X. The inputs change at the falling edge of
``tck`` and ``tap_tdo`` is compared at the rising edge, except where the file says X. The header
lists the conditions: ``clk`` at 1.0 ns and ``csr_clk`` at 10 ns from the first line, ``rst_n``
and ``csr_rst_n`` driven with ``trst_n``, ``test_mode`` and ``scan_en`` low, and no request,
fill or register access. A comment marks the first cycle of every step and of every macro's
field.

=================  ==========  ==================================================================
Step               TCK cycles  Expected ``tap_tdo``
=================  ==========  ==================================================================
Reset              1 to 10     X, with ``trst_n`` low for four cycles
IDCODE             11 to 47    0x0DC10001 from cycle 14 on, the version bits 31:28 X
BIST_CTRL          48 to 63    ``0101`` from Shift-IR, then the start request as 0
Wait               64 to 325   X, 262 cycles in Run-Test/Idle
BIST_STATUS        326 to 344  ``0101``, then running 0, done 1, fail_any 0 and refused 0 at
                               cycles 339 to 342
BIST_RESULT        345 to 791  ``0101``, then 432 zeros, BIST_RESULT bit *i* at cycle 358 + *i*
Test-Logic-Reset   792 to 796  X
=================  ==========  ==================================================================

A tester cannot poll BIST_STATUS, so the wait is fixed. With the 5 drain cycles and about 16
cycles of crossings and handshake, a run on the 256-row macros takes 2,581 core cycles, or 129
TCK cycles at 1.0 ns. The wait is twice that plus 3 cycles for the TCK synchronizers, so it
covers a run with ``clk`` slowed to 2 ns. On the final netlist the shortest wait that passed was
118 cycles.

The fields of BIST_RESULT fall in cycle order, so macro *k*'s first failing address takes cycles
358 + 9k to 365 + 9k, bit 0 first, and its fail bit cycle 366 + 9k. A good part matches every
compared bit. A failing part shows fail_any as 1 at cycle 341, and every failing macro shows its
fail bit as 1 and its first failing address in the eight cycles before. The mismatching cycles
of the result read therefore name the macro and its row. For example, a cell of row 37 stuck at
0 in macro 29 (slice 2, tag macro of ways 2 and 3) gives mismatches at cycles 341, 619, 621, 624
and 627. Cycle 627 is the fail bit of macro 29, and cycles 619, 621 and 624 are its address bits
0, 2 and 5, so the first failing address is 37.

A run that has not finished by the status read shows running 1 and done 0 at cycles 339 and
340, and its result is not defined. A refused start shows refused 1 at cycle 342. With these
vectors that means the part took a request after its reset.


Where requests meet
-------------------

Requests to different lines may complete in any order, and so may decompression requests,
fills and write-backs of different groups. The cases below fix the outcome wherever requests
meet on one address or resource. A retry inside the cache is seen at the ports only as time and
in RETRIES.

==================================  ============================================================
Case                                Outcome
==================================  ============================================================
Two requests to one line            Complete in acceptance order. The later response's first
                                    beat comes after the earlier response's last beat, and a
                                    read sees every write to the line accepted before it.
Reads to a group being              Up to four reads of one group attach to its outstanding
decompressed                        decompression and are answered as the group is installed.
                                    A fifth is retried and is answered later, in order.
Write to a group being              Merged into the group. The write response is given once
decompressed                        its data is stored, and the group is installed dirty. A
                                    write to a line that has a read waiting on the same
                                    decompression is retried, and completes after that read.
Write to a group whose fill is      Merged as above until the group is offered for install,
complete                            which can be as soon as its fill's last beat. From then on
                                    it is retried until the group is installed, and then hits.
Miss of a group just installed      Hits. A miss that met the group before its install is
                                    answered from the install. No second decompression of the
                                    group is requested while one is outstanding.
Requests to a set with an           Wait until the install has written its tag, then behave as
install in progress                 after it. Requests to other sets go on.
Miss of a group being written       The decompression request waits for the ``wb_done`` of that
back                                write-back, so the fill carries the written-back data.
Fill for an entry not waiting,      Taken, dropped and counted in DROPPED, one count a beat.
or of the other epoch
BIST start                          Accepted or refused as given under BIST start.
==================================  ============================================================


Resets
------

Each reset may come alone at any time, also in mid-traffic. The table gives what is seen during
the reset and from the first cycle after it ends.

===============  =================================================  ===========================================
Reset            During                                             After it ends
===============  =================================================  ===========================================
``rst_n``        From the third ``clk`` edge after ``rst_n``        The slices walk their tags. ``req_ready``
                 falls, ``req_ready``, ``fill_ready``,              and ``fill_ready`` rise no later than 48
                 ``rsp_valid``, ``miss_valid`` and ``wb_valid``     ``clk`` cycles after ``rst_n`` rises. A
                 are low. Responses, decompressions and             request offered in the first cycle waits
                 write-backs in flight are dropped, and the cache   for ``req_ready`` and then misses, since
                 contents, dirty groups included, are lost. An      the cache is empty. The first decompression
                 access that the core finished just before the      request carries the new epoch. Counters,
                 reset can still be acknowledged, with correct      STATUS and BIST results are clear, CONFIG
                 data, at any of the first three ``csr_clk`` edges  keeps its value.
                 after ``rst_n`` falls. An access that it had not
                 finished is held and completed after the reset
                 ends. At no other time does ``csr_ack`` rise. The
                 TAP's state and the BIST start request are
                 untouched, and from the fall of ``rst_n``
                 BIST_STATUS and BIST_RESULT capture zero.
``csr_rst_n``    ``csr_ack`` can still rise at either of the first  CONFIG is 0x00000020 and the core acts on
                 two ``csr_clk`` edges after ``csr_rst_n`` falls,   that value before the first access is
                 because the reset acts two edges after the pin,    acknowledged. An access begun in the first
                 and it is low from the third. An access in         cycle is acknowledged normally.
                 progress is abandoned. Core traffic goes on
                 unchanged.
``trst_n``       The TAP is in Test-Logic-Reset, ``tap_tdo`` is 0   IDCODE is selected. A run in progress
                 and the BIST start request is low. Core traffic    finishes and keeps its results. The first
                 and the register port go on unchanged.             TCK after the reset is a normal TAP cycle.
===============  =================================================  ===========================================

Once the resets have acted, every output except ``rsp_data`` and ``wb_data`` has a known value.
Those two are defined only in a cycle in which their valid is high.

The arbiter, the decompression engine and the compression engine take ``rst_n`` as their channel
reset. At it they drop partial packets and outstanding decompressions, restart at beat 0 and
report no ``wb_done`` for groups written back before it. A fill beat that is on the wires when
the reset arrives is caught by the epoch and dropped. These requirements on the neighbours are
stated in the integration notes, and the cache relies on them.
