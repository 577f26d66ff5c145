Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each finding below
was fixed in the plan and the specification, and is covered by the test or run named in the last
column. Bench runs are named as the testbench names them (``+test=NAME`` in designs/lfe_top.json).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A copied row waits for an idle target cycle while a control write updates the row in both slots.
       The held copy then writes the old data to the target, and after the flip lookups return the old
       next hop although the update was acknowledged.
     - high
     - A control write to the moving group goes to the source and sets the row's dirty bit. Dirty rows
       are copied again, and the flip waits until no row is dirty and the last target write is done.
     - Murphi model of the move (``make model``); bench run ``test=move``, case DR-1; bench run ``test=model_cases``, case ``move_dirty_recopy``
   * - DR-2
     - (a) A write by physical slot lands in a slot that a move has just freed. (b) Software loads a
       slot that the rebalancer picks as a move target, and two entries share one slot.
     - high
     - Slot states (free, reserved, mapped, move target). Software reserves a slot before loading it,
       writes by physical slot only to a reserved slot, and writes mapped groups by entry and row. A
       directory write naming the moving entry or a slot of the move cancels an unflipped move.
     - Murphi model; bench run ``test=move``, cases DR-2 (a) and DR-2 (b)
   * - DR-3
     - The buses to P3 need about 473 tracks across the 12 um channel above P2, against about 305.
     - high
     - Two request lanes and a 32-bit table bus bring the partition to 229 signal pins. The first top
       floorplan is routed globally before its placement is judged.
     - Top global route (runs/), with the inside-corner channel overflow; scripts/check_top_floorplan;
       ``make check-bus-routes`` (no overflow at the inside corner, no bus run on M2 over 10 um)
   * - DR-4
     - ``scan_en`` held at one value in every mode leaves its paths untimed, and a chain that mixed
       clocks could not hold a bit across asynchronous clocks.
     - high
     - Shift holds only ``test_mode``, and ``scan_en`` is free and timed as an input. Chain 16 holds the
       ``mgmt_clk`` flip-flops and no chain mixes clocks.
     - ``signoff run --only timing`` at both levels in func and shift; the scan shift simulation
       (``make -f tools/bench.mk scan-shift-partition``, the partition's four chains, and
       ``scan-shift-top``, all 17 chains of the final netlists, run r36)
   * - DR-5
     - A half-row write into an SRAM without a write mask overwrites the live entry, or loses data in
       a read-modify-write. The kit's model, which ORs writes, hides it.
     - high
     - A row is always written whole, staged from four words. The project's SRAM model replaces the
       row.
     - bench run ``test=ordering``, case DR-5, on the project's SRAM model
   * - DR-6
     - A credit stall had no place for beats already accepted while ``key_ready`` stayed high.
     - medium
     - The beat waits whole in the credit stage, the stall is a registered reason for ``key_ready`` to
       fall, and a skid buffer holds beats that arrive before it is seen.
     - bench run ``test=ordering``, hot flow of 12 beats of one key
   * - DR-7
     - At four lookups a cycle every next-hop copy is read every cycle, so a write that waits for an
       idle cycle never completes, and copies written apart disagree.
     - medium
     - A record write goes to all four copies in one retirement cycle, after waiting at most 32 cycles.
     - bench run ``test=nexthop``, record writes during four keys a cycle, each taking its retirement
       cycle 28 to 38 cycles later than with few results
   * - DR-8
     - A port could accept a transfer at the edge after its reset asserted, and the management side
       did not see a core reset.
     - medium
     - Handshake outputs are gated by the synchronized reset. The core reset is synchronized into the
       management domain, where requests complete with ``ctl_err`` while it is asserted.
     - bench run ``test=reset``, each reset alone in mid-traffic and mid-handshake, and reset pulses in
       test mode; the four-state reset simulation (``make -f tools/bench.mk reset-x``)
   * - DR-9
     - A second move decision waited behind a running move far beyond 7 cycles, and a target without
       hysteresis sent its group back.
     - medium
     - The decision logic runs apart from the copy engine. One decision waits and is checked again. A
       target must be below the threshold less a margin.
     - bench run ``test=remap`` (``FIGURE depth_to_remap_cycles``, with a move running)
   * - DR-10
     - The corner tile's registers had no matched clock leg, about 120 ps ahead of the far partitions.
     - medium
     - The corner tile's tree gets its own trunk leg matched to the far legs.
     - ``make check-flat-timing``, in func and shift at the slow and fast corners
   * - DR-11
     - Sizing at synthesis overshoots the placed count by about 19,000 cells.
     - medium
     - ``QUEUE_DEPTH`` is set from the placed count of each level.
     - Cell counts in runs/ at synthesis and placement; ``make check-cell-count``
   * - DR-12
     - The SRAM power adder came out negative for the 256x64.
     - low
     - Fixed adders: 0.78 mW for each 256x128, none for the 256x64.
     - ``power.macro_mw`` of the partition's sign-off configuration (the command takes no zero adder, so
       the top has none); power/instances.tsv of the sign-off run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The four words of a control row write are translated apart, so a flip or a copy between them
       mixes two rows.
     - high
     - The top collects the four words and translates once, on word 3, then sends the row to the
       partition as one table operation that neither a copy nor a flip can interrupt.
     - bench run ``test=move``, a row write whose four words straddle the flip
   * - R2-2
     - An entry without a valid bit names a real slot, so a move can free a slot that another entry
       still uses, and an unmapped entry searches a real group.
     - high
     - Each entry has a valid bit. An invalid entry misses and never moves. A directory write that
       maps a slot that is not reserved, or already mapped by another entry, fails.
     - bench run ``test=ordering``, two entries naming one slot; bench run ``test=control``
   * - R2-3
     - After a management reset a new request can take the acknowledge of an old one still running in
       the core.
     - high
     - After either reset the management side sends a flush request first.
     - bench run ``test=reset``, management reset during a long next-hop write
   * - R2-4
     - The drop along the partition's M6 straps between top M7 feeds is counted at neither level.
     - medium
     - The partition's IR run is fed only at the V6 sites where the top's M7 straps cross its M6 pins,
       in the copy with the fewest crossings (P2). Since R4-3 each rail comes from its own sparsest
       copy (VDD from P3, VSS from P0).
     - run r11 (sign-off power and IR of the partition, 0.378% on VDD against 0.7%); run r35 on the
       final layout (0.286% on VDD, 0.275% on VSS)
   * - R2-5
     - A reset that asserts asynchronously gates the handshake outputs between clock edges.
     - medium
     - Reset assertion is synchronized too, so handshake outputs change only on clock edges.
     - bench run ``test=reset``; the four-state reset simulation (``make -f tools/bench.mk reset-x``);
       crossings check of the partition's sign-off run (run r10)

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - In functional mode ``scan_en`` is timed at 850 MHz. Into the far partitions it takes 529 ps of
       port budget and about 260 ps of wire, and the partition's own tree to about 5,400 SE pins takes
       about 340 ps more, so the path cannot close (run r02).
     - medium
     - Each partition registers ``scan_en`` at its edge and drives its SE pins and clock-gate test
       enables from that register. The tester raises ``scan_en`` one cycle before the first shift.
     - Partition placement (run r03 and later), the scan swap stage's check of the register's loads; the scan shift
       simulation, with ``scan_en`` high from before the first shift

