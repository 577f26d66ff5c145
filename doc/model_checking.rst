Model checking of the group move
================================

The group move is the one protocol of Laburnum-LFE in which several units act on shared state at
once. The rebalancer copies a group while lookups read it, the control port writes rows and directory
entries, and the bank arbiters order all of their SRAM accesses. Two Murphi models check this protocol
at the smallest size at which these requests collide.

Running the models
------------------

``make model`` runs both models and then every draft rule. It runs outside CI and needs ``rumur``
(Debian package ``rumur``) and ``gcc``. For each run, ``model/run_model.sh`` generates the checker's C
code, compiles it with ``-O2 -mcx16``, and runs it with 4 threads and a limit of 300 s. A run that
reaches the limit fails, as does a model that does not compile or a cover property that is never
reached. The checker's output, with the full trace of every counterexample, is written to
``build/model/NAME.log``.

===================  ==================================================================
Target               Runs
===================  ==================================================================
``model-messages``   ``model/move_messages.m``, which must report no error
``model-pipeline``   ``model/move_pipeline.m``, which must report no error
``model-drafts``     each draft rule of both models, which must give its counterexample
``model``            all three
===================  ==================================================================

Each model has a switch for every rule that was changed during development, and for three rules of
the specification whose loss trips checks that no other draft reaches. With a switch set to ``false``
the model uses the draft rule. ``model-drafts`` sets each switch in turn and passes only when the
checker reports the error that the draft rule is known to cause.

The message model
-----------------

``model/move_messages.m`` holds the units of the move as agents that exchange messages, in every
order. Each rule is one step of one unit.

==================  ===============================================================================
Agent               Steps
==================  ===============================================================================
host                row write by entry, row write by slot, directory map and unmap, slot reserve
                    and free, at most ``REQUESTS`` in a run, one at a time
configuration       checks and applies the request; a row write raises the table hold, then
                    translates the entry, marks the row dirty and sends the row in one step
directory           the entries (valid, bank, slot) and the slot states
rebalancer          starts a move on any valid entry and any free slot in another bank; copy
                    engine with its dirty bits and held row; flip; drain; cancel
partition           one table operation at a time for each bank, served in any order with lookups
lookup              one key in flight: allocated, reads the directory, queued, reads the row, retires
==================  ===============================================================================

The table operations and their answers are the messages. An answer that arrives at a unit in a state
that does not expect it is an error of the model (``copy data that the engine did not ask for``, for
example).

==================  =========  =================================================================
Constant            Value      Meaning
==================  =========  =================================================================
BANKS               2          each bank in a partition of its own, so that a copy read and a copy
                               write can be in flight together
SLOTS_PER_BANK      2
ENTRIES             2          both mapped to one bank at the start
ROWS                2          rows of a group
VALUES              2          contents of a row. A write always changes the row
REQUESTS            4          control requests in one run
==================  =========  =================================================================

Because banks, slots and entries are scalarsets, the checker merges states that differ only by
their names. The model leaves out:

* more than four control requests in one run, and more than one key in flight,
* the cycle timing, the priority after 32 cycles and the occupancy that drives the decision, which
  the pipeline model holds (any legal pair of entry and free slot may start a move),
* the four 32-bit words of a row transfer, which are one message here,
* reads of rows, directory entries and slot states, next-hop records and resets.

A decision that waits while a move runs is modelled only for the draft rule without a recheck. With
the recheck at the start, any pair that passes the recheck could have been decided in the cycle
before, so the waiting register adds no behaviour.

The pipeline model
------------------

``model/move_pipeline.m`` advances every unit by one ``core_clk`` cycle in each step. Every unit reads
the registers as they were at the start of the cycle and writes their next values, so two units that
act in one cycle do not see each other's writes. The inputs of a cycle are a key arriving for a row,
other lookups taking each bank, ``res_ready``, a control row write, and a move decision.

==================  ===========================================================================
Stage               Step in the model
==================  ===========================================================================
select              the key waits here. It gets its reorder slot when it enters the directory
                    stage, and the allocation pointer counts it from the next cycle
directory           reads the entry, checks the credit of its bank, and waits whole when the
                    bank's queue is full, reading the directory again in the next cycle
queue               one key a bank. The arbiter grants other traffic, the queued key or the
                    table operation, which takes the cycle after waiting ``WAIT_BOUND`` cycles
done                the key has read its row and waits in the reorder buffer
retire              the oldest done key retires when ``res_ready`` is high
==================  ===========================================================================

The model holds the table hold, the copy engine with its held row and dirty bits, the flip, the
allocation pointer noted at the flip and the count of older keys that the drain waits for.

