r22: top clock tree, routing and GDS on the routed partition views
==================================================================

The top was taken from synthesis to a filled, routed database and a merged GDS against the routed
partition's views, whose timing arcs hold the partition's clock insertion delay. The channels are those
of r21. Four faults stopped or spoiled the first passes, and each got a fix before the run recorded here.
Every figure rests on the partition's abstract and on the typical-only SRAM views, so each is an
estimate, and no figure here comes from the sign-off command's extraction.

.. image:: pictures/r22_top_routed.png
   :width: 400

Faults and fixes
----------------

The detailed router found no access point for any of the 916 partition pins. The partition's pins are M4
stubs on its own M4 tracks, and the vertical arm stood a whole number of rows up, which is not a whole
number of M4 pitches. The tiles now stand on whole M4 pitches up the vertical arm (the horizontal arm
12.000 um up, P1 at 148.464 um and P0 at 284.928 um), and the partitions are placed directly in the
database, because the rows end a fraction of a row below P0's top.

With the tree built, a path from ``scan_en`` into the management flops failed its bound by 101.6 ps. Port
delays count from the mean register clock arrival, about 600 ps after the tree, but the bounds that start
at a port did not add it. The bounds on the reset pins and on inputs that reach the other clock now add
the mean arrival of their clock (the slow corner's, where both corners are loaded).

The first detailed route left 470 violations. 249 of them were the key pins' ends against the notch
obstruction, which touched them, and 221 were M4 supply pins of the two next-hop SRAMs that stood back to
back 0.02 um apart. The obstruction on each key pin layer now stands 0.096 um back from the edge that
holds the pins, and the two SRAMs stand 1.08 um apart.

Global routing with a setup margin of 10 ps in its repair took 7,623 buffers for 108 ps of TNS, and their
wires overflowed by 173 H tracks where the buses of P0 turn over P1. Setup is now repaired to zero there.

Clock tree
----------

The tree is built by the tool from ``core_clk`` at the inside corner, with the partitions' clock pins as
sinks whose views give the insertion delay behind them. It is not the hand-built trunk with matched legs
that the plan describes. The partition recorded a mean insertion delay of 194.3 ps at the slow corner and
117.2 ps at the fast one, which the report adds to each partition pin's arrival::

  clock tree: slow corner, 11097 top core_clk registers, latency 442.2 to 458.2 ps, mean 450.8 ps
  clock tree: slow corner, u_partition_1 clock pin 211.5 ps, registers 405.8 ps with 194.3 ps inside, -45.0 ps from the top's mean
  clock tree: fast corner, u_partition_0 clock pin 132.2 ps, registers 249.4 ps with 117.2 ps inside, 16.8 ps from the top's mean

Results
-------

==========================================  =====================================================
Figure                                      Value
==========================================  =====================================================
Standard cells at synthesis                 41,627
Standard cells placed, after tree, routed   47,808, 50,967, 53,703 (4,356 taps, SLVT 0.6%)
Die, L area                                 424.440 x 409.398 um, 100,974 um2 (notch 41.9%)
Placed setup, hold (func, slow, ideal)      +64.9 ps TNS 0, +46.7 ps
Placed setup, hold (shift, slow, ideal)     +590.0 ps TNS 0, +26.0 ps
After the tree, repaired                    setup +22.8 ps (slow), hold +10.0 ps (fast)
Global route, repaired                      setup +21.7 ps, hold +10.0 ps
Detailed route, flow extraction             setup +45.3 ps (slow), hold +3.0 ps (fast)
Overflow at the inside corner               1 V (one gcell), the four channels 0
Overflow, whole die                         5 H, 1 V
Detailed route and fill                     0 violations, 0 antenna violations
Partition registers against the top's       31.5 to 45.0 ps earlier (slow), 3.0 to 16.8 ps later (fast)
==========================================  =====================================================

The one gcell that still overflows by a track lies under P1's bottom right corner, which cuts its
capacity from 27 to 21 tracks, and the routes there are P1's own result and table buses leaving its lowest
pins. Over the last four runs with these channels, which differed in the pin stubs, the tile pitch and
the SRAM gap, it held 0 or 1 track, so DR-3 is met there only on some layouts. The detailed router routed it without a violation. The overflow elsewhere lies inside the corner
tile (four gcells) and where the channel above P1 meets the notch channel (one).

Hold repair added about 2,100 buffers after the tree and 2,900 at global route in this run, and up to
6,215 at global route in an earlier pass. The standard cells now number 53,703, against the
specification's ceiling of 36,000 for the top. The longest M2 run of a P3 net was 39.9 um in this run, so DR-3's M2 check
failed again at the bottom edge of the channel under the horizontal arm.

The placed top passed the floorplan check (41 checks, the scan chains among them) and the early sign-off
run on its placed DEF (lock, placement, sdc, constrained, exceptions). The bench passed all 11 runs on the
RTL of this run. A second pass of the whole flow from the floorplan wrote the same DEF at every stage,
byte for byte.

Not run: the sign-off command's timing, layout and deck checks on the routed top, flat timing across the
hierarchy, the scan shift simulation and the equivalence check of the layout netlist.