Clock structure and grid
------------------------

The top's clock trunk and the grid at the new M7 pitch were reviewed by reading before they were built.
The review found three faults, which the plan now answers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - A trunk of the partition's own clock buffers cannot align a partition with the corner tile at
       both corners. The partition's tree scales 1.66 times from FF to SS and the top's path to its
       registers 1.94 times, so such legs only move a partition along the partition's ratio.
     - high
     - Each leg is sized from two equations, one a corner, with delay cells that scale differently
       from the clock buffers, and the corner tile's tree hangs on a leg of its own (Laburnum-LFE plan,
       Clock tree).
     - The clock tree stage's report of each partition's register mean against the top's at SS and FF
       (run r36); ``make check-flat-timing``
   * - R4-2
     - Four phases of the bump array miss the worst bump map. With the first column 37.5 to 58 um from
       the left edge the vertical arm keeps two bump columns, and one spot lies 117 um from the nearest
       VDD bump, against 85 to 102 um at the four phases.
     - high
     - ``make bump-sweep-top`` judges every origin on a 1 um grid over one period, and the top's virus
       IR runs at the worst origins of the sweep. The sign-off configuration is fed from the worst.
     - The sweep (run r32); ``make ir-origins-top`` (run r37)
   * - R4-3
     - The partition's IR sources assume that the four copies are equal, but the mirrored copies' VDD
       columns fall elsewhere than P0's.
     - low
     - ``ir_sources.py`` judges each rail apart and takes it from the copy whose pins lie farthest
       from a crossing (VDD over P3, VSS over P0).
     - The partition's sign-off IR run (run r34)

Review of the high-water change
-------------------------------

