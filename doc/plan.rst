Laburnum-LFE plan
=================

Laburnum-LFE is the route lookup front end of an edge-router line card. It takes four IPv4 destination
keys a cycle from the packet parser at 850 MHz, finds the longest matching prefix of each in an indexed,
partitioned table, and returns a 64-bit next-hop record for each key to the forwarding stage in arrival
order. The chip holds two copies, one for each 1.6T half of the card. The ports, registers and
behaviour are specified in doc/interface.rst. This document gives the structure, the pipeline, the
floorplan, the clocks and the power grid, and derives the main sizes and margins.

Levels
------

=========  ===================  ======  ============================  ====================
Level      Module               Copies  Sign-off configuration        Cell estimate
=========  ===================  ======  ============================  ====================
Top        ``lfe_top``          1       signoff/lfe_top.toml          18,000 of its own
Partition  ``lfe_partition``    4       signoff/lfe_partition.toml    25,000 each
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

Both macros have their pins on the left edge on M4 and obstruct M1 to M4. Their Liberty views are
typical only, so timing through them is derated by 10% and every figure that rests on them is an
estimate. The kit's simulation model ORs each write into the row, so the project's own model in sim/
replaces the row on a write.

Clocks and resets
-----------------

``core_clk`` is 1.176 ns in functional mode and 10 ns in scan shift. ``mgmt_clk`` is 10 ns in both and
asynchronous to ``core_clk``. Each reset is synchronized to its clock on assertion and on release,
because a handshake output that changes between clock edges could reach the neighbouring block inside
its setup window. Every other flip-flop has a synchronous reset or none, since no scan flip-flop of the
kit has an asynchronous reset.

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

Every depth in the range leaves the total under 118,000, so ``QUEUE_DEPTH`` is 24, the nearest. The
clock trees and hold repair add cells later, which these counts leave out.

Floorplan, clock tree and power grid
------------------------------------

These sections are completed from the first synthesis and placement.
