Laburnum-LFE interface
======================

Laburnum-LFE looks up IPv4 destination keys in an indexed, partitioned prefix table. The packet parser
hands it up to four keys a cycle, and it returns one 64-bit next-hop record for each key to the
forwarding stage, in the order in which the keys arrived. The ports and registers below are enough to
verify the block, and Laburnum-LFE plan gives the structure behind them.

Clocks and resets
-----------------

Every lookup port and all lookup logic run on ``core_clk``. The control port runs on ``mgmt_clk``, which
is asynchronous to ``core_clk``.

======================  ===========================================================================
Signal                  Use
======================  ===========================================================================
``core_clk``            1.176 ns (850 MHz) in functional mode, 10 ns in scan shift
``mgmt_clk``            10 ns in both modes
``core_rst_n``          core reset, active low, asynchronous at the pin
``mgmt_rst_n``          management reset, active low, asynchronous at the pin
======================  ===========================================================================

Each reset is synchronized to its clock on both edges. The block samples the pin through two
flip-flops, and its logic enters and leaves reset at the second rising edge of its clock that sees the
new level. The handshake outputs of a domain (``key_ready`` and ``res_valid`` on the core side,
``ctl_ack`` on the management side) are gated by that synchronized reset, so they fall at the same edge
at which the logic behind them enters reset, and every handshake output changes only on a rising edge
of its clock. A transfer can therefore still complete at the first edge after the pin falls. Its
contents are lost with the rest of the logic's state. At power-up the registers hold arbitrary values,
so every output is undefined until the logic has entered reset, and you must judge none before then.

Hold each reset pin asserted for at least four ``mgmt_clk`` periods and at least eight ``core_clk``
periods (40 ns at the rated clocks). The partitions enter and leave reset two core cycles after the top,
so a core reset of about two core cycles, which 40 ns gives with ``core_clk`` at 30 ns, lets a partition
return credits of keys from before the reset after the top's counters have cleared. A pulse of four core
cycles or more is enough at that clock.

Ports
-----

Lane ``i`` of a bus occupies the ``i``-th field from bit 0, so ``key_data[32*i+31:32*i]`` is the key of
lane 0 for ``i`` = 0. Every output comes from a register, gated only by its domain's reset as above.

==================  ====  =====  ===========  ===============================================
Port                Dir   Width  Clock        Meaning
==================  ====  =====  ===========  ===============================================
``key_valid``       in    4      core_clk     lanes of the beat that carry a key
``key_data``        in    128    core_clk     the 32-bit keys, lane ``i`` in bits ``32i+31:32i``
``key_tag``         in    32     core_clk     an 8-bit tag a lane, returned with the result
``key_ready``       out   1      core_clk     the block accepts a beat at this edge
``res_valid``       out   4      core_clk     lanes of the result beat that carry a result
``res_data``        out   256    core_clk     the 64-bit next-hop records
``res_tag``         out   32     core_clk     the tags of the keys
``res_hit``         out   4      core_clk     the key matched a prefix
``res_ready``       in    1      core_clk     the forwarding stage takes the result beat
``ctl_req``         in    1      mgmt_clk     a control request
``ctl_write``       in    1      mgmt_clk     the request is a write
``ctl_addr``        in    16     mgmt_clk     register word address
``ctl_wdata``       in    32     mgmt_clk     write data
``ctl_ack``         out   1      mgmt_clk     the request completes at this edge
``ctl_err``         out   1      mgmt_clk     the completing request failed
``ctl_rdata``       out   32     mgmt_clk     read data of the completing request
``scan_en``         in    1      both         scan shift enable
``test_mode``       in    1      both         test mode: bypasses the reset synchronizers
``scan_in``         in    17     both         chains 0 to 15 on core_clk, chain 16 on mgmt_clk
``scan_out``        out   17     both         as ``scan_in``
==================  ====  =====  ===========  ===============================================

In functional mode ``scan_en`` and ``test_mode`` must be held low.

Lookup
------

Key beats
~~~~~~~~~

