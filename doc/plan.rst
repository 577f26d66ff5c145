Laburnum-LFE plan
=================

Laburnum-LFE is the route lookup front end of an edge-router line card. It takes four IPv4 destination
keys a cycle from the packet parser at 850 MHz, finds the longest matching prefix of each in an indexed,
partitioned table, and returns a 64-bit next-hop record for each key to the forwarding stage in arrival
order. The chip holds two copies, one for each 1.6T half of the card. The ports, registers and
behaviour are specified in Laburnum-LFE interface.

Levels
------

=========  ===================  ======  ============================  ====================
Level      Module               Copies  Sign-off configuration        Cell limit
=========  ===================  ======  ============================  ====================
Top        ``lfe_top``          1       signoff/lfe_top.toml          84,000 of its own
Partition  ``lfe_partition``    4       signoff/lfe_partition.toml    32,000 each
=========  ===================  ======  ============================  ====================

The partition is hardened once and placed four times, as ``u_partition_0`` to ``u_partition_3``.
Partition ``p`` holds banks ``4p`` to ``4p+3``.

Units
-----

=========  ====================  =====================================================================
Level      Module                Function
=========  ====================  =====================================================================
top        ``lfe_ingress``       key registers, a four-beat skid buffer, in-order reorder slot
                                 allocation, the tag store
top        ``lfe_key_select``    picks the directory index and the row at the configured key bits
top        ``lfe_directory``     64 entries in flip-flops, four read ports, the slot state table
top        ``lfe_crossbar``      a credit counter for each bank, a 16-entry dispatch queue for each
                                 partition drained two requests a cycle
top        ``lfe_reorder``       128-entry reorder buffer, eight writes and four in-order retirements a
                                 cycle
top        ``lfe_nexthop``       four copies of the next-hop table, one for each result lane, and the
                                 result registers
top        ``lfe_rebalancer``    move decision, copy engine, flip and drain
top        ``lfe_mgmt_port``     control port on ``mgmt_clk`` and its crossing
top        ``lfe_config``        registers, table and next-hop access on ``core_clk``
partition  ``lfe_bank_queue``    one for each bank, ``QUEUE_DEPTH`` entries, two writes and one read a
                                 cycle
partition  ``lfe_bank_arbiter``  one for each bank: grants the queue head or a table access, from the
                                 head register to the SRAM enable in one cycle
partition  ``lfe_prefix_match``  masked compare of the key with both entries of the row
partition  ``lfe_result_merge``  four banks onto the two result lanes
partition  ``lfe_table_port``    stages a row from four words before one SRAM write, and returns a row
                                 read as four words
both       wrappers              ``lfe_sram_256x128``, ``lfe_sram_256x64``, ``lfe_clock_gate``,
                                 ``lfe_sync``, ``lfe_reset_sync``
=========  ====================  =====================================================================

Pipeline
--------

======  ======================  ==========================================================
Cycle   Unit                    Step
======  ======================  ==========================================================
0       ``lfe_ingress``         beat registered beside the key pins
1       ``lfe_key_select``      directory index and row selected, reorder slots allocated
2       ``lfe_directory``       entry read, credits checked
3       ``lfe_crossbar``        request in the partition's dispatch queue, credit taken
4       partition               request registered at the partition pins
5       ``lfe_bank_queue``      written
6       ``lfe_bank_arbiter``    granted, SRAM enabled
7       SRAM                    row read and registered
8       ``lfe_prefix_match``    match registered
9       ``lfe_result_merge``    result registered at the partition pins
10      ``lfe_reorder``         written
11      ``lfe_reorder``         retired, next-hop address registered
12      ``lfe_nexthop``         record read and registered
13      output register         ``res_valid`` high
======  ======================  ==========================================================

A key therefore returns 14 cycles after its beat transfers, within the 16 that the specification allows.
The two spare cycles are kept for register slices that the top floorplan may need on the longest
partition buses.

Partition interface
-------------------

Every partition input is registered at the partition edge and every output comes from a register, so
each partition bus has a whole cycle of wire between a register at the inside corner and one at the
partition pins.

=========  ===================================================================================
Prefix     Protocol
=========  ===================================================================================
``req_``   two request lanes (valid, bank, row, key, reorder slot). No back pressure, because the
           top's credits guarantee room in the bank queue. Lane 0 is older than lane 1.
``rsp_``   two result lanes (valid, reorder slot, hit, next-hop index), with no back pressure, and
           ``rsp_pop``, one pulse for each bank queue entry freed, which returns a credit.
``tbl_``   one table operation at a time. A write is four words on four consecutive cycles, words
           0 to 3, written to the SRAM as one row, then one ``tbl_done`` pulse. A read is one
           cycle, answered by four words on four consecutive cycles with ``tbl_done`` high.
``scan_``  four chains through the partition, stitched in layout
=========  ===================================================================================

Between the top's units, the control side (``lfe_config``, ``lfe_directory``, ``lfe_rebalancer``)
meets the datapath at these signals, all on ``core_clk``:

