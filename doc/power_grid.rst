Laburnum-LFE power grid
=======================

Laburnum-LFE takes its supply from bumps on a 50 um array over its L outline, VDD and VSS in a
checkerboard. Each bump lands on the top's M9 straps, and the current runs down through the top's M9,
M8 and M7 mesh. Over the corner tile and the channels it goes on through the top's M6 and M5 straps
to the rails. Over a partition the M7 straps reach the partition's M6 straps, which are its supply pins,
by a V6 array at every crossing, and the partition's M6, M5 and rails carry it to the cells and the
four bank SRAMs. The block has one supply, VDD, and one ground, VSS.

Every drop below is the sign-off command's static IR drop on the virus run at the typical corner, where
the supply is 0.7 V, and names the run that measured it. Coordinates are in um from the lower left
corner of the level's die, with the partition in R0.

Limit and budget
----------------

The requirements (Targets) allow a static drop of 3% of the supply on each rail at 1.25 times the virus
power. Because static drop is linear in the load current, the limit is 2.4% at the virus power itself, which
is the load that the sign-off command applies. Because the drops of the two levels add, the 2.4% is split
between them, and each level's sign-off configuration holds its part as its limit:

=========  =====  ========  ======================================  ====================================
Level      Limit  At 0.7 V  Measured from                           Measured to
=========  =====  ========  ======================================  ====================================
Partition  0.7%   4.9 mV    the V6 crossings of the top's M7        every cell and SRAM pin of the
                            straps with the partition's M6 pins     partition
Top        1.7%   11.9 mV   the M9 straps under each bump pad       each partition's M6 pins, every top
                                                                    cell and next-hop SRAM pin
Both       2.4%   16.8 mV
=========  =====  ========  ======================================  ====================================

The virus workload is the bench run ``test=virus``. It sends four complementing keys a cycle to
different banks with the queues near full, during a group move, and reads every next-hop SRAM, as the
requirements describe. In run r12 it sustained 3.967 lookups a cycle and made four group moves.

Partition grid
--------------

The partition's grid was built with its first placement (run r01) and has not changed since. Its first
IR run was the full sign-off of run r10. The core starts 2.16 um in from each edge of the die. Track
costs below count the tracks that a strap pair takes with the kit's 72 nm spacing to a wide wire on
either side, at the kit's track pitches of 48 nm on M5 and 64 nm on M6 and M7.

.. list-table:: Partition straps
   :header-rows: 1
   :widths: 7 9 7 9 14 18 36

   * - Layer
     - Net, first centre
     - Width (um)
     - Pitch (um)
     - Direction, count
     - Region
     - Reason
   * - M1
     - VSS y 2.16, VDD y 2.43
     - 0.018
     - 0.54 each, rails alternate every 0.27 um row
     - horizontal, one a row edge
     - every row
     - The kit's cell rails.
   * - M2
     - as M1
     - 0.018
     - as M1
     - horizontal, over each M1 rail
     - every row
     - Doubles each M1 rail, joined to it by V1 cuts along its whole length. A cell's current runs at most
       2.7 um along the rails before it reaches an M5 strap of its net.
   * - M5
     - VSS x 2.46, VDD x 2.652
     - 0.12
     - 5.4
     - vertical
     - whole height between the SRAMs, and from y 88.3 up over them
     - Takes every rail up to M6 every 5.4 um. A pair costs about 10 of the 112 M5 tracks of each pitch
       (9%). Fed over its whole M6 pins, the partition drops at most 2.05 mV (run r10), less than half its
       4.9 mV, and the worst spot is a clock buffer, not an SRAM.
   * - M5 over each SRAM
     - VSS 1.0 um in from the SRAM's edge (x 3.16 over the first SRAM), VDD 0.192 um east of it
     - 0.12
     - 2.7
     - vertical, six of each net over each SRAM
     - each SRAM and its 2 um halo, about y 2.2 to 86.0
     - The SRAM's supply pins are M4 bars across its width, 0.768 um apart for each net, and each strap
       takes every bar it crosses up to M6. The four SRAMs draw 12.83 of the partition's 15.58 mW (run
       r11), and most of the current enters here. Twice the core's density is enough, because no worst
       spot of runs r10 and r11 lies on an SRAM. A pair costs about 10 of the 56 M5 tracks of each
       pitch over the SRAMs (18%).
   * - M6
     - VSS y 2.673, VDD y 3.057
     - 0.288
     - 5.4
     - horizontal, 23 of each net
     - whole width
     - The partition's supply pins, and its only metal that meets the top's M7 straps. Each strap is fed
       only at its V6 crossings, 20.16 um apart on the first top grid. Fed at those crossings the drop
       rises from 0.293% to 0.378% on VDD (runs r10 and r11). The distance along M6 to a feed costs
       0.085 points. A pair costs about 13 of the 84 M6 tracks of each pitch (16%).

