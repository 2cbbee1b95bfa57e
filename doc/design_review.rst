latten-dlc design review
========================

The specification was reviewed before design work began, with concrete cases worked through
it. Rows R1 to R14 are the faults that the review showed. Rows A to F are cases settled in a
second review, and rows M and P are
counterexamples that the protocol models found when one rule was left out (specification,
Protocol models). Every fix is in the specification. Bench runs are named by their ``+test``
argument, and bench cases by the name that they print within ``+test=directed`` or
``+test=counterexamples``. The other covers are two of the project's own checks (the four-state
reset check and the layout check) and checks of the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Write hit W1 (set 5, way 0) reads the tag row at t and writes its dirty bit at t+3. Write
       hit W2 (set 5, way 1) reads the row at t+2 and writes it back at t+5 with way 0 clean,
       so way 0 is later evicted without write-back.
     - serious
     - Forwarding register for the last written tag row, used by a write whose read came
       before it.
     - ``r1_tag_forward``, pipeline model P1
   * - R2
     - R1 allocates entry e for G, G is installed but R1's answer waits on ``rsp_ready``, G is
       evicted by four installs, and W3 to G merges into the stale e and is never installed.
     - serious
     - An entry stops matching at its GRANT.
     - ``r2_entry_stops_matching`` (message model M2 finds no counterexample without it)
   * - R3
     - Answering the allocating read from staging takes 10 cycles a group on the staging read
       port, and a write-allocated group 10 on the write port.
     - serious
     - Attached reads are answered from the install stream, fills have priority on the write
       port.
     - ``+test=workload`` (``fill_cycles_per_group``)
   * - R4
     - One grant at a time installs a group every 14 cycles in one slice.
     - serious
     - The next offer is taken during an install of another set, and the tag write overlaps the
       beats.
     - ``+test=workload``, fills to one slice
   * - R5
     - An attached read's answer waits behind 32 beats while a later read of the same line hits
       the new group and is answered first.
     - serious
     - The tag write waits for ``ins_commit``, sent after every attached read is answered.
     - ``r5_same_line_order``, ``+test=random``, message model M4
   * - R6
     - A fifth read of a group during one decompression finds no read slot and is never
       answered.
     - serious
     - A full entry answers retry.
     - ``r6_attach_full``
   * - R7
     - ``MERGE_DEPTH`` + 1 misses of one slice fill every entry, the last is retried and blocks
       the grants that would free entries.
     - serious
     - A retried request is parked and offers are taken ahead of its rerun.
     - ``r7_retry_depth``, message model liveness
   * - R8
     - BIST started through the TAP under live traffic overwrites dirty groups, pending fills
       and write-backs.
     - serious
     - A start is accepted only while quiet after a core reset, a refused start is reported,
       ``req_ready`` and ``fill_ready`` stay low until BIST and the tag walk are done.
     - ``+test=bist``, ``+test=bist_refused``
   * - R9
     - A core reset alone after an odd number of register writes loses the next write, and a
       fill owed before a core reset is installed as the new entry's group.
     - serious
     - Four-phase level handshakes reset on both sides, no acknowledge during a core reset, and
       an epoch bit in ``miss_id`` and ``fill_id``.
     - ``+test=reset_core``, ``+test=reset_csr``, ``+test=reset_tap``
   * - R10
     - Every net of a data macro row leaves east on M6 over the macros, about 1,060 nets against
       840 tracks.
     - serious
     - 12 um channels between facing macro pairs hold the wrappers, write fan-out and first way
       multiplexer stage, leaving about 530 nets a row.
     - sign-off routing check of ``dlc_slice``, layout check (macros)
   * - R11
     - ``macro_mw`` set to the macro figures is added to the Liberty's own macro power, 272 mW
       against 115.6 mW.
     - serious
     - ``macro_mw`` is the figure less the Liberty power, never below zero.
     - sign-off power and IR-drop checks of both levels
   * - R12
     - ``scan_out`` has no delay in func, bist and capture, and the TAP ports none in shift.
     - minor
     - Both budgets apply in all four modes, an unused port may carry a false path with its
       reason.
     - ``signoff run --early`` on both levels in CI
   * - R13
     - Hold repair adds about five buffers a macro input, some 6,000 a slice and 5,700 at the
       top, outside the cell estimate.
     - minor
     - Macro clock pins move onto the register tree after clock-tree synthesis, placed count
       reported beside synthesized.
     - layout check (utilization of the final slice, hold buffers included)
   * - R14
     - ``trst_n`` through a ``tck`` synchronizer does nothing while TCK is stopped, and the TAP
       stays unknown in four-state simulation.
     - minor
     - The TAP state machine and instruction register take ``trst_n`` asynchronously and stay
       off the scan chains.
     - four-state reset check
   * - A
     - A write merges into entry e and is acknowledged, then the GRANT of e is processed and the
       stream starts before the write has landed in the staging slot.
     - serious
     - The top stalls the slice's up channel while a merged write waits for the staging write
       port, and the tag write waits for ``ins_commit``.
     - ``case_merged_write_before_install``, message model M1
   * - B
     - A queue entry retires on its last write-back beat, a miss of the group sends its
       decompression request, and the fill returns the group as stored before the write-back.
     - serious
     - A queue entry retires on ``wb_done``, and a matching decompression request waits for
       it.
     - ``case_wb_done_order``, message model M3
   * - C
     - Lookups stopped for every install hold the fill rate of one slice far below one group
       every eight cycles.
     - serious
     - Lookups go on for every set without an install, misses go up at once, and only hits on
       the victim way's macros wait.
     - ``case_lookup_during_install``, ``+test=workload``, pipeline model P4 and P5
   * - D
     - After two core resets the epoch has its old value again and a fill owed from before the
       first reset is accepted.
     - serious
     - The neighbours take ``rst_n`` as their channel reset and drop outstanding decompressions
       and partial packets (integration requirement), the epoch catches a beat on the wires.
     - ``+test=reset_core``
   * - E
     - ``trst_n`` leaves the BIST start request high, or a request left high across a core
       reset starts BIST by itself once the reset ends.
     - serious
     - Every ``tck`` flip-flop that can start or enable BIST clears asynchronously on
       ``trst_n``, and the core accepts a start only after seeing the request low since the
       core reset.
     - ``+test=reset_tap``, ``+test=bist_refused``, four-state reset check
   * - F
     - A core reset arrives between the two beats of a write or in the middle of a write-back,
       and the other side completes the packet with the next beats.
     - serious
     - The arbiter and the compression engine drop partial packets at ``rst_n`` and restart at
       beat 0 (integration requirement), and ``req_ready`` and ``wb_valid`` stay low during the
       reset.
     - ``+test=reset_core``
   * - M5
     - The slice takes the offer of G, a write to G then merges before the GRANT, and G
       installs clean and loses the write when evicted.
     - serious
     - ``off_dirty`` is kept when the GRANT is sent, after the drain.
     - ``m5_m6_write_at_offer``, message model M5 and M6
   * - M7
     - A write merges into an entry where a read of the same line is attached, and the read
       returns the write's data.
     - serious
     - A write that meets an attached read of its line is retried.
     - ``r6_attach_full`` (its second part), message model M7
   * - M8
     - A read hit's response waits on ``rsp_ready``, its group is evicted clean, and a later
       write to the same line misses, merges and is acknowledged before the read completes.
     - serious
     - A miss waits until the slice's response output is empty.
     - ``m8_hit_waits_for_response``, message model M8
   * - M9
     - A write merges, its group installs before the write's acknowledge leaves, and a read of
       the same line hits and completes first.
     - serious
     - ``ins_commit`` also waits for every merged write's acknowledge.
     - ``m4_m9_commit_waits``, message model M9
   * - P2
     - A lookup of G misses and is held when the offer for G is taken. Its miss reaches the top
       after the GRANT and allocates a second entry for G.
     - serious
     - The install's tag read waits until no earlier lookup of the set is in the pipeline.
     - ``p2_p4_one_entry_a_group``, pipeline model P2
   * - P3
     - A write hit keeps its tag row across a stall of the hit ahead of it and writes it after
       the forwarding register has moved on, dropping a dirty bit.
     - serious
     - The dirty write has a fixed slot, and a lookup reads its tags only when the lookup stage
       will be free for it, so no row is held across a stall.
     - ``p3_p5_stalled_write_hits``, pipeline model P3
