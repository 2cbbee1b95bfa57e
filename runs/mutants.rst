Surviving mutants
=================

Sign-off's mutant check passes its bars at both levels on the current RTL, in which the fill
receiver, the response merge and the BIST status path to the TAP have changed since the second
layout pass (the record "Second layout pass"). The changed RTL gave the check a new draw. Run on
each level with ``--only mutants`` before the last testbench case went in, it left eleven
survivors, seven in the slice and four in the top. The whole sign-off that followed (record "Fill
position, response grant and BIST capture") left ten, because the new directed case catches
mutant 90. With the TAP's status synchronizer behind a wrapper (record "TAP status synchronizer
behind a wrapper") the whole sign-off gave the same counts and the same ten survivors::

   dlc_slice  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   dlc_slice  control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   dlc_top    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   dlc_top    control  90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The numbers are those of the new draw. Nine survivors are the nine of the earlier draws, and eight
of them kept their numbers. Mutant 21 is mutant 20 of the earlier draws, the same change on the
same line (``dlc_tap_fsm.v:74``)::

   survivor 21 (all): rtl/common/dlc_tap_fsm.v:74: u_tap.u_fsm.state[1] stuck at 1 in
   'state == CAPTURE_IR', in the logic of u_tap.u_fsm.capture_ir (Yosys's $eq, pin A, bit 1 of 4)

Capture-IR is code 10 and Update-DR code 8, so with bit 1 stuck at 1 the compare also matches in
Update-DR, which is the change that ``tap_20`` follows. Two survivors are new::

   survivor 11 (all): rtl/common/dlc_bist_analyzer.v:54: g_data_ram[0].u_data_ram.u_analyzer.rst_n
   stuck at 1 in '!rst_n', in the logic of g_data_ram[3].u_data_ram.u_analyzer.fail

   survivor 90 (control): rtl/slice/dlc_slice_install.v:280:
   'bank_full[slot_readout_row[readout_slot][2:0]]' stuck at 0 in
   '~bank_full[slot_readout_row[readout_slot][2:0]]', in the logic of u_slice2.u_install.readout_bank_free

Mutant 90 makes slice 2's read-out take an eviction buffer bank as free even while it holds a beat
that has not been sent. That matters only once the banks fill, so the directed run now holds the
write-back channel closed behind twelve dirty evictions of each slice, and the whole sign-off's
mutant check caught it there.

We traced each of the ten survivors to what it changes at the ports and registers. None
changes a value that the interface defines, so no test written from the specification can catch
one. Four change a module's output, but only where it carries no meaning: the slice's
``up_entry`` during an EVICT, slice 1's response beat while its valid is low, the macros' inputs
while their enables are low, and one slice BIST result between a core reset and the next start. All ten are proved to change nothing that is read, mutant 100
together with a short argument and one assumption that only the pipeline model checks.

How the proofs are made
-----------------------

``make mutant-proofs`` runs the proofs. ``make mutant-proofs-bad`` runs a bad twin of each of the
thirteen proofs, and every twin must be refused (the tools page). Twelve twins are mutants of the
same logic that do change what is read or written, and the thirteenth is the tag port proof without
the top's side. We tried the equivalence checker first, on the RTL before the present changes,
with the mutated RTL synthesized and proved against the RTL from a reset. It proved mutant 98, but it ends INCONCLUSIVE wherever the mutant's
registers part from the design's and agree again only under a condition ("no relation between the
registers was found"):

==================================  ======  ============================
Unit                                Mutant  Equivalence checker
==================================  ======  ============================
``dlc_bist_analyzer``               98      EQUIVALENT, 1 s
``dlc_tap``                         21      INCONCLUSIVE after 451 s
``dlc_slice``                       29      INCONCLUSIVE after 884 s
slice response and response merge   108     INCONCLUSIVE after 557 s
==================================  ======  ============================

The other proofs therefore run in SymbiYosys with ABC's PDR, which stand in for the equivalence
checker on them alone. A proof copies the RTL, adds to one module a shadow of the registers that
the mutant changes, and asserts that the shadow agrees with the design wherever the rest of the
design reads those registers. Until the first such read the mutant and the design run alike, so
a proof that holds from a reset shows that the mutant changes nothing that is read. The clock
gates become flip-flop enables for the model checker, and the memories read any data, which only
widens what is checked.

The proofs on the whole slice but ``result_11`` state as assumptions what the top drives into it.
BIST starts only on a cache that has accepted no request since the core reset (interface, BIST start),
so ``bist_run`` stays low once a lookup has reached the slice, and offers, install beats,
commits and answers only follow lookups that the slice has taken. The receiver proof replaces the
matcher, the staging port, the install streamer and the write-back queue by their handshake
rules. An answer comes exactly two cycles after the matcher takes a miss (its compare and decide
stages), and each unit takes only what is requested (``grant_taken``, ``merge_pick`` and
``evict_taken`` are all gated by their requests). Every assumption is a rule of the interface or
a line of the top's RTL, and none was proved on its own.

The twins of the merge proof and the two proofs of mutant 7 were added last. ``merge_bad`` grants
every waiting slice at once instead of the round-robin's pick. ``bist_bad`` and ``bist_slice_bad``
no longer clear the controller's ``active`` when ``bist_run`` falls, so a run that ends in
mid-march leaves the macros on the BIST side during the walk that follows. The model checker
refused them at steps 2, 3 and 4 of their counterexamples.

Results
-------

=====  ===  ===================================  =======================================  ======================
Level  No.  Change                               What it changes                          Proof, run time
=====  ===  ===================================  =======================================  ======================
slice  7    ``dlc_bist_ctrl.v:104``, active      After BIST is done and while             ``bist_7``, 0 s, and
            set again after done                 ``bist_run`` is still high, the          ``bist_7_slice``,
                                                 controller turns active for a cycle      16 s
                                                 every seven, reads and writes nothing,
                                                 and moves only the macros' inputs
                                                 while their enables are low.
slice  11   ``dlc_bist_analyzer.v:54``, data     Its fail bit and first failing address   ``result_11``, 11 s
            macro 3's result not cleared at a    from a core reset until the next start.
            core reset                           The top reads them only at the end of a
                                                 run, and every run begins with a start.
slice  13   ``dlc_slice_up.v:85``,               The slice's ``up_entry`` during EVICT    ``up_13``, 0 s
            ``up_entry[3]`` inverted at each     transfers. The top keeps the entry of
            EVICT transfer                       every transfer but reads it only from a
                                                 GRANT (``grant_entry`` under
                                                 ``grant_taken``).
slice  29   ``dlc_slice_install_slot.v:79``,     Nothing. A ninth row would need bank 0   ``slot_29``, 13 s
            slot 2 reads out past eight rows     of the eviction buffer free, and bank 0
                                                 holds the slot's own first beat until
                                                 its EVICT sends it.
slice  98   ``dlc_bist_analyzer.v:39``,          Nothing. ``addr_stage`` keeps its value  ``analyzer_98``, 1 s
            ``addr_stage`` not cleared at a      at a start, and it is read only in the
            start                                cycle after a check, which loads it.
slice  100  ``dlc_slice_install_slot.v:101``,    Nothing. The two decisions differ only   ``tag_rule_100``,
            slot 1 decides its read-out on the   for a victim that is dirty and not       91 s, and
            valid bit of way 2 or 3              valid, and no tag word is written so.    ``slot_100``, 15 s
slice  106  ``dlc_slice_tag_port.v:81``, a       Nothing. That cycle is the first of a    ``tagport_106``, 13 s
            lookup's tag read granted in a       walk, after a core reset or a BIST run,
            walk cycle with no write             and no lookup waits then.
top    21   ``dlc_tap_fsm.v:74``, capture_ir     Nothing. ``ir_shift`` is loaded with     ``tap_20``, 0 s
            also in Update-DR                    0101 there, and every path to Shift-IR
                                                 or Update-IR passes Capture-IR first.
top    101  ``dlc_up_receiver.v:203``,           Nothing. A merged write's beats stand    ``receiver_101``, 3 s
            receiver 2's ``write_line`` loads    at the head from the cycle before the
            in every cycle but the acknowledge   acknowledge, and beat 1 follows beat 0,
                                                 so the line is the write's whenever it
                                                 is used.
top    108  ``dlc_slice_response.v:68``, slice   Slice 1's response beat while its        ``response_108``, 2 s,
            1's output register loads whenever   ``rsp_valid`` is low. The merge grants   ``merge_grant``, 4 s
            it is free                           one source at a time and takes a beat
                                                 only with its valid.
=====  ===  ===================================  =======================================  ======================

Run times are from the runs on the current RTL, the model checker's as SymbiYosys reports them in
whole seconds, or the whole run of the equivalence proof for mutant 98. Each proof's bad twin was
refused, with a counterexample or NOT-EQUIVALENT, in 0 s to 63 s.

Mutant 11 changes one analyzer of the slice. Its fail bit and first failing address are cleared at
a BIST start but no longer at a core reset, so after a core reset they keep the last run's result
(or the power-up value) until the next start, while the design's are zero. The slice's
``bist_result`` has two readers in the top, both in the BIST sequencer: the fail flags, which
give ``bist_fail`` as the run finishes, and the result copy that the TAP reads, which is loaded as
done rises. The sequencer finishes only in a cycle after every unit has shown done, and the slices
share its core reset, so a slice's results are read only while its ``bist_done`` is high and in
the cycle after. Each rise of ``bist_run`` gives the analyzers a start, and done rises a whole March
run later. ``result_11`` carries the mutant's result beside the design's in all ten analyzers of the
slice and asserts that the two agree once a start has been seen since the core reset, and wherever
done is high or was high in the cycle before. It makes no assumption on the slice's inputs but
``scan_en`` and ``test_mode`` held low. Asserted beside the claim, the run capture's state follows the
start (a run level seen in the last cycle means a start since the reset, and done means a run level
in the last cycle). Without those PDR counted through the march one frame at a time and had not
closed after 35 minutes (frame 1,415). With them it closes in 11 s. Its twin ``result_bad`` loses
the clear at a start as well, so a failure from an earlier run or from power-up would reach the next
run's end. It is refused at step 1 (the claim after a start). No counterexample reaches a read at
done, which would take a whole March run of about 2,570 cycles.

Mutant 21 is proved by ``tap_20`` as it stands. The proof is of the state machine alone, which has
not changed, and it shows that neither Shift-IR nor Update-IR comes between an Update-DR and the
next Capture-IR. ``capture_ir`` and ``ir_shift`` are read only in the instruction register, which
has not changed either. The new BIST status path in the TAP uses ``capture_dr`` and ``shift_dr``,
not ``capture_ir`` or ``ir_shift``.

Mutant 108 reaches the pins in one case. The merge's output register also loads during a core
reset, so after a reset in mid-traffic ``rsp_data`` can hold slice 1's idle beat while
``rsp_valid`` is low, where the interface leaves it undefined. We found this by reading the RTL
and did not trace it in a run. The response merge has changed since, in its grant prediction and
round-robin, and ``merge_grant`` still proves one grant at a time on it.

Mutant 7 is of the kind that sign-off sets aside (a memory's pins while idle), but that analysis
did not finish on the slice. ``bist_7`` shows on the controller alone that the mutant's controller
differs from the design's only in ``active``, ``draining`` and the drain count, only while done is
set, and that the march then stands at its end and reads and writes nothing. ``bist_7_slice``
shows on the whole slice that while done is set no lookup has been taken since the core reset and
the walk is stopped, and that the slice's own accesses then hold every macro enable low. The
controller's other outputs feed the slice as in the design, and ``active`` only selects the BIST
side of the macros' input multiplexers. In the top ``bist_run`` falls two cycles after the slices'
done, so the mutant makes one such cycle a run. Proved in one step on the whole slice, the claim
took 1,417 s with a weaker assertion on the shadow and had not finished after 30 minutes with the
complete one.

Mutant 29 needed the state of the eviction buffer spelled out before the model checker could
close it. The banks below the read-out count are full, an eviction's unsent beats lie at or above
the count, a dirty victim waits for its GRANT with all eight banks full and no eviction left, and
only one slot is before its GRANT. With those asserted beside the claim the proof takes 22 s, and
without them it had not finished after 30 minutes.

Mutant 100 needed two proofs and a short argument. The victim choice takes the first invalid way,
so a valid victim means that all four ways are valid, and the mutant then decides as the design
does. The two decisions differ only for a victim that is dirty and not valid. ``tag_rule_100``
shows on the whole slice that no word written to a tag macro is dirty and not valid, whether the
walk, BIST, an install or a write hit writes it, and that the slice reads no row before it has been
written since power-up. ``slot_100`` shows that every slot decides as the design does while each
word that the slice reads keeps that rule. Both proofs assume that rule on the slice's read data,
and they fit together by induction over time. The first read that broke the rule would need an
earlier write that broke it or a read of a row not yet written, and ``tag_rule_100`` excludes both
as long as every earlier read kept the rule. That step, and that a macro returns the word last
written to the row, are argued and not proved.

A write hit is the hard case. It takes its row from the forwarding register when the tag write
ahead of it was to the same row, and sets the dirty bit of the way that it found valid in its own
read. With memories that read any data, the model checker found in 40 s a run in which the two
disagree, which a macro cannot do. In ``tag_rule_100`` one row of each tag macro therefore keeps
its valid and dirty bits as written, while its tags and all other rows read any data, and the
claim is made for that row, which may be any row. The next counterexample (step 54, after 19
minutes) had two ways of a set holding the lookup's tag, so the hit encoder named a third way,
which was invalid. The proof therefore also assumes that a group is in at most one way of its
set. The pipeline model checks that (specification, Protocol models), but no proof on the RTL
does, and the cache would return wrong data anyway if it failed. With both, PDR had not closed
after 30 minutes. It closes in 134 s with these invariants asserted beside the claim:

* Every compared row is the row just read from both macros.
* The hit way is valid in it, and it keeps the rule.
* At a write hit, the row that the dirty bit is added to has the valid and dirty bits that the
  macro holds, and the row read has its valid bits.
* A slot's row keeps the rule from its victim choice to its tag write.

``tag_rule_bad`` sets the dirty bit of the other way of the hit's pair. Its counterexample needs an
install on the tracked row before the hit, 54 cycles in all, and PDR took 12 min 28 s to find it.
This twin alone is therefore searched by BMC to 60 cycles, which refuses it in 67 s.
``choice_bad`` also takes the dirty bit from way 2 or 3 and is refused at step 37 in 45 s. Three
more variants of ``tag_rule_100`` were run once by hand and are not in the list. A walk that starts
at row 1 after a core reset fails the claim that no row is read before it is written (step 35,
41 s). Without the one-way assumption, or without the row kept as written, the invariants fail at
step 37 (39 s and 41 s).

Runs
----

.. code-block:: sh

   make mutant-proofs
   make mutant-proofs-bad

On the current RTL the thirteen proofs took 3 min 13 s and their thirteen bad twins 3 min 57 s,
on one thread each but for the equivalence checker's four::

   analyzer_98: PASS, proved
   tap_20: PASS, proved
   up_13: PASS, proved
   response_108: PASS, proved
   merge_grant: PASS, proved
   receiver_101: PASS, proved
   tagport_106: PASS, proved
   slot_29: PASS, proved
   bist_7: PASS, proved
   bist_7_slice: PASS, proved
   tag_rule_100: PASS, proved
   slot_100: PASS, proved
   result_11: PASS, proved
   analyzer_bad: PASS, refused as it must be
   tap_bad: PASS, refused as it must be
   up_bad: PASS, refused as it must be
   response_bad: PASS, refused as it must be
   merge_bad: PASS, refused as it must be
   receiver_bad: PASS, refused as it must be
   tagport_bad: PASS, refused as it must be
   slot_bad: PASS, refused as it must be
   bist_bad: PASS, refused as it must be
   bist_slice_bad: PASS, refused as it must be
   tag_rule_bad: PASS, refused as it must be
   choice_bad: PASS, refused as it must be
   result_bad: PASS, refused as it must be

The twins' counterexamples were found at steps 1 to 54 (``tag_rule_bad`` by BMC at step 54, 44 s).

After the RTL's comments were cut to labels (now commit 70b5e31, which changes no code), sign-off's
mutant check ran on both levels with ``--only mutants`` on that RTL and, for comparison, at
e80f888, whose RTL is that of release 1.0. Both drew the same mutants with the same
numbers, changes and verdicts, the same nine survived, and the bars gave 90 % and 85 % in the
slice and 96.667 % and 90 % in the top. Only source lines moved, and the table gives the new ones. Before the comment change mutant 7 was at
line 108, 13 at 87, 29 at 81, 98 at 42, 100 at 103, 106 at 83 and 101 at 206, while 20 and 108 kept
their lines. The proofs find their code by its text and not by its line, and on that RTL
the twelve proofs of that time passed and their twins were refused again with the lines listed above,
in 6 min 39 s and 6 min 14 s. For nine caught mutants the check named another run as the one that
caught them (``reset_csr`` for ``reset_core`` in six slice mutants, ``reset_tap`` for
``bist_refused`` in three top mutants). The runs without a mutant changed their order of run times
between the two checks, and the RTL as read and the testbench are the same, so we take this to be
the order in which the check tries its runs.

Left open
---------

Mutant 90 is counted above as a survivor until a mutant run of the top with the new directed case
has caught it. ``result_bad`` is refused on the claim after a start and not at a read, so that a
whole run reaches done in the model is not shown by a counterexample.

Mutant 100 rests on the argument above and on the assumption that a group is in at most one way
of its set, which only the pipeline model checks. The proofs are of the RTL, and all but mutant 98
rest on the open model checker rather than the equivalence checker. The assumptions on the top's
side were read from the interface and the top's RTL and were not proved. Sign-off's mutant check
takes no account of these proofs.