A key beat transfers at a rising edge of ``core_clk`` at which ``key_ready`` is high. It carries the keys
of the lanes whose ``key_valid`` bit is set. A beat with no valid bit transfers nothing. The keys of one
beat arrive in lane order, lane 0 first, and any pattern of valid bits is allowed. The parser may change
the beat at any edge, whether or not it transferred.

``key_ready`` is a registered output. The block can take every beat that the parser offers while
``key_ready`` is high, because a skid buffer of four beats behind the key registers holds the beats that
arrive before a stall is seen at the port. ``key_ready`` falls when that buffer cannot take four more
beats. The buffer fills when one of these holds:

* a beat waits in the credit stage because one of its banks has no free queue entry or one of its
  partitions has no room for its keys in its dispatch queue,
* the reorder buffer has fewer free slots than the keys of the beat at the head of the skid buffer,
* results back up because ``res_ready`` is low.

A key is never dropped, duplicated or reordered by a stall.

Result beats
~~~~~~~~~~~~

A result beat transfers at a rising edge at which ``res_ready`` is high and ``res_valid`` is not zero.
Results leave in the order in which their keys arrived, and a result beat fills its lanes from lane 0
up, so ``res_valid`` is always ``0001``, ``0011``, ``0111`` or ``1111`` when it is not zero. Lane ``i``
carries the next-hop record in ``res_data[64*i+63:64*i]``, the key's tag in ``res_tag[8*i+7:8*i]`` and
``res_hit[i]``. A result beat may mix keys of different key beats. While ``res_ready`` is low the result
beat holds its value. The block may present a result beat whether or not ``res_ready`` is high. A lane
whose ``res_valid`` bit is low carries no result: its data, tag and hit bits have no defined value, and
after power-up they may hold the start values of registers that have no reset.

Up to four result beats wait between the reorder buffer and the result port, so results of keys that
retired before an acknowledge can still leave in the first four result beats after it.

Lookup function
~~~~~~~~~~~~~~~

1. Key selection. The directory index is six key bits at the positions in ``DIR_SELECT``: bit ``j`` of
   the index is key bit ``DIR_SELECT.pos[j]``. The row within the group is five key bits at the
   positions in ``ROW_SELECT``: bit ``j`` of the row is key bit ``ROW_SELECT.pos[j]``.
2. Directory. Entry ``e`` names a bank (0 to 15) and a slot (0 to 7) in it. Bank ``b`` is bank ``b mod
   4`` of partition ``b / 4``. The SRAM row is ``slot * 32 + row``.
3. Match. A row holds two 64-bit entries, entry 0 in bits 63:0 and entry 1 in bits 127:64:

   ========  ======  ====================================================
   Bits      Field   Meaning
   ========  ======  ====================================================
   31:0      prefix  the prefix, most significant bit first
   37:32     length  prefix length in bits; 0 matches every key, and a
                     value above 32 is taken as 32
   39:38     ---     reserved, ignored
   47:40     index   next-hop index
   62:48     ---     reserved, ignored
   63        valid   the entry takes part in matching
   ========  ======  ====================================================

   A valid entry matches when the first ``length`` bits of the key, from bit 31 down, equal those of
   the prefix. The longer matching entry wins, and entry 0 wins a tie.
4. Result. On a match the result carries next-hop record ``index`` and ``res_hit`` is high. On a miss,
   and for every key whose directory entry is not valid, it carries record ``DEFAULT_NEXTHOP`` and
   ``res_hit`` is low.

Latency and rate
~~~~~~~~~~~~~~~~

Without contention a key's result is valid 14 cycles after the edge that transferred its beat (the
result leaves at the 14th rising edge after it when ``res_ready`` is high), and never more than 16. The
block sustains four lookups a cycle, 3.4 G/s at 850 MHz, on keys spread across the banks, with
``res_ready`` high and no control traffic. Each bank reads one row a cycle and each partition takes two
requests a cycle, so traffic that sends more than one key a cycle to one bank, or more than two to one
partition, is slower.

Control port
------------