.. list-table:: Partition vias, with the arrays counted in the final layout of run r10
   :header-rows: 1
   :widths: 8 16 24 22 12 18

   * - Cut
     - Between
     - Array
     - Where
     - Arrays (VDD, VSS)
     - Reason
   * - V1
     - M1 and M2 rails
     - one row of 18 nm cuts at a 36 nm pitch over the rail's whole length
     - along every rail
     - 541, 543
     - Joins the two rails into one conductor.
   * - V2, V3, V4
     - M2 rail to M5
     - a stack of three V2, two V3 and two V4 cuts
     - each crossing of an M5 strap with a rail of its net
     - 2,808, 2,792
     - Feeds each rail every 5.4 um.
   * - V4
     - SRAM M4 bars to M5
     - two cuts
     - each crossing of an SRAM grid strap with a bar of its net
     - 2,616, 2,640
     - Reaches every supply bar of the SRAM.
   * - V5
     - M5 to M6
     - two cuts of 24 x 288 nm at an 80 nm pitch, 56 nm apart
     - each crossing
     - 680, 680
     - The cuts are spaced wider than the default arrays, which stand 34 nm apart, 1 nm over the deck's
       least spacing of 33 nm.

Top grid
--------

The top's grid was built with the first top flow (run r02). The table gives it as built in the final
layout of run r36, after the changes listed under Grid changes: M7 at a 20.8 um pitch (run r32) and M8
and M9 with two straps of each net every 10 um (run r36). Its M5 and M6 straps serve only the corner
tile, the channels and the next-hop SRAMs, because the partitions obstruct M1 to M6.

.. list-table:: Top straps
   :header-rows: 1
   :widths: 7 9 7 9 14 18 36

   * - Layer
     - Net, first centre
     - Width (um)
     - Pitch (um)
     - Direction, count
     - Region
     - Reason
   * - M1, M2
     - VSS y 0.54, VDD y 0.81
     - 0.018
     - 0.54 each
     - horizontal
     - rows of the corner tile and the channels
     - As in the partition. The lowest row is left out, because the result pins run up M3 from the
       bottom edge and would block the vias from its rail to the M5 straps.
   * - M5
     - VSS x 2.7, VDD x 2.892
     - 0.12
     - 5.4
     - vertical
     - corner tile and channels, except the area below
     - As in the partition. The first strap stands 2.7 um in from the left edge, so that the control
       and test pins on M4 there do not block its vias to the rails.
   * - M5 over each next-hop SRAM
     - VSS 1.0 um in from the SRAM's edge
     - 0.12
     - 2.7
     - vertical
     - each SRAM and a 1 um halo
     - As in the partition. The four next-hop SRAMs draw 9.82 mW (run r30).
   * - M6
     - VSS y 0.513, VDD y 0.897
     - 0.288
     - 5.4
     - horizontal
     - corner tile and channels, except the area below
     - As in the partition.
   * - M5, M6
     - none
     - none
     - none
     - none
     - the notch channel beside P1 and the corner crossing, from (133.488, 138.470) to
       (145.476, 270.934)
     - No cell draws current in this rowless area, and its M5 and M6 tracks carry the buses that meet
       at the inside corner (run r21).
   * - M7
     - VSS x 4.024, VDD x 4.664
     - 0.544
     - 20.8
     - vertical
     - the whole L, ending below the notch
     - Carries the bumps' current over the partitions and reaches their M6 pins. Seven pitches
       (145.6 um) match the partition stride of 145.476 um to within 0.124 um, so every copy gets seven
       columns of each net and 161 crossings, and no pin point lies more than 10.4 um from one (run
       r32). Over a partition M7 is the top's only signal layer, and it carries the buses of P0 over
       P1. Over P1, 147 of its 2,086 M7 tracks lie under straps, as at the first pitch (run r32).
   * - M7
     - VDD x 139.152 and 284.624, VSS x 139.792 and 285.264
     - 0.544
     - one pair each
     - vertical
     - the notch channel beside P0 (y 281.2 to 407.7) and the channel between P2 and P3 (y 11.2 to
       141.4)
     - The grid generator adds a strap pair in a channel between blocks that the regular pitch leaves
       without one. The settings ask for none, and every top figure includes them.
   * - M8
     - VSS y 2.0, VDD y 4.5
     - 1.4
     - 5.0
     - horizontal
     - the whole width in the horizontal arm, and the vertical arm
     - The requirements keep M8 and M9 for power, and these straps cost no signal track. They carry the
       current sideways from the bumps to the corner tile, whose bottom left quarter lies up to 60 um
       from a bump at the worst origins of the array. At 1.6 um every 10 um the drop there was 13.5 to
       17.2 mV (run r37, first grid). Two straps of each net every 10 um give 1.75 times the metal.
       M8 allows no strap over 2 um wide, and straps of 1 um and more must stand 1 um apart.
   * - M9
     - VSS x 2.0, VDD x 4.5
     - 1.4
     - 5.0
     - vertical
     - the whole height in the vertical arm, and the horizontal arm
     - The top's supply pins, under the bumps, with the same reason as M8. With two straps of each net
       every 10 um, any 16 um pad covers two or three straps of its net whole, wherever the array
       falls.