===================================  ==============================  ======================================
Signal                               From, to                        Meaning
===================================  ==============================  ======================================
``dir_select``, ``row_select``       config, key select              the key bit positions
``default_nexthop``                  config, reorder and next hop    record for misses
``lookup_index``                     key select, directory           registered index of each lane
``lookup_valid/bank/slot``           directory, crossbar             entries read, registered by the
                                                                     crossbar
``occupancy``                        crossbar, rebalancer, config    credits in use of each bank
``alloc_pointer``                    ingress, rebalancer             next reorder slot to allocate
``retire_pointer``                   reorder, rebalancer             next reorder slot to retire
``beat_accepted``                    ingress, config                 a key beat transferred
``nexthop_request/done``             config, next hop                next-hop access and its completion
partition ``tbl_`` ports             config, partitions              row access, shared with the copy
                                                                     engine
===================================  ==============================  ======================================

Control crossing
~~~~~~~~~~~~~~~~

The control port (``lfe_mgmt_port``, on ``mgmt_clk``) reaches ``lfe_config`` (on ``core_clk``) through a
four-phase handshake. Each signal of the crossing comes straight from a register with no gate behind it, and
each side passes the other side's handshake level through its own ``lfe_sync`` before it uses it. The
request's data and the result are held stable while the handshake level that qualifies them is high, so
they cross without synchronizers.

=============================================  ==============  ==============================================
Signal                                         From, to        Meaning
=============================================  ==============  ==============================================
``cross_request``                              port, config    a request is waiting
``cross_write``, ``cross_address``,            port, config    the request, stable from one ``mgmt_clk``
``cross_wdata``                                                cycle before ``cross_request`` rises until it
                                                               falls
``cross_ack``                                  config, port    the request is done
``cross_error``, ``cross_rdata``               config, port    the result, stable from the edge at which
                                                               ``cross_ack`` rises until it falls
=============================================  ==============  ==============================================

A request takes these steps:

1. The port loads the request's data and raises ``cross_request`` one ``mgmt_clk`` cycle later.
2. ``lfe_config`` sees the synchronized request high, captures the data and executes the request.
3. When the operation has ended, ``lfe_config`` loads ``cross_error`` and ``cross_rdata`` and raises
   ``cross_ack`` at the same edge.
4. The port sees the synchronized acknowledge high, captures ``cross_error`` and ``cross_rdata``, completes
   the host's request and drops ``cross_request``.
5. ``lfe_config`` sees the request low and drops ``cross_ack``. The port starts no new crossing until it
   has seen ``cross_ack`` low.

``lfe_config`` must keep these rules:

* It must hold ``cross_ack`` low while its ``core_reset_n`` is asserted. ``cross_ack`` is a register with a
  synchronous reset.
* It raises ``cross_ack`` only while its synchronized request is high and no control operation is in
  progress, and holds it until it sees the request low. An operation whose request is low when it ends
  (after a management reset) ends without an acknowledge.
* ``cross_error`` and ``cross_rdata`` have no reset and are loaded only while ``cross_ack`` is low, so a core
  reset that drops ``cross_ack`` cannot change them while the port may still capture them.
* Every address below ``0x0010`` is answered at once, without an error and with no effect.

The port sees the core reset through a synchronizer. While it sees it, a request that needs the core
completes at once with ``ctl_err``. A crossing in progress then ends. The port completes the host's
request with ``ctl_err``, drops ``cross_request`` and waits for ``cross_ack`` to be low. After either reset
the port's first crossing is a flush, a read of ``0x0000``, which it sends as soon as the reset ends and the
acknowledge is low. A host's request that needs the core waits until the flush's acknowledge has risen and
fallen. An operation that was still running in the core when the management side was reset ends there.
If the flush is already waiting by then, that acknowledge answers the flush, so it is never taken for a
later request.

Memories
--------

==============  ===================  =====  ==========  =========================================
Memory          Macro                Count  Place       Use
==============  ===================  =====  ==========  =========================================
bank table      ``fakeram_256x128``  16     partitions  256 rows of two prefix entries
next-hop table  ``fakeram_256x64``   4      corner      256 records of 64 bits, one copy a lane
==============  ===================  =====  ==========  =========================================

Both macros have their pins on the left edge on M4 and obstruct M1 to M4. Because their Liberty views
are typical only, timing through them is derated by 10% and every figure that rests on them is an
estimate. The kit's simulation model ORs each write into the row. The project's model in sim/ replaces
the row on a write instead.

Clocks and resets
-----------------

``core_clk`` is 1.176 ns in functional mode and 10 ns in scan shift. ``mgmt_clk`` is 10 ns in both and
asynchronous to ``core_clk``. Each reset is synchronized to its clock on assertion and on release,
because a handshake output that changes between clock edges could reach the neighbouring block inside
its setup window. Every other flip-flop has a synchronous reset or none, since no scan flip-flop of the
kit has an asynchronous reset.

Each top synchronizer has two test-mode bypass cells, both fed by its second stage. One drives the
reset buffer tree of the domain's registers, and the other drives only the gates of that domain's
handshake outputs (``key_ready`` and ``res_valid``, or ``ctl_ack``), so those gates do not wait for the
tree to some 11,000 registers. Both change at the same edge. This took ``res_valid`` from 73 ps short
in the synthesis estimate to 159 ps of slack at placement (run r20).