The change of release 1.2 (Laburnum-LFE interface, High-water marks, and Laburnum-LFE plan, Release 1.2:
the high-water ECO) was reviewed before its RTL was written, on the requirements, the changed
specification and the ECO plan alone. The bench run ``test=high_water`` holds the cases named below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HW-1
     - The outcomes were given against the core cycle in which a request executes, which the ports do
       not show, so a write of a mark while credits return could not be checked from the ports.
     - medium
     - The specification bounds each outcome between ``ctl_req`` rising and ``ctl_ack`` rising.
     - Cases ``hw_write_meets_credit`` and ``hw_read_meets_rise``
   * - HW-2
     - A peak between a read and the next write is lost, and a full bank stops every bank, which the
       specification did not say.
     - medium
     - Both limits stated, with the read-then-write rule for back-to-back intervals.
     - Case ``hw_restart_smaller``; case ``hw_all_banks`` under the virus traffic
   * - HW-3
     - A management reset after the core has executed a write drops its acknowledge, yet the mark has
       restarted, against "leaves it as it is".
     - medium
     - The specification states that such a write has acted and that software writes again after a
       management reset to get a known start.
     - Case ``hw_mgmt_reset``
   * - HW-4
     - ``ID`` keeps its value, so software cannot tell the releases apart by it.
     - medium
     - ``ID`` is kept, so that the ECO leaves the management side alone. The specification gives the
       probe (``STATUS`` bit 0 clear, then a read of ``HIGH_WATER[0]``).
     - Case ``hw_address_edges``
   * - HW-5
     - Several credits of one bank taken at one edge raise the mark by their number, not by one; the
       register table left out the one-cycle lag; the write data's role was open.
     - low
     - Wording fixed; the write data is ignored.
     - Case ``hw_write_meets_credit``
   * - HW-6
     - The clock and ``scan_en`` rules named no domain, so a mark could have been clocked from a
       ``mgmt_clk`` leaf.
     - medium
     - Only ungated ``core_clk`` leaves are taken, and the stage traces each new clock pin to the
       ``core_clk`` port.
     - The import stage's leaf check (run r61); sign-off crossings of the ECO top (run r62)
   * - HW-7
     - All new sinks on one or two leaves would move the clock of the release's registers there, on
       paths that repair could not touch.
     - medium
     - At most eight new sinks a leaf. The hold stage times every path at the fast corner on the
       sign-off extraction, so a release path that a leaf's new load moved would show there; hold stayed
       at +7.8 ps in both modes, above the stage's 7 ps margin, so no release path had to be opened.
     - The import stage's leaf list (run r61); sign-off clocks and hold of the ECO top (run r62)
   * - HW-8
     - The two scan rules conflicted, and greedy insertion would put every new flop into one chain.
     - medium
     - One rule: ahead of the nearest release scan flop whose chain has taken fewer than six.
     - The scan shift simulation of the ECO top on all 17 chains (``make checks-eco``, run r62); the
       hold census of the ECO top
   * - HW-9
     - The ``eco_hw_`` prefix on every new cell would have renamed the new registers, which equivalence
       and the scan files pair by name.
     - medium
     - New registers keep their synthesized names; only gates and nets take the prefix.
     - Sign-off ``equiv`` and ``rtl`` of the ECO top
   * - HW-10
     - A structural cone comparison flags registers whose logic synthesis only restructured.
     - medium
     - The expected changed registers are listed, the stage stops on any outside ``lfe_config``, and
       sign-off equivalence proves the result.
     - The ECO stage's cone report; sign-off ``equiv`` of the ECO top
   * - HW-11
     - A new cell whose pins go only to other new cells had no place under the placement rule.
     - medium
     - Placement in passes from the release's pins inward, then legalization of the new cells alone.
     - The ECO stage's placement report; sign-off ``frozen`` of the ECO top
   * - HW-12
     - Taking the bank from the management side's address would make a new crossing.
     - medium
     - The bank comes from the core's registered copy of the address.
     - Sign-off crossings of the ECO top
   * - HW-13
     - The plan named no sign-off or tests for the ECO.
     - medium
     - Sign-off and tests added to the plan.
     - ``signoff/lfe_top_high_water.toml``; bench run ``test=high_water``
   * - HW-14
     - Only the DEF, netlist and GDS were written again, so the hand-off's timing views would be stale.
     - medium
     - The hand-off writes every view of the ECO top from its database.
     - ``make handoff``

Release 1.2.1: next-hop access
------------------------------

The change of release 1.2.1 (Laburnum-LFE plan, Release 1.2.1: the next-hop access ECO) was worked
through on the specification's cases for next-hop records and result beats. The case ``nexthop_stall`` of
the bench run ``test=nexthop`` holds the first of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - NH-1
     - With ``res_ready`` low and the result path full, a half 1 write or a read of either half waits
       until ``res_ready`` rises, against the bound of 32 cycles and the next, and the control port
       waits behind it, even across a management reset.
     - high
     - The access takes the copies in the cycle after its turn whatever the result path does.
     - Case ``nexthop_stall`` of ``test=nexthop``, which fails on release 1.2's RTL
   * - NH-2
     - The access takes the copies while the read stage holds a beat, which then shows the access's
       data.
     - high
     - The held beat is marked stale for a cycle and read again before it may leave.
     - Case ``nexthop_stall`` (the record in the results, no result lost, doubled or reordered);
       ``test=ordering``
   * - NH-3
     - A write between a held beat's reads could give its lanes different versions of a record.
     - medium
     - A write goes to the four copies in one cycle, and the stale beat rereads every lane after it.
     - Case ``nexthop_stall`` (no beat mixes the old and new record)
   * - NH-4
     - The held beat at the result port could change while ``res_ready`` is low.
     - medium
     - The access leaves the buffer and output registers alone.
     - Case ``nexthop_stall`` and the bench's check of a held beat in every cycle
   * - NH-5
     - The ECO moves the loads of control nets that also reach registers that the patch keeps.
     - medium
     - The solver proves every register input behind a moved net, and the stage stops when one the patch
       keeps would change.
     - Sign-off of ``lfe_top_nexthop_access`` (equivalence with the patched RTL's netlist)