.. list-table:: Top vias, with the arrays counted in the final layout of run r23, before the changes of
   runs r32 and r36
   :header-rows: 1
   :widths: 8 16 24 22 12 18

   * - Cut
     - Between
     - Array
     - Where
     - Arrays (VDD, VSS)
     - Reason
   * - V1
     - M1 and M2 rails
     - one row of 18 nm cuts at a 36 nm pitch
     - along every rail
     - 782, 785
     - As in the partition.
   * - V2, V3, V4
     - M2 rail to M5
     - a stack of three V2, two V3 and two V4 cuts
     - each crossing of an M5 strap with a rail of its net
     - 7,516, 7,774
     - As in the partition.
   * - V4
     - SRAM M4 bars to M5
     - two cuts
     - each crossing of an SRAM grid strap with a bar of its net
     - 1,320, 1,320
     - As in the partition.
   * - V5
     - M5 to M6
     - two cuts of 24 x 288 nm, 34 nm apart
     - each crossing
     - 1,230, 1,230
     - The top keeps the default spacing, 1 nm over the deck's least spacing.
   * - V6
     - M6 to M7, the partitions' M6 pins included
     - 4 x 7 cuts of 32 nm at a 78 nm pitch (28 cuts)
     - each crossing of an M7 strap with M6 of its net
     - 925, 947
     - The cuts stand 46 nm apart, because the default pitch breaks the kit's V6 cut spacing.
   * - V7
     - M7 to M8
     - 21 x 7 cuts of 32 nm at a 78 nm pitch (147 cuts)
     - each crossing
     - 496, 497
     - The default array.
   * - V8
     - M8 to M9
     - 14 x 14 cuts of 40 nm at a 114 nm pitch (196 cuts)
     - each crossing
     - 966, 1,035
     - The cuts stand 74 nm apart, because the default pitch breaks the kit's V8 cut spacing.

Every array from V6 up fills its crossing. Because the drop from the bumps to the V6 crossings is only 1
to 4 mV (run r30), no array was enlarged.

Bump array
~~~~~~~~~~

The bump map is the chip's, not the block's, and the block's figures depend on where the array falls. The
top's sign-off configuration is fed from points that ``flow/top/bump_sources.py`` places on the M9
straps under each pad (``make bump-sources-top``). A pad is kept only when it lies whole inside the L
and clear of the notch's M9 blockage. Runs r24 and r30 use the array centred on the die:

========================================  =============================================  =========
Item                                      Value                                          Run
========================================  =============================================  =========
Pitch, pad                                50 um, 16 um square pads                       r30
Nets                                      VDD and VSS in a checkerboard, VDD at the
                                          array's first bump                             r30