==================  =========  ==================================================================
Constant            Value      Meaning
==================  =========  ==================================================================
BANKS               2          one partition each
SLOTS_PER_BANK      2
ROWS                2
VALUES              2
ROB                 2          reorder slots. Pointers count to 4 with the wrap bit
WAIT_BOUND          2          the bound of 32 cycles, cut down
STALL_LIMIT         5          cycles the copy engine may wait between two of its steps
==================  =========  ==================================================================

The model leaves out:

* more than one directory entry, and control writes other than row writes by entry (the message
  model holds those),
* more than one key a cycle and more than one retirement a cycle,
* the stages that only carry a key (crossbar, partition pins, match, merge), which add delay but no
  decision,
* the four words of a table transfer, which take one cycle here.

The progress check works as follows. Outside a table hold, the copy engine must send an access or
receive an answer at least once in every ``STALL_LIMIT`` cycles, whatever the other traffic does. A
table operation waits at most ``WAIT_BOUND`` cycles and is answered in the cycle after its access, so
the limit is ``WAIT_BOUND + 3``. A move whose rows are not written again by the control port therefore
ends in a bounded number of cycles under full load. Control writes that keep marking rows dirty can
delay the flip without bound, and the model does not exclude that.

Properties
----------

=====================  =========================================================================
Property               Checked as
=====================  =========================================================================
ownership              at most one valid entry names a slot; a valid entry names a mapped slot; a
                       mapped slot is named by an entry or is draining; a move target belongs to
                       the running move; no key reads a free or reserved slot; no table write
                       reaches a free slot; the copy source is the slot that the moving entry
                       names; a slot is freed only when no key in flight has read it
data                   a key returns either the row at its directory read or a row written to its
                       entry before its SRAM read; at the flip the target holds exactly the rows of
                       the group
order                  keys in flight match the reorder pointers, and results retire in order; one
                       table operation at a time on each partition port
deadlock               the message model never reaches a state without a rule, and from every
                       state a move can end and a request can complete; in the pipeline model the
                       copy engine never waits more than ``STALL_LIMIT`` cycles
=====================  =========================================================================

Cover properties show that the checks are not empty: each model reaches a flip, a drain that waits for
an older key, a row written again while its copy is held, a key that may see either row, and, in the
message model, a cancel with a copy in flight and an unmap that waits for an older key.

Results
-------

The figures come from one ``make model`` run on the project machine with 4 threads, with rumur
2025.02.02 and gcc 12.

=================================  ==========  ===========  ======  ========================
Run                                States      Rules fired  Time    Result
=================================  ==========  ===========  ======  ========================
``move_messages``                  8,291,389   36,574,747   186 s   no error, covers reached
``move_pipeline``                  2,755,320   36,157,032   76 s    no error, covers reached
=================================  ==========  ===========  ======  ========================

The message model spends about half of its time proving the two liveness properties. Each draft run
finds its counterexample within 20 s, and the whole target, with the generation and compilation of
fourteen checkers, took 6 minutes 21 seconds.

Rules that the models hold
--------------------------

These rules were fixed before the models were written, and both models hold them.

1. A control row write is collected as four 32-bit words at the top. On the last word it is
   translated once through the live directory, its dirty bit is set when its entry is moving, and the
   whole row goes to the partition as one table sequence. The translation, the mark and the start of
   the sequence happen in one cycle under a table hold, which the control unit raises one cycle
   earlier and which stops both the copy engine and the flip.
2. Each directory entry has a valid bit, cleared by reset. A clear bit makes every lookup of the entry
   a miss and keeps the entry out of moves. A directory write that would map a slot that another valid
   entry maps, or a slot that is neither reserved nor already mapped by this entry, fails with
   ``ctl_err``.
3. An accepted directory write of the moving entry cancels a move that has not flipped. Every
   accepted write that names the source or target slot also names the moving entry, because the
   source is mapped by that entry and the target is in the move target state, so this is the same
   rule as "names the moving entry, its source or its target slot".
4. After the flip, the old slot is freed only when every key allocated before the flip has retired.

The models led to these further rules:

5. The dirty bit of a row is cleared when the copy engine sends the row's read, and set by a control
   write to the row. The flip waits for no dirty row, no read in flight, no held row and the last
   target write done.
6. A cancel frees the target slot only once the copy engine has no read or write in flight. Answers
   that arrive while the cancel waits are dropped.
7. A waiting decision is checked again against the directory and the slot states in the cycle in
   which the move starts.
8. The rebalancer reads the table hold register itself, not a delayed copy, so that no copy access
   and no flip starts in the cycle in which a control row write translates.
9. At the flip, the drain counts the keys between the retirement pointer and the allocation pointer as
   it stands in the flip cycle. That pointer already counts every key that reads the directory in the
   flip cycle or later, and the drain counts down by the keys retired in each cycle.
10. A directory write that unmaps a slot (an unmap, or a map of the entry to another slot) keeps that
    slot mapped, named by no entry, until every key allocated before the write has retired. The slot
    then becomes reserved and the write is acknowledged. This replaces the draft rule of the
    specification, in which the slot became reserved at once.