Sizing
------

``QUEUE_DEPTH`` (8 to 24) sets the depth of every bank queue and the credits of its bank. The placed
standard cells of the four partitions and the top, without taps, were counted at the first placement
of each level (runs r01 and r03, the top on stand-ins for its three control units):

=============  =======================  =================  ===================
QUEUE_DEPTH    Partition, synth/placed  Top, placed        Total placed
=============  =======================  =================  ===================
16             11,533 / 12,940          38,282             90,042
20             13,656 / 15,308          38,259             99,491
24             15,515 / 17,289          38,276             107,432
=============  =======================  =================  ===================

Every depth in the range leaves the total under 118,000, and ``QUEUE_DEPTH`` is therefore 24, the
nearest. The clock trees and hold repair add cells later, which these counts leave out.

With the real control units the top placed 47,808 cells (run r22), so the total at first placement is
4 x 17,289 + 47,808 = 116,964, which is the requirements' 118,000 placed cells. The layouts of release
1.1 place 4 x 17,284 + 48,639 = 117,775 (run r48), and those of release 1.1.1, whose top placement
repairs without noise cures, 4 x 17,284 + 48,298 = 117,434 (run r55). The split between the
levels differs from the first estimate (18,000 for the top, 25,000 for each partition) because the top
holds 11,097 ``core_clk`` registers (run r22): the reorder buffer, the next-hop result registers, the
directory and the dispatch queues. Each level's cell limit in its sign-off configuration is twice its
synthesized size at ``QUEUE_DEPTH`` 24 (15,515 for the partition, 41,627 for the top), rounded up.
The routed counts, split by the cells that the tree, repair and port buffering add, are in the README,
section Cells.

Partition floorplan
-------------------

The partition's core holds its synthesized cells and its four SRAMs at 54% utilization, with a height
of 0.93 of its width, close to the tile of the top floorplan. At ``QUEUE_DEPTH`` 24 the first synthesis
gives 15,515 cells of 2,758.7 um2, and the four ``fakeram_256x128`` take 4 x 16.72 x 84.0 = 5,617.9 um2:

=================================  ======================================================
Quantity                           Value
=================================  ======================================================
Core area                          (2,758.7 + 5,617.9) / 0.54 = 15,512 um2
Core W x H                         129.168 x 120.150 um, on whole sites and rows
Margin, core to die                2.16 um, a whole number of rows, sites and M4 tracks
Partition (die) W x H              133.488 x 124.470 um
=================================  ======================================================

The four SRAMs stand on the core's bottom edge in two mirrored pairs (MY, R0, MY, R0), so the pins of
each pair face an 18 um channel that holds the two bank arbiters and the SRAMs' address and data
registers. The bank queues, prefix compare and result merge fill the rows above, and every port is on
the east edge on M4, grouped from the bottom up as results, request lane 0, request lane 1, clock and
reset, table port and scan. The partition routes on M2 to M6. It keeps M5 out of the 2.16 um margin
between its core and its pin edge, and its abstract leaves M5 open there, so that the top's buses can run
along the pin edge in the gcell column that holds the pins. With the whole outline blocked that column
kept 21 of its 27 vertical tracks and overflowed under P1's bottom right corner (run r22).

The scan-swapped, placed partition holds 17,289 cells (run r01 at ``QUEUE_DEPTH`` 24), which taps,
the clock tree and repair raise as the later runs in runs/ record.

Top floorplan
-------------

The L is drawn as its bounding box on a grid of partition-sized tiles, with the notch blocked for
placement and on M1 to M9. Each tile pitch is the partition's size plus a channel of at most 12 um.
Across, the pitch is rounded down to whole sites. Up, each tile stands on a whole number of M4 pitches,
because the partition's pins are M4 stubs on its own M4 tracks and the router finds no access to them
off the top's tracks (run r22). The partitions are therefore placed directly in the database rather
than on rows:

==================================  ====================================================
Quantity                            Value
==================================  ====================================================
Tile pitch across                   133.488 + 11.988 = 145.476 um (whole sites)
Horizontal arm, P2 and P3           12.000 um up from the bottom edge
Vertical arm, P1 and P0             148.464 and 284.928 um up
Channels                            11.988 um across, 11.994 and 12.000 um up
Bounding box                        424.440 x 409.398 um
Notch                               278.964 x 260.934 um, from (145.476, 148.464)
L area                              100,974 um2 (the notch is 41.9% of the box)
==================================  ====================================================

P0 and P1 stand up the vertical arm in R0, with their pin edges facing the channel along the notch. P2
and P3 lie along the horizontal arm in MY, so P2's pins face the corner tile and P3's the channel
between P2 and P3. The horizontal arm stands one channel above the bottom edge. The first floorplan,
without that channel, overflowed by 577 tracks in the channel above P2 (run r03). The buses to P3 are
therefore split between the channel above P2 and the channel below the arm.