First bump                                (12.22, 29.70) um, VDD                         r30, r24
Bumps kept inside the L                   21 VDD, 21 VSS                                 r30
M9 straps under a pad                     two under each VDD pad, one under each VSS
                                          pad                                            r30
Feed points                               1.6 um apart along each strap under the pad,
                                          20 for each VDD bump and 10 for each VSS bump  r30
Nearest bump of the same rail             70.7 um                                        r30
Farthest spot of the L from a bump        VDD 85.2 um at (144.5, 408.5),
                                          VSS 68.3 um at (0.5, 0.5)                      r30
Mean current a bump                       about 5.8 mA (84.6 mW at 0.7 V over 21 bumps)  r24, r30
========================================  =============================================  =========

With the array moved to start at (25, 25) um, each VDD pad covers one VDD strap and each VSS pad two,
19 VDD and 20 VSS bumps lie inside the L, and the farthest spot of the L lies 88.9 um from a VDD bump
(run r30).

Drop at the virus load
----------------------

The partition's figures are those of its sign-off pass (run r12), fed at the crossings of P2 as in run
r11. The top's are those of its first full sign-off (run r24), whose IR check passed with the bump
sources of run r30 and the centred array. Power and drop are estimates for the reasons under What the
figures rest on.

=========  ===================  ====================  ===================================  ========
Level      Power (virus, TT)    VDD drop              VSS drop                             Run
=========  ===================  ====================  ===================================  ========
Partition  15.58 mW each,       0.378% (2.64 mV) at   0.366% (2.56 mV) at ``input1903``    r11, r12
           12.83 in the SRAMs   ``hold2944``          (130.977, 46.44)
                                (131.031, 46.71)
Top        84.6 mW with its     1.495% (10.5 mV) at   1.526% (10.7 mV) at the node of      r24, r30
           four partitions      the node of           ``u_partition_2`` (212.22, 74.073)
                                ``u_partition_3``
                                (357.696, 74.457)
=========  ===================  ====================  ===================================  ========

==========================================  ===========  ===========  ========
Sum of the worst figures of the two levels  VDD          VSS          Limit
==========================================  ===========  ===========  ========
At the virus load                           1.873%       1.892%       2.4%
At 1.25 times the virus load                2.341%       2.365%       3%
==========================================  ===========  ===========  ========

Both rails meet the limit at the centred array, with 0.508 points left on VSS. The sum adds the worst
spot of each level, wherever the two lie. With the array from (25, 25) um the top fails its own part on
VDD (1.741%, run r30). That grid therefore did not meet the top's part at every bump array, which
changes 6 to 9 take up.

At the final grid
~~~~~~~~~~~~~~~~~

==========================================  ===========  ===========  ========  ========
Level, at the worst measured bump origin    VDD          VSS          Limit     Runs
==========================================  ===========  ===========  ========  ========
Partition                                   0.286%       0.275%       0.7%      r35, r42
Top, array from (7, 7) um                   1.254%       1.610%       1.7%      r37, r42
Sum at the virus load                       1.540%       1.885%       2.4%
Sum at 1.25 times the virus load            1.925%       2.356%       3%
==========================================  ===========  ===========  ========  ========

The sum adds the worst spot of each level, wherever the two lie. The release run (r42) read the same
figures at both levels from a clean checkout, with the top's configuration fed from the (7, 7) um
origin.

The layouts of release 1.1, whose hold repair cells fell from 15,459 to 2,614 over the block, keep
the same grid and read these figures in the whole sign-off run r47, fed as above:

==========================================  ===========  ===========  ========  ========
Level, release 1.1 layouts                  VDD          VSS          Limit     Runs
==========================================  ===========  ===========  ========  ========
Partition                                   0.345%       0.342%       0.7%      r47, r48
Top, array from (7, 7) um                   1.225%       1.515%       1.7%      r47, r48
Sum at the virus load                       1.570%       1.857%       2.4%
Sum at 1.25 times the virus load            1.963%       2.321%       3%
==========================================  ===========  ===========  ========  ========