The host raises ``ctl_req`` with ``ctl_write``, ``ctl_addr`` and ``ctl_wdata`` and holds all four
stable until the request completes. A request completes at the rising edge of ``mgmt_clk`` at which
``ctl_ack`` is high. ``ctl_ack`` is high for exactly one cycle, and ``ctl_err`` and ``ctl_rdata`` are
valid in that cycle. After the completing edge the host must hold ``ctl_req`` low for at least one
cycle before the next request. ``ctl_rdata`` is zero for a write and for a failed request.

A request that fails completes with ``ctl_err`` high and has no effect, except as under Core reset
alone. A request fails when:

* its address is not in the register map, or it writes a read-only register,
* it needs the core (every address from ``0x0010`` up) while the core is in reset,
* a rule of its register below rejects it.

Requests that need the core cross to ``core_clk`` and back through two synchronizer stages each way, so
they take several ``mgmt_clk`` cycles, and longer when they wait for a bank or a retirement cycle as below.
The bench run ``test=nexthop`` prints the longest next-hop write it saw as ``FIGURE
nexthop_write_mgmt_cycles`` (10 cycles in the run of commit fd195cf). Software must not assume a fixed
count.

Registers
---------

Addresses are word addresses on ``ctl_addr``. Fields not named are reserved: written as zero, read as
zero.

Management registers
~~~~~~~~~~~~~~~~~~~~

These work while the core is in reset.

=========  =============  ====  ==========  =========================================================
Address    Name           Kind  Reset       Content
=========  =============  ====  ==========  =========================================================
0x0000     ID             RO    0x4C464501  identifies the block and its version
0x0001     SCRATCH        RW    0           free for software
0x0002     STATUS         RO    --          bit 0: the core is in reset, as seen on ``mgmt_clk``
=========  =============  ====  ==========  =========================================================

Core registers
~~~~~~~~~~~~~~

These are reset by the core reset.

=========  ===============  ====  ===========  =====================================================
Address    Name             Kind  Reset        Content
=========  ===============  ====  ===========  =====================================================
0x0010     DIR_SELECT       RW    0x3FEEF37A   six 5-bit key bit positions, ``pos[j]`` in bits
                                               ``5j+4:5j``; reset positions 26 to 31
0x0011     ROW_SELECT       RW    0x019C5ED5   five 5-bit key bit positions, ``pos[j]`` in bits
                                               ``5j+4:5j``; reset positions 21 to 25
0x0012     DEFAULT_NEXTHOP  RW    0            bits 7:0: record returned on a miss
0x0013     REBALANCE        RW    0x0004_0C00  bit 0 enable; bits 12:8 threshold; bits 19:16 margin
0x0014     MOVE_STATUS      RO    0            see Group move
0x0015     MOVE_COUNT       RO    0            bits 15:0 moves done, bits 31:16 moves cancelled
0x0016     DECISION_TIME    RO    0            cycle counter at the last registered move decision
0x0017     BEAT_TIME        RO    0            cycle counter at the last key beat transfer
0x0020+b   OCCUPANCY[b]     RO    0            bits 4:0: credits in use of bank ``b`` (0 to 15)
0x0030+b   HIGH_WATER[b]    RW    0            bits 4:0: the highest ``OCCUPANCY[b]`` since the core
                                               reset ended or since the last accepted write of this
                                               register, one cycle behind; a write of any data
                                               restarts the mark from the bank's occupancy (see
                                               High-water marks)
0x0100+e   DIRECTORY[e]     RW    0            entry ``e`` (0 to 63): bit 31 valid, bits 6:4 slot,
                                               bits 3:0 bank
0x0200+s   SLOT[s]          RW    0            slot ``s = bank*8 + slot``: bits 1:0 state
0x1000+    NEXTHOP          RW    --           ``0x1000 + 2*index + half``: half 0 is bits 31:0 of
                                               record ``index``, half 1 bits 63:32
0x2000+    ROW_BY_ENTRY     RW    --           ``0x2000 + 128*entry + 4*row + word``
0x4000+    ROW_BY_SLOT      RW    --           ``0x4000 + 1024*bank + 128*slot + 4*row + word``
=========  ===============  ====  ===========  =====================================================