The channels where the buses meet carry no rows, so no repair buffer can hold a bus there. The notch
channel beside the vertical arm and the 12 x 12 um corner crossing have neither rows nor M5 and M6
straps, and the rows of the channel under P1 end 12 um short of the crossing (run r21). The rows where
the channel between P0 and P1 meets the notch channel stay, for the buffers of both partitions' pins.

The key pins lie on both notch edges within 60 um of the inside corner, lanes 0 and 1 on the west edge
and lanes 2 and 3 with ``key_ready`` on the south edge, with ``core_clk`` at the corner. The notch
obstruction on the key pin layers stands 0.096 um back from the edge that holds the pins. The key pins'
buffers stand in a column just inside the corner tile's east edge, in the order of their pins, so no
key crosses the corner twice. The result pins leave on the corner tile's bottom edge, and the control,
management, reset and test pins on its left edge. The four next-hop SRAMs stand on the corner tile's
bottom edge in two mirrored pairs around a 20 um channel, with the two pairs 1.08 um apart, above a
strip of rows for the result registers.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input is registered at the partition's edge and every output comes from a register.
The top's side of each bus is therefore a register at the inside corner, a wire of up to about 290 um
(to P3's far pins, or up the vertical arm to P0's) with its repeaters, and the partition's pin. The
partition's views allow 60% of the period (706 ps) for that outside part, and leave 40% (470 ps) for the
pin to the first register inside, which needs only the pin's buffer and the register's setup. The top's
placed timing on these views (runs in runs/) shows whether the outside part fits.

Clock tree
----------

``core_clk`` enters at the inside corner and drives the trunk's root buffer (BUFx16f, LVT), which
stands in the corner tile's top right corner. The root feeds five legs. One goes to the root of the
corner tile's tree and one goes to each partition's clock pin. The corner tile's tree is built by
the tool for the top's 11,097 registers and 412 clock gates alone. The partitions' clock pins are taken
off the clock net while it is built, so the tool still balances the gated branches against the free
ones, and the trunk is put between the clock pin and that tree's root afterwards. A trial that built the
tree on a tap net of the trunk instead (``clock_tree_synthesis -clk_nets``) left the gated branches
unbalanced, with the registers spread over 184 ps at placement.

Each partition leg has a driver at the root, a long wire to an end buffer in the rows nearest its
partition, and a wire from there to the clock pin. Because the notch channel has no rows, the end
buffers of P0 and P1 stand where the channel between P0 and P1 meets the notch channel. P2's stands at
the foot of the corner tile's east column and P3's at the head of the channel between P2 and P3. These
places give the legs' wires similar lengths in two pairs (P0 with P2, P1 with P3), though not equal
delays:

=====  ===============  ======================  =================  ==================
Leg    Long wire        End buffer to pin       Wire delay, SS/FF  Slew at pin, SS/FF
=====  ===============  ======================  =================  ==================
P0     148 um, M7       84 um                   39.0 / 38.3 ps     52.9 / 46.6 ps
P1     139 um, M7       58 um                   29.2 / 28.9 ps     39.4 / 33.0 ps
P2     133 um, M7       90 um                   33.9 / 33.3 ps     55.7 / 49.7 ps
P3     146 um, M6       53 um                   26.8 / 26.4 ps     34.8 / 28.8 ps
=====  ===============  ======================  =================  ==================

The legs are routed on M6 and M7 at twice the usual spacing, because coupling to neighbouring wires
changed P0's long wire by 8 ps between two routes of the same length and layers. The flow neither sizes
nor removes the trunk's cells. ``mgmt_clk`` has a small tree of its own at the left edge.

Two-corner balance
~~~~~~~~~~~~~~~~~~

A partition's registers are clocked at the arrival at its clock pin plus the latency that its timing
view gives for the pin's slew. The view's clock tree path arcs carry the partition's mean register
latency (212.4 ps against 211.7 ps measured inside the partition at the slow corner). Every figure here
is a late arrival at its corner, with one corner loaded in each session, and counts from the
trunk's root. A leg p balances the corner tile at corner c when::

    leg_p(c) + V_p(c) = T(c)

where T is the corner tile's path from the root to its mean register (the Top row below, through its
leg and tree) and V_p is the view latency. A leg holds cells, whose delay grows by a ratio r from the
fast corner to the slow one, and wire, whose delay does not change. Subtracting the fast equation from
the slow one leaves the cells::

    cells_p(FF) x (r - 1) = [T(SS) - T(FF)] - [V_p(SS) - V_p(FF)] = 120.5 - 91.0 = 29.5 ps

