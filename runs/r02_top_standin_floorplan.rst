r02: first top floorplan on stand-in views
==========================================

The top flow (floorplan, pins, taps, grid, placement and global route) ran on stand-ins before the top
RTL existed: a partition abstract of 140.0 x 129.9 um with 229 pins on its east edge, a Liberty view
with 470 ps of setup and clock-to-output at the partition pins, and a stub top netlist of 19,650 cells
with the real ports and instance names. Nothing of this run rests on the real design, so it only tested
the scripts and gave a first reading of the inside-corner channels (DR-3).

Results
-------

==============================================  ======================  ==========================
Figure (slow corner, ideal clocks)              First floorplan         Second channel under arm
==============================================  ======================  ==========================
Standard cells placed, without taps             21,764                  21,694
WNS, TNS at placement                           -119.8 ps, -1,088.7 ps  -127.1 ps, -1,318.2 ps
WNS on the global routes                        -81.3 ps                -84.7 ps
Overflow, channel above P2 within 72 um         1,098 tracks            1
Overflow, whole die                             1,779 H, 276 V          5
==============================================  ======================  ==========================

Diagnosis
---------

Every failing path started at ``scan_in`` or ``scan_en`` and ended at a far partition. ``scan_en`` into
P0 took 529 ps of port budget and 260 ps of buffered wire, 790 ps, against the 671 ps that the
partition's own input budget left. Without M2 taken out of the channels, overflow swung between 0 and
1,141 tracks with small netlist changes, and P3 nets ran up to 147 um on M2.

What followed
-------------

The partition registers ``scan_en`` at its edge (commit 48f33d4), and the channels carry no M2 near the
partition edges. Not run: clock tree, detailed routing and every sign-off check.