The partition's worst spot moved to its clock root buffer, ``clkbuf_0_core_clk``, and the top's to a
leaf buffer of the corner tile, ``clkbuf_leaf_24_core_clk``. The release run of 1.1 (r48) read the same
figures from a clean checkout. The bump origins were not swept again on these layouts.

Changes to the grid
-------------------

The changes are listed in the order in which they were made. Each map shows the worst drop in each bin
on one colour scale for a before-and-after pair, from blue (no drop) to red (the top of the scale), and
is drawn by the IR map check (``scripts/ir_maps.py``, Own checks, section IR drop maps) from the run's
``ir/NET.voltage.csv``. A picture's name carries the run whose record it belongs to, and its caption
names the run that measured it. The sign-off command's voltage table of the top holds one node for each
partition, at its centre line. The top's maps therefore show each partition as a single point and the
corner tile in detail.

Change 1, the first grids (runs r01, r02 and r10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's grid was built as tabled above with its first placement (run r01), and the top's with
the first top flow (run r02). The first IR run of either level, in the partition's full sign-off of run
r10, fed each net over its 23 M6 pins along their whole length, as the sign-off command does by
default. The drop was 0.293% (2.05 mV) on VDD and 0.289% (2.02 mV) on VSS, worst at a clock buffer at
(111.9, 67.2).

.. figure:: ../runs/pictures/r11_partition_ir_vdd_pins.png
   :width: 300

   Partition, VDD, fed over the whole M6 pins. Drawn from the sign-off run of run r10 for run r11, 0.65
   um bins, 0 to 3 mV.

Only the VDD map of this run is kept in runs/pictures. The VSS figures are in the text above.

Change 2, the partition fed at the top's M7 crossings (run r11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In silicon a partition's M6 straps are fed only where the top's M7 straps cross them, so a run fed over
the whole pins leaves out the drop along M6 between two feeds (Design review, R2-4). The partition's
sign-off configuration then named as sources the V6 sites where the top's M7 straps cross its M6 pins
in P2, which had the fewest crossings, six columns of each net or 138 points, with its pin edge 18.3 um
beyond the last column. ``flow/partition/ir_sources.py`` finds them in the top's grid (``make
ir-sources-partition``). The grid itself did not change.

=====  ======================  ============================  =========
Rail   Fed over the M6 pins    Fed at P2's M7 crossings      Limit
       (run r10)               (run r11)
=====  ======================  ============================  =========
VDD    0.293% (2.05 mV)        0.378% (2.64 mV)              0.7%
VSS    0.289% (2.02 mV)        0.366% (2.56 mV)              0.7%
=====  ======================  ============================  =========

The worst spot moved from the clock buffer to the hold and input buffers at the pin edge. The drop rose
by 0.085 points and stayed within the partition's part, and the partition's grid needed no change.

.. figure:: ../runs/pictures/r11_partition_ir_vdd_v6.png
   :width: 300

   Partition, VDD, fed at P2's M7 crossings (run r11), 0.65 um bins, 0 to 3 mV. Compare it with the map
   of change 1.

Only the VDD maps of this change are kept in runs/pictures. The top had no IR run at this point.

Change 3, the top's straps out of the inside corner (run r21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run r21 the top's M5 and M6 straps were taken out of the notch channel beside P1 and the corner
crossing, where the rows had been removed so that no repair buffer could hold a bus there. No cell draws
current in that area, and the change cannot move the drop of any cell. The router's capacity there
stayed at 27 tracks, which leaves the gain to the detailed router. No top IR run was recorded before run
r30, and this change has no maps.