The corner tile's path and the partition's view scale alike (1.63 and 1.68), so each leg must itself
scale like a cell path. With the LVT buffers of the legs (r = 1.75 at their loads), a leg meets both
corners with 39 ps of cells at FF (69 ps at SS) and 19 ps of wire. The partition legs cross 190 to 230
um without a row on the way, which gives them 27 to 39 ps of wire. They are therefore too long at both
corners by a nearly equal amount. The corner tile's leg makes up that amount with delay cells. No cell
scales as little as wire, and SLVT scales least (r = 1.6 to 1.75 at light load), so the leg holds SLVT
buffers: two BUFx6f in the trunk run below and through release 1.1, and since release 1.1.1 as many as
the tree needs (Choosing the corner tile's leg, below). The error that remains is P0's extra wire, which
the rows do not allow to shorten.

===  ==============  ==============  ================  ================  ================
Leg  Leg SS/FF       Cells SS/FF     View SS/FF        Sum SS/FF         From top SS/FF
===  ==============  ==============  ================  ================  ================
P0   99.5 / 72.9 ps  60.5 / 34.6 ps  224.2 / 133.2 ps  323.7 / 206.1 ps  +12.0 / +14.8 ps
P1   87.8 / 62.4 ps  58.6 / 33.5 ps  222.1 / 131.9 ps  309.9 / 194.3 ps  -1.8 / +3.1 ps
P2   91.2 / 66.3 ps  57.3 / 33.0 ps  224.7 / 133.4 ps  315.9 / 199.7 ps  +4.2 / +8.5 ps
P3   84.1 / 59.5 ps  57.3 / 33.1 ps  221.1 / 131.4 ps  305.2 / 190.9 ps  -6.5 / -0.2 ps
Top                                                    311.7 / 191.2 ps
===  ==============  ==============  ================  ================  ================

The figures come from the trunk run's extracted top, timed on the partition views with one corner
loaded at a time (run r33). With early arrivals the partitions lie -6.3 to +10.6 ps from the top's
mean at SS and -1.3 to +12.4 ps at FF. The worst offset, 14.8 ps, is well inside the 35 ps that each
corner allows. Flat timing across the hierarchy read a spread of 47.7 ps at SS and 35.6 ps at FF over
all ``core_clk`` registers of that run, against the requirements' 100 ps. On the final layouts with the
sign-off parasitics the spread is 40.4 ps at SS and 37.5 ps at FF (run r38). Making the end buffers RVT (r = 1.9)
would let a leg carry 26 ps of wire at balance, close to the 27 to 34 ps of P1, P2 and P3. That change
has not been built.

Note that the stage report at placement reads the legs 15 to 30 ps long, because the placement
estimate takes the nets into the partition pins as signal wires. Judge the balance on the extracted
layout. The figures of run r22 (31.5 to 45.0 ps early at SS, 3.0 to 16.8 ps late at FF) compared the
top's late arrival at SS and early arrival at FF with a partition latency halfway between its early and
late figures, on the placement estimate. Measured as above, on its extracted layout, that tree had
the partitions -16.7 to -1.3 ps from the top's mean at SS and -3.0 to +13.2 ps at FF.

Choosing the corner tile's leg
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder's tree for the corner tile follows the placement: on the placement of release 1.1 it
came out one level shallower than on release 1.0's, and with the leg's two cells kept, the partitions lay
up to +28.0 ps after the top's mean at FF (run r48). Since release 1.1.1 the leg is chosen from the tree
as built, in two steps.

* The clock tree stage builds and times 37 candidate legs at both corners on the placement estimate:
  none, or one to six SLVT buffers, BUFx6f but for the last, which is any of BUFx2, BUFx3, BUFx4f,
  BUFx6f, BUFx8 and BUFx12f. The estimate reads each partition leg later than its routed delay, by a
  fixed amount for each leg (9.8, -0.1, 18.6 and 5.5 ps for P0 to P3 in runs r48 and r49), which the
  stage takes off. The candidate with the least worst offset at either corner wins (runs r51 and r55).
* The estimate cannot see the neighbours of a routed leg, which moved P3's long wire by 7 ps and its
  partition's mean by 12 ps from one layout to the next (run r51). The ECO stage therefore times the trunk
  again on the sign-off extraction of the filled layout, one corner a session, and replaces the leg with
  the candidate that the routed offsets favour, if that gains at least 2 ps (run r54). The partitions'
  timing views put their register means 2 to 6 ps earlier than flat timing does (run r52), and the ECO
  adds that shortfall.

With the delay cells on the corner tile alone, no leg centred the partitions at both corners, because
P0's leg came out 9 to 26 ps later than the others as the mean of both corners (runs r48, r49 and r51).
P1, P2 and P3 therefore start with one BUFx6f SLVT at the root. On the layouts of release 1.1.1 the stage
chose BUFx6f, BUFx6f and BUFx4f, and the ECO trimmed it to BUFx6f and BUFx2. Flat timing on the sign-off
parasitics then puts the partitions -17.6 to -0.9 ps from the top's mean at SS and +3.8 to +17.1 ps at
FF, with a spread of 37.2 ps at SS and 33.4 ps at FF (run r55). Every partition lies 17 to 21 ps later at
FF than at SS, since its leg is mostly wire and the top's tree is mostly cells, and that gap, not the
leg, sets the worst offset.

Each partition has its own tree, built on M5 resistance from low-Vt buffers with a skew bound of 30 ps.
The four SRAM clock pins are taken off the clock net before the tree is built and hung on leaf
buffers of the register tree afterwards, so they are clocked with the registers rather than on a
separate macro tree. In run r10 the partition's registers were clocked a mean 194.3 ps after its clock
pin at the slow corner, 144.7 ps at the typical and 117.2 ps at the fast corner, and the SRAM clock pins
at 200.5, 149.5 and 120.8 ps, with 20.0 ps of skew at sign-off. The sign-off command reads 221.2 ps at
the slow corner, because it adds the driving cell at the clock port. ``mgmt_clk`` has a small tree of
its own at the left edge.

Hold repair
-----------

Hold is repaired at both levels in the same way. The scan chains, stitched by place before the tree
exists, are stitched again once the tree is built, in a walk of the tree that puts flops of one leaf
together and takes later branches first, so that a link rarely lands on a later clock (runs r44 and r46).
Hold repair alone may use the kit's RVT hold buffers ``HB1xp67`` to ``HB4xp67``, and it keeps each path's
setup slack at the level's floor (125 ps in the partition, 90 ps at the top, at the flow's own reading)
where it can. The clock tree and global route stages repair to 10 ps on estimated wires. After fill, an
ECO at the slow corner alone (top only) repairs setup to 85 ps and the nets over a slew, capacitance or
fanout limit, and those nets alone (run r50), and a hold ECO at the fast corner alone repairs hold to 7
ps at each level. Both time one corner in both modes on wires extracted as sign-off
extracts them, since with both corners loaded and the router's own extraction the flow read the top's
partition pins up to 21 ps better than sign-off (run r45). The margins are the release bars, +5 ps of
hold and 20 ps under release 1.0's setup, with 2 and 5 ps for the difference and the ECO's own wires.