11. A table operation that has waited ``WAIT_BOUND`` cycles (32 in the design) takes the next cycle
    of its bank, ahead of lookups.
12. A read of a cancelled move may still be waiting at the source bank after the cancel has ended and
    after software has freed the source slot. This does no harm, because the partition serves one
    table operation at a time and the engine drops the answer. The ownership check therefore forbids
    only table writes to a free slot.

Counterexamples found during development
----------------------------------------

Each row is a draft rule, selected by setting its switch to ``false``. ``make model`` shows every one
of these counterexamples again.

========================  ===================  ============================================  =====
Switch                    Model                Counterexample                                Rule
========================  ===================  ============================================  =====
``DIRTY_AT_READ``         both                 The dirty bit was cleared when the copy's     5
                                               target write was done. The copy read row 1,
                                               a control write of row 1 went to the source
                                               and set the bit, and the done of the stale
                                               target write cleared it. The flip mapped a
                                               target whose row 1 lacked the acknowledged
                                               write.
``CANCEL_WAITS``          messages             The cancel freed the target at once. The      6
                                               copy read of row 0 was still waiting at the
                                               source, and its data arrived at an idle
                                               engine.
``TABLE_HOLD``            messages             A row write by entry was translated before    1
                                               the move started and sent later. The copy
                                               read the row first, no dirty bit was set,
                                               and the write reached the source after the
                                               flip, so it was lost.
``START_RECHECK``         messages             A decision for entry 0 waited, software       7
                                               unmapped entry 0, and the move then started
                                               and copied a slot that no entry named.
``UNMAP_DRAIN``           messages             A key read entry 0 and waited for its bank.   10
                                               Software unmapped entry 0 and the old slot
                                               became reserved, so a row write by slot
                                               could reach it before the key read it.
``NOTE_CURRENT_POINTER``  pipeline             The flip noted a copy of the allocation       9
                                               pointer one cycle old. A key that read the
                                               directory in the flip cycle went to the old
                                               slot without being counted, and the slot was
                                               freed while the key waited in its queue.
``HOLD_SEEN_AT_ONCE``     pipeline             The rebalancer saw the hold one cycle late.   8
                                               A control write and a move started in one
                                               cycle, and in the next the control unit and
                                               the copy engine both started an operation
                                               on the source partition's table port.
``TABLE_PRIORITY``        pipeline             Without the priority after the bound, other   11
                                               lookups in every cycle held the copy read
                                               forever.
========================  ===================  ============================================  =====

Three more switches drop a rule of the specification, so that the checks they trip are seen to fail.

======================  ========  ==========================================================
Switch                  Model     Draft rule and the check that fails
======================  ========  ==========================================================
``MAP_CHECK``           messages  A directory write may map any slot. Two valid entries name
                                  one slot (``one valid entry a slot``).
``SLOT_WRITE_CHECK``    messages  A row write by slot is also taken for a mapped slot. A key
                                  returns a row that no write by entry gave (``lookup
                                  returned a row that no write gave``).
``ROB_ROOM``            pipeline  A key enters the directory stage without a free reorder
                                  slot (``keys in flight match the pointers``).
======================  ========  ==========================================================

No draft rule trips the remaining checks: in the message model ``valid entry names a mapped slot``,
``target slot belongs to the move`` and ``mapped slot is named or draining``, and in the pipeline
model the ownership invariants, ``lookup read a free slot`` and its lookup data check. The lookup data
check of the pipeline model is the same expression as the one that ``SLOT_WRITE_CHECK`` trips in the
message model.

Two faults of the pipeline model itself first hid real hazards, and were found because a draft rule
passed. The model gave a key its reorder slot one stage early, which left a spare cycle, so the
pointer copy that was a cycle late did no harm. It also let the flip see a dirty bit that the
control unit set in the same cycle. Once the allocation was moved to the stage where Laburnum-LFE plan
(Pipeline) puts it and every unit read the registers of the last cycle, both draft rules failed.

Directed testbench cases
------------------------

Each counterexample, and each failing case of the design review on the move, becomes a directed case
of the top-level testbench. In every case the testbench enables the rebalancer with a low threshold
and drives keys so that one bank runs over the threshold and a quiet bank has a free slot. It checks
every result against its reference model.

================================  ===================================================================
Case                              Steps and expected outcome
================================  ===================================================================
``move_dirty_recopy``             During a move, keep the target bank busy so that copy writes wait,
                                  and write each row of the moving entry by entry at different
                                  times. After the flip, keys of every row return the last
                                  acknowledged rows.