The cycle counter reads 0 after the first rising edge that follows the edge at which the core leaves
reset, counts one at each later edge and wraps at 2^32. ``BEAT_TIME`` and ``DECISION_TIME`` take the
value that it holds after their event's edge, so a beat that transfers at the n-th edge after the core
leaves reset loads n - 1.

A key in flight when ``DIR_SELECT``, ``ROW_SELECT`` or ``DEFAULT_NEXTHOP`` is written uses the old or the
new value. Once a key has used the new value every later key does, and so does every key transferred
after the acknowledge.

Slot states
~~~~~~~~~~~

Each of the 128 slots (16 banks of 8) has a state. Reads of ``SLOT[s]`` return it, and writes are
commands in bits 1:0.

=====  ===========  ==========================================================================
Code   State        Meaning
=====  ===========  ==========================================================================
0      free         holds no group. The rebalancer may pick it as a move target
1      reserved     held by software, which may write its rows by slot
2      mapped       a valid directory entry names it, or keys that read it before a flip or a
                    directory write have not yet retired from the reorder buffer
3      move target  a move is copying a group into it
=====  ===========  ==========================================================================

========  ==============================================================================
Command   Effect
========  ==============================================================================
1         reserve: free becomes reserved; fails in any other state
0         free: reserved becomes free; fails in any other state
2, 3      fail
========  ==============================================================================

Directory writes
~~~~~~~~~~~~~~~~

A write of ``DIRECTORY[e]`` with bit 31 set maps entry ``e`` to the written bank and slot. It is
accepted when the slot is reserved, or is the slot that entry ``e`` already maps. The slot then becomes
mapped. A write with bit 31 clear unmaps entry ``e``, and an unmap of an entry that is not valid is
accepted and changes nothing. When an accepted write leaves the slot that entry ``e`` mapped before
named by no entry, that slot stays mapped until every key whose reorder slot was allocated before the
write has retired from the reorder buffer. It then becomes reserved, and only then is the write
acknowledged, so such a write can wait as long as ``res_ready`` stays low. Any other write fails, so
that two valid entries never name one slot. An accepted write of the moving entry cancels a move that
has not flipped (see Group move) before it takes effect, and a failed write has no effect on the move.
A read returns the entry as the lookups see it. A read of an entry that is not valid returns 0.

Table rows
~~~~~~~~~~

A row is 128 bits, written and read as four 32-bit words, word ``w`` being bits ``32w+31:32w``.
Because the bank SRAM has no write mask, a row is always written whole. Writes of words 0, 1 and 2 (to
any row address) are held in a staging register at the top. A write of word 3 completes the row. The
block writes ``{word 3, staged word 2, staged word 1, staged word 0}`` to the row that word 3 addresses,
in one SRAM write, and acknowledges word 3 only when that write is done. You must therefore write words
0, 1, 2 and 3 of a row in that order. The row staging register and the next-hop staging register are
separate, so a next-hop write may come between the words of a row write and the other way round. A read
of any word reads the row from the SRAM and returns the word.

``ROW_BY_ENTRY`` addresses a row through the live directory. It fails when entry ``e`` is not valid.
The address is translated once, when word 3 is written, so a move cannot split a row write. A write
to a row of a group that is being moved goes to the source slot and marks the row to be copied again.

``ROW_BY_SLOT`` addresses a row by its physical bank and slot. A write fails unless the slot is
reserved. Software can therefore load a new group but cannot write a slot that lookups or a move use.
Reads work in every state.

A table operation waits for a cycle in which its bank serves no lookup. If it has waited 32 cycles it
takes the next cycle. Each partition serves one table operation at a time, so during a group move an
operation first waits for a copy access in flight on its partition to end, and that access can itself
wait 32 cycles for its bank. A lookup of a row and a write of that row are ordered by their SRAM accesses.
A key whose beat transferred after the write was acknowledged sees the new row, and a key in flight
during the write may see either row, never a mix of the two.

Next-hop records
~~~~~~~~~~~~~~~~

The block keeps four copies of the 256-record next-hop table, one for each result lane. A write of
half 0 is held in a staging register at the top. A write of half 1 writes the record ``{half 1,
staged half 0}`` to all four copies in one cycle, and is acknowledged when that is done. You must write
half 0 and then half 1. A read returns one half of the record in copy 0.