Power grid and IR drop
----------------------

The limit is 3% of the supply on each rail at 1.25 times the virus power, that is 2.4% at the virus
power. It is shared as 0.7% inside a partition, measured from its M6 pins, and 1.7% at the top, from the
bumps to the partition pins and the top's cells. The sign-off command measures drop on the virus
run's activity at the typical corner.

=========  ============  ==============================================================
Level      Layers        Use
=========  ============  ==============================================================
partition  M1, M2        rails
partition  M5, M6        straps at 5.4 um pitch. An M5 grid at 2.7 um over each SRAM
                         reaches its M4 supply pins. The M6 straps are the power pins
top        M1, M2, M5,   the same in the corner tile and the channels
           M6
top        M7            0.544 um straps at a 20.8 um pitch over the whole L, joined to
                         the partitions' M6 pins by V6, sparse so that buses over the
                         partitions keep most M7 tracks. Seven pitches match the
                         partition stride, so every copy gets the same seven columns
top        M8, M9        power only, two 1.4 um straps of each net every 10 um (run r36)
=========  ============  ==============================================================

Bumps lie on a 50 um array over the whole L, VDD and VSS in a checkerboard, each on a 16 um pad over
the M9 straps, and the sign-off sources are points on the M9 straps under each pad.

The power estimate behind the grid counts each SRAM as accessed every cycle, at 3.2 mW for each
256x128 and 1.9 mW for each 256x64. That gives 12.8 mW of SRAM in a partition and 7.6 mW at the top.
With about 22 mW of logic and clock in a partition and 17 mW at the top, the block draws about 35 mW a
partition and 25 mW at the top, 165 mW in all, or 1.6 W/mm2 over the L's 0.101 mm2. At 0.7 V that
is about 236 mA, or 11 to 14 mA for each of a rail's bumps. The sign-off run's power report replaces
these estimates, and the Liberty views of the SRAMs, which give about 2.42 mW whenever the SRAM is
clocked, are raised to the figures above by ``power.macro_mw`` (0.78 mW for each 256x128, none for
the 256x64).

The partition's M6 straps are fed in silicon only where the top's M7 straps cross them, every 20.8 um,
so a partition measured from its whole M6 pins would leave out the drop along each M6 strap between two
feeds (Design review, R2-4). The partition's sign-off run is therefore fed only at the V6 sites where the
top's M7 straps cross its M6 pins. ``make ir-sources-partition`` finds those sites in the top's grid and
takes each rail from the copy whose pins lie farthest from a crossing, since the mirrored copies' columns
do not fall where P0's do (Design review, R4-3). VDD comes from P3 and VSS from P0, each with seven
columns and 161 crossings, and every pin point lies within 10.4 um of one (run r32).

At the first M7 pitch of 20.16 um, P2 had only six columns of each net, its pin edge 18.3 um beyond the
last, and in run r11 the virus run's drop was 0.378% on VDD and 0.366% on VSS, against 0.293% and 0.289%
when fed over the whole pins. The partition drew 15.58 mW, 12.83 mW of it in its SRAMs (an estimate, on
the typical-only SRAM view). At the 20.8 um pitch the drop is 0.333% on VDD and 0.328% on VSS (run r32,
also an estimate). With the sources of each rail taken from its sparsest copy and M5 opened on the pin
edge, the final layout drops 0.286% on VDD and 0.275% on VSS (run r35, an estimate).

The top's drop depends on where the chip's bump array falls on the L, which the block does not choose.
``make bump-sweep-top`` lays the array from every origin on a 1 um grid over one period of the
checkerboard (100 x 100 um) with the keep rule of the sign-off sources (a pad counts only if it lies whole
inside the L and clear of the notch) and ranks the origins by the farthest spot of the L from a bump of
each rail. Each rail keeps 13 to 21 bumps, and the farthest spot lies 65.8 to 120.6 um from a bump of its
rail. The vertical arm keeps only two bump columns for 40% of origins (run r32). The top's sign-off runs
at the worst origins of the sweep.

