r20: top placement on the real netlist, with scan
=================================================

The whole top netlist, with the three control units in place of their stand-ins, was synthesized against
the partition's placed views and taken through floorplan, pins, taps, grid, the scan flop swap, global
placement, scan stitching, repair and global route. It ran at 1.176 ns in functional mode at the slow
corner, with scan flops, the RTL's clock gates, 5% derates early and late and the clock uncertainty.
Clocks are ideal, and every figure through the SRAMs or the partition's view is an estimate.

Synthesis
---------

The synthesis estimate of the layout named a path from ``core_rst_n`` to ``res_valid`` as the latest,
60 to 73 ps short::

  Path from core_rst_n to res_valid[0]: starts at 307.980, arrives at 454.870, is needed at 381.868, slack -73.002
     388.081    1.3444    28.762     1  AO22x1_ASAP7_75t_R (u_core_reset_sync.u_bypass)
     637.347  318.2130   331.424   343  INVx11_ASAP7_75t_SL (left to layout)

This path runs through the synchronizer's test-mode bypass, which case analysis closes in functional
mode, and its input and output budgets add up to more than the period, so no layout could meet it. The
placed timing finds no such path in functional mode. The real path in that mode starts at the
synchronizer's second stage, and it ran through the buffer tree that carries the reset to all 11,224
registers before it reached the gates of ``res_valid`` and ``key_ready``. The handshake outputs now take
their gate from a second bypass cell inside ``lfe_reset_sync``, driven by the same second stage, so they
still fall in the same cycle as the reset asserts. The estimate still lists the bypass path, now at
-60 ps through four cells. The bench passed all 11 runs with the change, with 14 cycles from key to result
and 6 from depth to remap decision.

The reorder buffer's retirement loop was 26 ps short in synthesis without wires. After placement and
repair it had 140 ps to spare, so its RTL was left as it is.

Results
-------

=============================================  ========================
Figure (slow corner, func, ideal clocks)       Value
=============================================  ========================
Standard cells at synthesis                    41,558
Standard cells placed, without taps            46,788
Scan flops, plain synchronizer flops           11,220, 4
WNS, TNS at placement                          +63.5 ps, 0
Hold WNS at placement                          +27.3 ps
Overflow, corner crossing                      7 H, 37 V
Overflow, notch channel near the corner        318 V, over 246 gcells
Overflow, whole die                            12 H, 356 V
=============================================  ========================

Diagnosis
---------

The global route overflowed in the notch channel beside P1, from the mouth of the corner crossing up to
about 20 um above it. A cut across the channel 10 um above the crossing met 568 routes (P0 215, P1 227,
the west key lanes 68, the corner tile's own 17) against 27 vertical tracks for each of the channel's 21
gcells after the quarter kept back for detailed routing. M7 over P1, which the plan gives to the buses
of P0, carried fewer than ten of them. Repair had put about 450 buffers into the channel's rows beside
P1, and each of them held a bus of P0 in the channel.

A first run of the new stages also showed a constraint fault. The bound on core inputs that reach
``mgmt_clk`` registers named the ports alone, so it also took in the ``mgmt_clk`` delay that ``scan_en``
carries, and the new scan flops of the management side failed it by 3.5 ns. It now names the launching
clock as well, as its counterpart in the other direction does.

What followed
-------------

The channel's rows and the buffers in it are the subject of run r21. Not run here: clock tree, scan
shift simulation, detailed routing and every sign-off check.