Each access takes one retirement cycle, in which no result retires. It waits for a cycle with nothing
to retire, for at most 32 cycles, and then takes the next cycle. All lanes of one result beat therefore
always read the same version of every record. A key whose result retires after the write was
acknowledged sees the new record, so only the first four result beats after the acknowledge can still
carry the old record (see Result beats).

Group move
----------

A group is the 32 rows of one slot. The rebalancer moves a group from a busy bank to a quiet one while
lookups go on, and flips the directory entry when the copy is complete.

Occupancy and decision
~~~~~~~~~~~~~~~~~~~~~~

Each bank has a credit counter of ``QUEUE_DEPTH`` credits (24). A key takes a credit of its bank at the
third rising edge after the edge that transferred its beat, when the beat does not wait, and gives it
back when its bank queue entry is freed. A key whose directory entry is not valid takes no credit.
``OCCUPANCY[b]`` is the number of credits in use.

With ``REBALANCE.enable`` set, the decision logic picks:

* the source bank: the bank with the highest occupancy, when it is above ``threshold``, with a tie
  going to the lowest bank number,
* the entry: the lowest-numbered valid entry that maps a slot of the source bank, other than the entry
  of a move that is copying or being cancelled,
* the target: the bank with the lowest occupancy that has a free slot and whose occupancy is below
  ``threshold - margin``, with a tie going to the lowest bank number, and the lowest free slot in it.

It registers a decision within 7 cycles of the credit change that made it possible, whether or not a
move is running. ``DECISION_TIME`` is loaded when a decision is registered while none waits. One
decision waits while a move runs. Before a waiting decision starts, it is checked again:
``REBALANCE.enable`` must be set, the source bank must still be above ``threshold``, the target bank
below ``threshold - margin`` with its chosen slot free, and the entry still valid in the source bank.
Otherwise it is dropped.

A single group whose own keys keep its bank above ``threshold`` moves again after every move, for as long
as that traffic lasts. Clear ``REBALANCE.enable`` to stop it.

High-water marks
~~~~~~~~~~~~~~~~

Each bank has a high-water mark, ``HIGH_WATER[b]``, so that software can size a bank queue's burst
tolerance from the bank's peak occupancy, which occasional reads of ``OCCUPANCY[b]`` miss. The mark is
a register of the core: reads and writes fail while the core is in reset, the core reset alone clears it
to 0, and a reset of the management domain alone leaves it as it is.

The mark follows the occupancy one core cycle behind. At each rising edge of ``core_clk`` it takes the
larger of its own value and ``OCCUPANCY[b]`` as it stood before that edge, so every occupancy that the
bank has held for a cycle reaches the mark at the next edge. It never falls except by a write or the core
reset. A burst that ended before the read, however long ago, is therefore seen at its peak: the mark keeps
the highest occupancy of the burst until a write of the register or the core reset.

A request to ``HIGH_WATER[b]`` acts in the core at one edge, the edge that ends the cycle in which the
core executes it. That edge comes after ``ctl_req`` rises (after the request's synchronizer and decode
cycles) and before ``ctl_ack`` rises. A read of ``OCCUPANCY[b]`` samples the counter at the same edge of
its request as a read of ``HIGH_WATER[b]`` samples the mark. The exact cycle of that edge depends on the
phase of the two clocks, so at the ports the outcome is known within these bounds:

* A read returns the mark as it stands before its edge. The answer is at least every occupancy that the
  bank held since the mark last restarted and before ``ctl_req`` rose, and at most the highest occupancy
  that it held since then and before ``ctl_ack`` rose. A rise at the read's own edge is not in the answer.
* An accepted write restarts the mark at its edge from ``OCCUPANCY[b]`` as it stood before that edge. The
  write data is ignored. Credits of the bank taken or returned at that same edge count from the next edge
  on, as any other change does: credits taken raise the mark by their number one cycle later, and a
  credit returned leaves the mark at the occupancy before the return, one above the new occupancy. A write
  and a rise at the same edge therefore never lose the rise.