Change 4, the top fed at its bumps (runs r30 and r24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off configuration gained the bump sources described under Bump array, so that its drop
is measured from the bumps rather than from every M9 strap. The grid did not change. Run r30 measured it
on an early detailed route of the top, with 470 router markers still open, and the full sign-off of run
r24 gave the same figures on the routed layout of run r22 (1.495% on VDD, 1.526% on VSS). These are the
top's figures at the first M7 pitch.

Run r30 found the cause of the drop in its current table. The sign-off command joins each partition's
current to its M6 pins at the instance's centre line, 66.744 um from its west edge, with one node on
every pin. The top's figure for a partition therefore includes the M6 from the nearest V6 crossing to
that line, which lies 1.6 to 2.3 um away in P0 and P1, 6.0 to 6.6 um in P2 and 9.2 to 9.8 um in P3.
Those M6 runs carry up to 1.8 mA at 1.32 ohm/um, and account for about 9 mV of the 10.5 mV on VDD at P3
and 7 mV of the 10.7 mV on VSS at P2.

The same run showed that the margin depends on the bump array. From (25, 25) um, VDD fails at 1.741%
(12.2 mV) at P3.

.. figure:: ../runs/pictures/r30_top_ir_vdd_before.png
   :width: 300

   Top, VDD, M7 at 20.16 um, centred array (run r30), 2.13 um bins, 0 to 11 mV.

.. figure:: ../runs/pictures/r30_top_ir_vss_before.png
   :width: 300

   Top, VSS, M7 at 20.16 um, centred array (run r30), 2.13 um bins, 0 to 11 mV.

The partition's maps for this grid are those of change 2.

Change 5, M7 at a 20.8 um pitch, measured on the routed top (run r30)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r30 proposes an M7 pitch of 20.8 um (325 tracks), with the first VSS strap at 4.024 um. Seven
pitches (145.6 um) then match the partition stride to within 0.124 um, so every copy gets the same
seven columns of each net. A VSS and a VDD strap stand within 0.6 um of each partition's centre line
(VSS at 66.424, 212.024 and 357.624 um, VDD 0.64 um east of each), and no pin point lies more than
10.4 um from a crossing, against 18.3 um in P2 before. P2 and P3 gain one M7 pair each. The cut arrays,
M8 and M9 stay as they are.

It was measured on the same detailed route as change 4, with its M7 straps and their V6 and V7 cuts
replaced by those of a grid built at the new pitch. The signal wires were left as routed around the old
straps, so that database serves this measurement only. The partition's run was repeated with the
crossings of the new pitch, which are the same in all four copies.

========================  =====================  =========================  =========
Rail and array            M7 at 20.16 um         M7 at 20.8 um              Limit
========================  =====================  =========================  =========
VDD, top, centred         1.495% (10.5 mV), P3   1.134% (7.94 mV), SRAM     1.7%
VSS, top, centred         1.526% (10.7 mV), P2   1.174% (8.22 mV), corner   1.7%
VDD, top, from (25, 25)   1.741% (12.2 mV), P3   1.137% (7.96 mV), P3       1.7%
VSS, top, from (25, 25)   1.549% (10.8 mV), P3   1.272% (8.90 mV), corner   1.7%
VDD, partition            0.378% (run r11)       0.333% (2.33 mV)           0.7%
VSS, partition            0.366% (run r11)       0.328% (2.29 mV)           0.7%
========================  =====================  =========================  =========

After the change the partitions read 3.1 to 5.7 mV with the centred array, and the worst spot moves to
the corner tile's bottom edge. The worst VDD drop lies on the next-hop SRAM ``u_nexthop.u_copy_1`` at
(58.364, 31.968) and the worst VSS drop at the clock buffer ``clkbuf_leaf_31_core_clk`` at (32.724,
11.34), 18 um below the first row of bumps. The two levels then add to 1.60% on VSS at the worst array
measured, against 2.4%.

.. figure:: ../runs/pictures/r30_top_ir_vdd_after.png
   :width: 300

   Top, VDD, M7 at 20.8 um, centred array (run r30), 2.13 um bins, 0 to 11 mV.

.. figure:: ../runs/pictures/r30_top_ir_vss_after.png
   :width: 300

   Top, VSS, M7 at 20.8 um, centred array (run r30), 2.13 um bins, 0 to 11 mV.

No partition map of this measurement is kept in runs/pictures.

Changes after run r30
~~~~~~~~~~~~~~~~~~~~~

Three changes follow from run r30, and each is judged on the rebuilt top:

* The M7 pitch of change 5 is built in the grid stage, and the top is routed again on it.
* The bump array's origin is swept on a 1 um grid over one period of the checkerboard, 100 x 100 um,
  with the keep rule of the bump source script. Seen from the block, a 50 um checkerboard in any place
  or orientation on the chip has its origin somewhere in that period, so the sweep covers every such
  bump map to within its 1 um step. The origins are ranked by the bumps kept in each region and by
  the farthest spot from a bump of each rail, and the virus run measures the drop at the worst few. The
  top's sign-off configuration is then fed from the worst of them.
* The partition's sources come from the copy with the fewest or farthest crossings, judged for each
  rail apart, because the mirrored copies' VDD columns do not fall where those of P0 do.

Change 6, M7 at a 20.8 um pitch, built
""""""""""""""""""""""""""""""""""""""

The grid stage builds the M7 straps at 20.8 um, the first VSS strap at 4.024 um (run r32). Every copy
gets seven columns of each net and 161 crossings, and no pin point lies more than 10.4 um from one.
pdngen reported no failed via. At global route the top kept 0 overflow at the inside corner, and over
P1 the straps take 147 of 2,086 M7 tracks, as before. Fed at the new crossings, the partition's drop on
the layout of run r10 fell from 0.378% and 0.366% to 0.333% on VDD and 0.328% on VSS (run r34).

.. image:: ../runs/pictures/r34_partition_ir_vdd.png
   :width: 300

.. image:: ../runs/pictures/r34_partition_ir_vss.png
   :width: 300

The partition's maps after the change show VDD, then VSS, from none to 3 mV (run r34). Its maps before
it are those of change 4 (run r11).

Change 7, bump origin sweep
"""""""""""""""""""""""""""

``make bump-sweep-top`` ranks all 10,000 origins (run r32). Each rail keeps 13 to 21 bumps, and its
farthest spot lies 65.8 to 120.6 um from a bump. For 40% of origins the vertical arm keeps only two bump
columns. The virus run measured six of the worst origins on the routed top (run r37):

==================  =======  ============================  ============================
First bump (um)     Bumps    VDD / VSS before change 9     VDD / VSS after change 9
                    VDD/VSS
==================  =======  ============================  ============================
(17, 7) VDD         15 / 16  2.159% / 1.431%               1.197% / 1.011%
(17, 7) VSS         16 / 15  1.962% / 1.661%               1.069% / 1.140%
(7, 2) VDD          13 / 13  1.922% / 2.461%               1.157% / 1.559%
(38, 2) VDD         13 / 13  2.130% / 1.529%               1.316% / 0.955%
(7, 7) VDD          13 / 13  2.378% / 2.394%               1.254% / 1.610%
(40, 54.7) VDD      13 / 13  1.326% / 2.401%               0.994% / 1.337%
==================  =======  ============================  ============================

Five of the six failed the top's part before change 9, each at the corner tile's bottom left quarter.
The top's sign-off configuration is fed from the worst after it, (7, 7) um.

Change 8, partition sources from the sparsest copy of each rail
"""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

``ir_sources.py`` judges each rail apart. Because all copies have 161 crossings of each net, the pin
edge's distance from the nearest column decides. VDD comes from P3 (4.91 um) and VSS from P0 (4.66 um).
On the final partition, with M5 open on its pin edge, the drop is 0.286% on VDD and 0.275% on VSS (run
r35).

.. image:: ../runs/pictures/r35_partition_ir_vdd.png
   :width: 300

.. image:: ../runs/pictures/r35_partition_ir_vss.png
   :width: 300

Change 9, M8 and M9 doubled
"""""""""""""""""""""""""""

At the worst origins the corner tile's bottom left quarter lies up to 60 um from a bump of a rail, and
its current reaches it sideways on M9 and M8. Each net now has two 1.4 um straps every 10 um on both
layers, 1.75 times the metal, since the layers allow no strap over 2 um and 1 um straps must stand 1 um
apart (runs r36 and r37). Because neither layer carries signals, the change costs no track.

.. image:: ../runs/pictures/r37_top_ir_vss_before.png
   :width: 300

.. image:: ../runs/pictures/r37_top_ir_vss_after.png
   :width: 300

.. image:: ../runs/pictures/r37_top_ir_vdd_before.png
   :width: 300

.. image:: ../runs/pictures/r37_top_ir_vdd_after.png
   :width: 300

The maps show VSS before and after the change, then VDD, at the origin (7, 7) um, from none to 17 mV
(run r37).

Strap, via and clock-buffer moves
---------------------------------

The choices made when each grid was first built, such as the top's first M5 strap 2.7 um in from the
left edge or the cut pitches, stand with their reasons in the tables above. These are the moves made
after that:

=========================================  =====  =======  ==============================================
Move                                       Level  Run      Reason
=========================================  =====  =======  ==============================================
M5 and M6 straps left out of the notch     top    r21      No cell draws current there, and the tracks
channel beside P1 and the corner crossing                  carry the buses that meet at the inside corner
Next-hop SRAM pairs set 1.08 um apart      top    r22      Their M4 supply pins broke the spacing rule
                                                           where they abutted (221 router violations)
M7 pitch from 20.16 to 20.8 um             top    r32      The M6 runs from the nearest crossing to each
                                                           partition's centre line set the top's drop
                                                           (run r30, change 6)
M8 and M9 with two straps of each net      top    r36      The corner tile's far quarter at the worst
every 10 um                                                bump origins (run r37, change 9)
=========================================  =====  =======  ==============================================

No via array has been enlarged or added for drop. The drop from the bumps through M9, M8, M7 and their
cuts to the V6 crossings is 1 to 4 mV (run r30), and the rest lies in M6 and below, which more cuts
would not shorten.

No clock buffer has been moved for IR drop, because every worst spot so far lies within its level's
part at the centred array. In the partition the worst clock buffer (``clkbuf_3_9__f_core_clk`` at
(111.942, 67.23)) reads 2.05 mV fed over the whole pins (run r10) and 2.33 mV at the new M7 pitch (run
r30), against 4.9 mV. At the top the worst spots before the M7 change were the partitions' centre
nodes, whose drop comes from the M6 distance to a feed and not from a buffer's place.

Corner tile's bottom edge
~~~~~~~~~~~~~~~~~~~~~~~~~

At the worst origins the worst spots are the next-hop SRAM ``u_copy_1``, the clock buffers
``clkbuf_leaf_22`` and ``clkbuf_leaf_25`` beside the SRAMs, and the cell ``_47607_`` at (27, 7.3) um.
The maps of run r37 show the drop building up evenly over the whole quarter rather than at the SRAMs'
grids or the buffers. Its cause is therefore the sideways path from the bumps on M9 and M8, which
change 9 doubles. No strap over the SRAMs, no via array and no clock buffer was moved for it.

What the figures rest on
------------------------

* The SRAMs have typical Liberty views only. Their power on the virus run is that view's figure raised
  by a fixed adder in each level's sign-off configuration to the requirements' figure for an SRAM
  accessed every cycle. The adder is 0.78 mW for each 256x128, which brings it from about 2.42 mW to
  3.2 mW, and there is none for the 256x64, whose view already gives more than 1.9 mW (9.82 mW for four
  in run r30). The SRAMs draw 12.83 of a partition's 15.58 mW, and the partition's drop rests mostly on
  these figures. Every power and drop figure here is an estimate for that reason.
* Power and drop are measured at the typical corner only, at 0.7 V, on the virus run's activity in
  functional mode.
* At the top each partition counts with the power of its sign-off run, 15.58 mW, and all four
  copies draw the same.
* The sign-off command joins each partition's current to its M6 pins at the instance's centre line,
  one node on every pin (run r30). The top's figure for a partition is the drop at that line, and the
  partition's own figure runs from its V6 crossings to its cells. Part of the M6 between a crossing and
  the centre line therefore lies in both figures, and the sum counts it at both levels.
* The partition's sources are the crossings of the copy whose pins lie farthest from one, each rail
  apart (change 8).
* The bump array's origin is the worst of six measured from the sweep's worst (run r37). The chip's real
  bump placement is not known.
* The figures of change 5 rest on a routed database whose signal wires do not match its grid.
* Resistances are the kit's, whatever the flow's resistance settings say.

What was not judged
-------------------

* Current density. ASAP7's technology LEF gives no current-density rule (no ``DCCURRENTDENSITY``), and
  the sign-off command does not judge it. It writes each segment's current to ``ir/NET.current.csv``,
  which no check reads.
* Dynamic drop and decoupling. Only static drop is measured.
* Drop at the slow and fast corners.
* Drop in the chip's bumps, package and board above the M9 straps.
* A pad that straddles the notch edge or the outer edge. The bump source script keeps none, and whether
  such a pad feeds the block is for the chip to decide.