``move_cancel_copy_in_flight``    Keep the source bank busy so that a copy read waits, then rewrite
                                  ``DIRECTORY[e]`` of the moving entry with its own value. The move
                                  is counted as cancelled and ``SLOT[target]`` reads 3 until the read
                                  ends, then 0. Reserve the old target, write its rows by slot, map a
                                  spare entry to it and look it up. The new rows come back.
``move_cancel_source_freed``      Cancel as above by unmapping the moving entry while its copy read
                                  waits. When the unmap is acknowledged, free, reserve and write the
                                  old source by slot, map it again and look it up. The new rows come
                                  back.
``move_write_translate_hold``     Write rows of the moving entry by entry back to back for the whole
                                  move, so that writes meet the move's start, the copies of their
                                  own rows and the flip. After the move every row holds its last
                                  acknowledged value.
``move_write_at_move_start``      Complete word 3 of a row write by entry in the cycles around the
                                  start of a move (sweep the delay of the write over the decision
                                  time). No write is lost and no table sequence is corrupted.
``move_decision_recheck``         Let a second decision wait while a move runs, then unmap its entry
                                  (or reserve its target slot). The waiting decision is dropped:
                                  no move of that entry starts and the reserved slot stays reserved.
``dir_unmap_key_in_flight``       Send six beats of keys of entry ``e`` with ``res_ready`` low,
                                  then unmap ``e``. The unmap is not acknowledged and ``SLOT`` of
                                  the old slot reads 2 until those keys have retired from the
                                  reorder buffer. Then it reads 1. A row write by slot to it
                                  before then is impossible, because the request has not
                                  completed.
``move_flip_pointer``             Send keys of the moving entry in every cycle around the flip with
                                  ``res_ready`` low. ``SLOT`` of the old slot reads 2 until the last
                                  key that could have used it has retired, then 0. Reserve and
                                  write it at once. No earlier key returns the new rows.
``move_full_load``                Send keys at full rate to every bank, with no idle cycle in the
                                  source or target bank, during a move. The move ends. The
                                  testbench allows 4,000 cycles, from 32 rows, two accesses a row,
                                  33 cycles of waiting and about 12 of transfer each.
``slot_write_after_flip``         After a move, write a row by slot to the old source slot. It fails
                                  with ``ctl_err`` in every state but reserved (the design review's
                                  case of a write lost at the old slot).
``slot_reserve_vs_target``        Reserve the slot that the rebalancer would pick as its target and
                                  load it by slot. The rebalancer never picks it, and mapping a
                                  second entry to a slot that a valid entry maps fails.
================================  ===================================================================

Changes to the specification
----------------------------

The models led to these changes of the interface specification outside its section on the group
move. Each is now in the specification in the words below.

Directory writes
~~~~~~~~~~~~~~~~

The first draft of the specification said that the slot that entry ``e`` mapped before becomes
reserved at once, so that software can free it once the keys that used it have retired from the reorder
buffer. Software cannot see when that is, and the message model shows a key that reads the slot after
software has written it by slot (case ``dir_unmap_key_in_flight``). The specification now says:

    A write of ``DIRECTORY[e]`` with bit 31 set maps entry ``e`` to the written bank and slot. It is
    accepted when the slot is reserved, or is the slot that entry ``e`` already maps. The slot then
    becomes mapped. A write with bit 31 clear unmaps entry ``e``. When an accepted write leaves the
    slot that entry ``e`` mapped before named by no entry, that slot stays mapped until every key
    whose reorder slot was allocated before the write has retired from the reorder buffer. It then
    becomes reserved, and only then is the write acknowledged. Any other write fails, so that two valid
    entries never name one slot. A read returns the entry as the lookups see it.

An unmap of an entry that is not valid is accepted and changes nothing.

Slot states
~~~~~~~~~~~

The meaning of state 2 is now "mapped: a valid directory entry names it, or keys that read it before a
flip or a directory write have not yet retired from the reorder buffer".

Failed writes and the cancel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first draft said that a write that names the moving entry, the source slot or the target slot cancels
the move, and also that a failed request has no effect. Only an accepted write of the moving entry's
``DIRECTORY`` word cancels, and the section on the group move now says so. The sentence on
cancelling in the directory paragraph now refers to it in the same terms.

Request time
~~~~~~~~~~~~

The paragraph on directory writes says that a directory write that unmaps a slot completes only
when the keys allocated before it have retired from the reorder buffer, so it can wait as long as
``res_ready`` stays low.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

The table of concurrent requests has these rows:

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
Directory write that unmaps a slot, keys in       The old slot stays mapped and the write is
flight that read it                               acknowledged after those keys have retired
                                                  from the reorder buffer
Row write by entry in the cycle of a flip         Goes to the slot that the entry names when
                                                  word 3 is translated. A write to the source
                                                  before the flip marks the row dirty, so the
                                                  flip waits for its copy
Cancel while a copy access is in flight           The target becomes free when the access ends
================================================  ==============================================