Release 1.2: the high-water ECO
-------------------------------

Release 1.2 adds the ``HIGH_WATER[b]`` registers (Laburnum-LFE interface, High-water marks) to the
routed top of release 1.1.1 as a functional ECO. The RTL, testbench, constraints and layout scripts of
release 1.1.1 stay as they are, so that ``make`` still rebuilds its databases byte for byte. The change
is a patch in ``eco/``, which make applies to a copy of the RTL and testbench under ``build/``, and a
layout stage that edits a copy of the routed top.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

All of it lies in ``lfe_config`` on ``core_clk``, beside the ``OCCUPANCY`` read that it extends:

* a decode register ``region_high_water`` for ``0x0030`` to ``0x003F``, registered in the decode cycle
  from the core's registered copy of the request's address, as the other regions are;
* sixteen 5-bit mark registers ``high_water[b]``, each loaded from ``occupancy[b]`` (the crossbar's credit
  counter, a register) when an accepted write of its address executes, else with the larger of itself
  and ``occupancy[b]``, and cleared by the core's synchronized reset as every core register is; the bank
  of a write is bits 3:0 of the same registered address;
* a 16-way read of the marks, merged into the result registers ``cross_rdata`` and ``cross_error``: a
  request of the region still decodes as unmapped, and the result registers take the mark (or zero for a
  write) in place of the error. The release's decode logic thus stays as it is, and the edit of the routed
  top changes only the inputs of those six registers.

Each mark's next state is one 5-bit compare and two 2-way selects between registers, well inside a cycle
at 850 MHz. No path through the new logic crosses a partition or a clock domain, and the management side
is unchanged (``ID`` keeps its value).

Cones
~~~~~

The ECO stage synthesizes the patched RTL with the release's synthesis script and settings. Synthesis
restructures the whole flat top for any change (run r60 found 8,129 of 12,977 register inputs built
differently after a change to ``lfe_config`` alone), so the cones are compared by function, not by
structure. ``scripts/eco_cones.py`` compares every register input, clock gate input, macro input and
output port of the patched netlist with the routed database's netlist. The two meet at registers, ports
and macro pins, which keep their names. An input whose cone has the same structure (buffers and
inverter pairs seen through) is unchanged. One whose values over 2,048 shared random patterns differ is
changed. The SMT solver settles every other input, so that a change seen only at a rare address decode
is still found. A register that is new, or whose input changed, is a changed register. Only
``region_high_water``, the marks, ``cross_rdata`` (bits 4:0) and ``cross_error`` of ``lfe_config`` are
expected, and the stage stops if any other register, a macro input or an output port changes.

For each changed register the stage copies its cone from the patched netlist into the routed database.
Where the solver proves that a net of the database computes a gate's function, or its complement, that
net is used (through an inverter for the complement) and the gate is not copied. New registers keep
their synthesized names, so that equivalence and the scan files pair them by name, and every other new
cell and net takes the prefix ``eco_hw_``. Gates of the old cones that then drive nothing are removed,
and only those. The sign-off's equivalence check proves the result against the patched RTL's netlist.

Placement
~~~~~~~~~

Every cell of the release stays where it is and is locked. Filler cells are removed first and put back
after routing. New cells are placed in passes from the release's pins inward: a pass places each new
cell that has a placed neighbour at the centre of its placed neighbours' pins, and the passes repeat
until every new cell is placed. Detailed placement then legalizes the new cells alone into the nearest
free sites, and the stage reports the largest move.

Clock
~~~~~

The new registers are clocked by ``core_clk`` without a gate, as the marks update every cycle. Each is
connected to a leaf net of the existing tree that clocks ungated ``core_clk`` registers of the top: the
nearest such leaf driver that has taken fewer than eight new sinks, so the new load spreads over several
leaves. The stage then checks that every new register's clock pin traces back to the ``core_clk`` port
without a gate, and reports each edited leaf's sink count, capacitance and slew and the change in clock
latency of the release's registers on it. No clock buffer is added unless that report shows a limit
broken. A leaf that gains sinks is rerouted whole, with the clock's routing rule kept on its net. The
trunk, its legs and the partitions' clock pins are not touched.

Scan
~~~~

The new registers become scan flip-flops of the release's kind (the kit's scan twin, with an inverting
output), with ``SE`` on the ``scan_en`` net of the flip-flop that they go ahead of. In name order, each
goes just ahead of the nearest release scan flip-flop on ``core_clk`` whose chain has taken fewer than six
new ones: it takes that flip-flop's ``SI`` net, and that flip-flop's ``SI`` takes its output. The 81 new
flip-flops thus spread over the top parts of the sixteen ``core_clk`` chains, at most six to a chain.
The chain count, the scan ports and the chains' domains stay as they are. Each chain's length and
inversion follow from the netlist, and the hand-off's scan chain files are written again from it.

Repair and routing
~~~~~~~~~~~~~~~~~~