* A write of ``HIGH_WATER[b]`` restarts bank ``b`` alone. The bank comes from the core's registered copy
  of the request's address. Writes of other registers, reads, moves and the rebalancer leave every mark
  as it is.

A write that the core has executed before a management reset has restarted the mark, although the reset
drops its acknowledge, and software cannot tell whether that happened. Write the register again after a
management reset if you need a known start.

What a mark cannot tell:

* A peak between a read and the next restarting write is lost, since the write restarts from the
  occupancy at its own edge. To measure back-to-back intervals, write the register and then read it, and
  take the reads, not the writes, as the interval's ends.
* A mark of ``QUEUE_DEPTH`` (24) means the bank ran out of credits at least once. A beat to a bank without
  credits waits whole and ``key_ready`` falls, which stops every bank, so while one bank is full the other
  banks' marks understate their demand.

``ID`` is unchanged from the previous release. To find out whether a block has the marks, check that
``STATUS`` bit 0 is clear and read ``HIGH_WATER[0]``: the read completes without ``ctl_err`` only in a
block that has them.

Copy and flip
~~~~~~~~~~~~~

A move starts by setting its target slot to move target. It then copies the 32 rows, one at a time. A
row is read in a cycle in which the source bank serves no lookup, and written in one in which the
target bank serves none. A row that has waited 32 cycles takes the next cycle, so a move ends under
full load unless control writes keep changing its rows.

Each row has a dirty bit. All 32 are set when the move starts. A row's bit is cleared when the copy
engine's read of the row is sent to the source, and set again by a control write to that row of the
moving group, which goes to the source slot. Dirty rows are copied again. A control row write is
translated, marked and sent to its partition as one operation that neither a copy access nor the flip
can interrupt, so it goes whole to the source before the flip or whole to the target after it.

The flip waits until no row is dirty, no copy read is in flight, no copied row waits to be written and
the last target write is done. It then writes the entry with the target bank and slot and sets the
target slot mapped. The source slot stays mapped, named by no entry, until every key allocated before
the flip has retired from the reorder buffer, and then becomes free.

``MOVE_STATUS`` holds: bit 0 a move is running, bit 1 a decision waits, bits 13:8 the entry, bits 19:16
the source bank, bits 22:20 the source slot, bits 27:24 the target bank, bits 30:28 the target slot.
Bit 0 is set from the start until the old slot, or the target of a cancelled move, becomes free. Bits
30:8 describe the running move, or the last one when none runs. A move counts in ``MOVE_COUNT`` as done
when its old slot becomes free, and as cancelled when the cancelling write takes effect.

Cancelling
~~~~~~~~~~

An accepted write of the moving entry's ``DIRECTORY`` word that arrives before the flip cancels the
move, and then takes effect. A rewrite of the entry with its own bank and slot is enough. Writes that
would map another entry to the source or the target slot fail, because the source is mapped and the
target is a move target, and a failed write has no effect on the move. After a cancel the target slot
stays a move target until the copy access in flight, if any, has ended, and then becomes free. A
waiting decision is not cancelled, but it is checked again before it starts.

After the flip such a write takes effect as usual. The old source slot still becomes free only after
the keys allocated before the flip have retired from the reorder buffer.

Resets in operation
-------------------

Core reset alone
~~~~~~~~~~~~~~~~

From the edge at which the core logic enters reset, ``key_ready`` and ``res_valid`` are low, every key
in flight is lost, and every core register, the directory, the slot states and the move return to their
reset values. SRAM contents are kept but are no longer named by any valid entry. A move may have left a
group's latest rows in a slot that software never wrote, so after a core reset write a group's rows again
before you map it. ``key_ready`` rises one cycle after the core leaves reset, and a beat offered at that
edge is accepted.

The management side sees the core reset through a synchronizer. While it does, every request that needs
the core completes at once with ``ctl_err``, and a request that was in flight to the core completes with
``ctl_err``. A request whose acknowledge from the core reaches the management side before the reset does
completes normally, and took effect before the reset. A row or next-hop write that fails because of the
core reset may already have been written to its SRAM. Management registers keep working.