The import stage saves the edited and legalized database. The route stage then destroys the wires of
every net that the edit made or changed, routes them globally in the incremental mode and in detail, and
fills the rows again. Timing repair follows on the routed wires, as the release's own ECO stages do: the
setup stage extracts them as sign-off does and times the slow corner in both modes, the hold stage the
fast corner. Each holds every release cell and every untouched net with ``dont_touch`` before it repairs,
so only the new cells and the touched nets can be sized or buffered, and it routes its own edits again.
Cells that repair adds take the prefix too. A release path whose clock latency the edit moved would show
in the hold stage's report of the fast corner, since it times every path. The hold stage writes the
final DEF, netlist and database, and the hand-off views are written again from them. ``make
eco-figures`` reports the cells added, removed, resized and moved, and the release nets rerouted.

Sign-off and tests
~~~~~~~~~~~~~~~~~~

The ECO top has a sign-off configuration of its own, ``signoff/lfe_top_high_water.toml``, with the top's
limits, a ``[frozen]`` table against release 1.1.1's top and the ECO's own targets: setup at SS in the
functional mode of at least +85 ps, hold at FF of at least +5 ps in both modes, and the release's bars
for clock spread, partition means, IR drop, port budgets and skew, SLVT share, channels and the inside
corner. It runs every check of the top (both modes at both corners on extracted parasitics, equivalence
with the patched RTL's netlist and with the patched RTL, crossings, IR drop under the virus run, DRC and
LVS) and the patched testbench with its mutants and coverage. The testbench gains cases for the marks:
a burst and a read after it drains, a restart and a smaller second burst, every bank under the virus
run's traffic, writes and reads meeting credit changes, each reset alone in mid-traffic with a read in
the first cycle after it ends, and the addresses around the region (``0x002F``, ``0x0030``, ``0x003F``,
``0x0040``).

Release 1.2.1: the next-hop access ECO
--------------------------------------

Release 1.2.1 mends the next-hop access under a backed-up result port (Laburnum-LFE interface, Next-hop
records: an access takes one retirement cycle after at most 32 cycles). In release 1.2 an access entered
the address stage only when that stage was free, and with ``res_ready`` low and the result path full the
stage held a retired beat until ``res_ready`` rose. The change is a second patch in ``eco/``, applied after
the high-water patch, and a second ECO, ``lfe_top_nexthop_access``, on the routed high-water top. It uses
the stages of release 1.2, and the release's RTL, testbench and layouts stay as they are.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

All of it lies in ``lfe_nexthop``:

* An access takes its turn whatever the result path does. In the next cycle (``address_access``) it
  drives the four copies from the request's index, which the request holds until it is done, as it holds
  the write data. A write still goes to every copy in that cycle, and a read to copy 0.
* A beat held in the read stage loses its reread in that cycle, so it is marked stale (``read_stale``) for
  one cycle, is read again, and cannot leave before. The buffer and output registers are not touched, so
  the beat at the result port stays as it is while ``res_ready`` is low.
* A beat in the address stage stays there during the access cycle, since the copies did not read it, and
  retirement waits with it.
* ``read_access``, ``read_access_read``, ``address_access`` and ``address_write`` load every cycle. The
  acknowledge and read data follow the access cycle by two cycles, as before.

With ``res_ready`` high an access takes the same cycles as in release 1.2, so latency and rate are
unchanged. A beat reread after a write reads the new record in all four copies, so all lanes of a beat
still read one version. It retired before the acknowledge and leaves within the four beats that
Laburnum-LFE interface, Result beats, allows.

The ECO
~~~~~~~

The change alters three control signals, the load enables of the address and read stages and the
retirement enable, and with them the inputs of some 500 registers, 284 of them in the reorder buffer.
Copying each changed cone, as release 1.2 did, would add about 1,280 gates. The cone comparison
therefore first looks for layout nets whose loads can move to a net of the patched netlist: for each
layout net that computes a function the patched netlist lacks, and whose inputs are all right, it finds
the value that the net would need in every pattern to give the register inputs behind it their patched
values, ranks the patched nets by the patterns that they get wrong, and keeps the move that brings those
inputs nearest. Moves change the patterns behind them, so the nets are found again after each move. The
SMT solver then proves every register input behind a moved net, with the moves made, equal to the patched
netlist's, and any input that it cannot prove is copied as before. The moved nets' old drivers drive
nothing afterwards and are removed with the dead gates. Synthesis names a register after its signal and
its generic type, so a register that loses its enable keeps the layout's name.

Sign-off and tests
~~~~~~~~~~~~~~~~~~

The ECO top has its own configuration, ``signoff/lfe_top_nexthop_access.toml``, with the top's limits,
a ``[frozen]`` table against the high-water top and the targets of release 1.2's ECO. The run
``test=nexthop`` gains a second case, ``nexthop_stall``, since the sign-off allows twelve bench runs: keys
at full rate with ``res_ready`` low until ``key_ready`` falls, then a half 1 write and a read of each half,
each required to complete within its bound while ``res_ready`` stays low, and the new record checked in
the results once ``res_ready`` rises.