Management reset alone
~~~~~~~~~~~~~~~~~~~~~~

From the edge at which the management logic enters reset, ``ctl_ack`` is low and a request in flight is
dropped without completion. A control operation that the core had already started finishes there.
Lookups go on unaffected. ``SCRATCH`` returns to 0. A request still raised when the reset ends is taken
as a new request.

After either reset
~~~~~~~~~~~~~~~~~~

Before it takes a new request that needs the core, the management side sends one flush request across
the crossing, which does nothing, and waits for its acknowledge and for the acknowledge to fall again.
The core acknowledges a request only when it has no control operation in progress. An operation still
running from before the reset therefore cannot acknowledge a new request.

For a core reset, the management side sees the reset end two or three ``mgmt_clk`` edges after the core
leaves it, and the first cycle after that is the first in which ``STATUS`` bit 0 reads 0. A request that
needs the core and is raised before then completes at once with ``ctl_err``. A request raised in the
first cycle after the reset ends waits for the flush and then completes normally.

Concurrent requests on one resource
-----------------------------------

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
Lookup and row write on one row                   Ordered by SRAM access (see Table rows)
Directory write and lookups in flight             A key uses the entry that it read at its
                                                  directory stage. Keys transferred after the
                                                  write's acknowledge use the new entry
Row write by entry to the moving group            Goes to the source slot and sets the row dirty;
                                                  the flip waits for the recopy
Accepted write of the moving entry                Cancels an unflipped move, then takes effect
Directory write mapping a move's source or        Fails, and has no effect on the move
target slot
Directory write that unmaps a slot while keys     The old slot stays mapped, and the write is
that read it are in flight                        acknowledged after those keys have retired
                                                  from the reorder buffer
Row write by entry in the cycle of a flip         Goes to the slot that the entry names when
                                                  word 3 is translated. A write to the source
                                                  before the flip marks the row dirty, so the
                                                  flip waits for its copy
Cancel while a copy access is in flight           The target becomes free when the access ends
Row write by slot to a mapped or target slot      Fails
Two entries mapped to one slot                    The second write fails
Next-hop write and retirement                     Takes one retirement cycle, after at most 32
                                                  cycles. Lanes of a beat agree
Beats to a bank without credits                   The beat waits whole and ``key_ready`` falls
Control request during core reset                 Completes with ``ctl_err``
Write of ``HIGH_WATER[b]`` at the edge at which   The mark restarts from the occupancy before
a credit of bank ``b`` is taken or returned       the edge; the change reaches it one edge later
                                                  (see High-water marks)
Read of ``HIGH_WATER[b]`` in the cycle at whose   Returns the mark before the rise; a later read
end the mark rises                                sees the rise
================================================  ==============================================

Test
----

In test mode (``test_mode`` high) the reset synchronizers are bypassed and the reset pins drive the
logic directly. With ``scan_en`` high every flip-flop except the reset synchronizers' shifts one place
along its chain on each rising edge of its clock, the partitions' flip-flops one cycle late as below.
Chain ``k`` for ``k`` from 0 to 15 runs from ``scan_in[k]`` through chain ``k mod 4`` of partition
``k / 4`` and then through part of the top's ``core_clk`` flip-flops to ``scan_out[k]``. Chain 16 holds
the ``mgmt_clk`` flip-flops. Because a scan flip-flop of the kit has an inverting output, a chain may
invert. The lengths, order and inversion of the chains are given by the scan chain files of the hand-off.

Each partition registers ``scan_en`` once at its edge, so ``scan_en`` reaches the partitions' flip-flops
one ``core_clk`` cycle later than the top's. A partition flip-flop shifts at a rising edge of ``core_clk``
when ``scan_en`` was high at the edge before, and a top flip-flop when ``scan_en`` is high at that edge.
You must therefore raise ``scan_en`` one cycle before the first shift and hold it for one cycle after the
last, and expect the partition part of chains 0 to 15 to shift and capture one edge later than their top
part. The register that carries ``scan_en`` in each partition is on no chain. Chain 16 lies wholly in the
top and is not delayed.
