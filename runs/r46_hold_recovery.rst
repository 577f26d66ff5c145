r46: hold repair at the cause, both levels
==========================================

The census of run r44 found that the hold repair cells of release 1.0 sat mostly on scan links between
two leaves of the clock tree, and run r45 that the flow read hold up to 21 ps better than sign-off at
the top. This run puts every fix that those records justify into one layout of each level (commit
e681ba0, ``THREADS=6``) and judges it at the clock tree and global route, then on the routed layout with
``signoff run --only slack,electrical``. The RTL, the constraints, the floorplans, the grids and the
clock trunk are those of release 1.0.1.

Changes
-------

1. Scan order after the tree (``order_scan_chains`` in ``flow/common.tcl``, called by each level's
   clock tree stage before timing repair). The chains keep their stitch by place up to the tree, and
   are then stitched again in a walk of each clock's tree: at every buffer the later branches first,
   the flops on its own net last, and among branches and flops the nearest next, where each ps that
   the next one is clocked later counts as 3 um of wire. The walk is cut into the chains' old lengths,
   so the chain count, lengths, ports and inversions by flop count stay. A first walk that took a
   leaf's flops by clock arrival alone made the partition's links 4 times as long (35.0 mm against
   9.0 mm), and was dropped. The chains of the final netlists are written to the hand-off
   (``lfe_partition_scan_chains.txt``, ``lfe_top_scan_chains.txt``).
2. Hold buffers. Hold repair, and only hold repair, may use ``HB1xp67`` to ``HB4xp67`` in RVT
   (``repair_hold`` in ``flow/common.tcl``). A first pass showed their cost: on the path from the
   partition's ``scan_en`` input to its register, the port buffer and two hold cells, all three hold
   buffers by then, took 168 ps at SS, against 139 ps for the port buffer and three plain buffers of
   release 1.0, and cut the partition's setup to +105.6 ps in the flow. Hold repair therefore keeps each path's setup slack above a floor where it can
   (``hold_setup_floor``: 125 ps in the partition, 90 ps at the top, at the flow's own reading), and
   the partition's flow setup came back to +140.0 ps. The router placed the hold buffers and routed to
   them with 0 violations at both levels; the deck's verdict comes with the sign-off run r47.
3. Timing one corner as sign-off does (run r45): the top's ECO times the slow corner alone and
   repairs setup to 85 ps, and a new hold ECO at each level (``flow/hold_eco.tcl``, stages
   ``13_hold_eco`` and ``14_hold_eco``) times the fast corner alone, in both modes, and repairs hold to
   7 ps. The partition now repairs its shift mode's hold, which its flow had never timed.

Judged in the flow
------------------

=========================================  ==================  ==================
Stage (flow's reading, ps)                 Partition           Top
=========================================  ==================  ==================
Clock tree, before repair: setup / hold    -39.4 / -47.8       +21.7 / -44.8
Clock tree, hold buffers added             156                 228
Clock tree, after repair: setup / hold     +132.6 / +10.5      +43.9 / +11.1
Global route: overflow                     0                   0
Global route, hold buffers added           279                 262
Global route, after repair: setup / hold   +130.0 / +8.8       +54.6 / +12.2
Detailed route: setup / hold               +140.0 / +0.6       +70.3 / +5.8
ECO at SS (sign-off extraction): setup     --                  +72.3 before, +86.1 after 2 resized
                                                               cells
Hold ECO at FF (sign-off extraction)       +1.8 before, 159    +8.9, nothing to edit
                                           cells, +7.4 after
=========================================  ==================  ==================

At the clock tree the partition read -39.4 ps of setup before repair against +77.9 ps in release 1.0:
a scan link adds its SI load and wire to a flop's QN net, which also drives that flop's logic, and the
new order makes some of those wires longer. Setup repair restored it. The routed partition's hold of
+0.6 ps in the flow's own extraction read +1.8 ps in sign-off's, and the hold ECO took it to +7.4 ps.
The top's ECO at SS found ``res_ready`` to the lane 2 clock gate enable at +72.3 ps: a hold buffer on
the port (BUFx4) ahead of a weak inverter. Repair made the buffer a BUFx2 in LVT and the inverter SLVT,
for +86.1 ps, and hold at FF then still kept +8.9 ps.

Scan links
----------

Link wire, taken as the Manhattan distance from flop to flop at the clock tree stage:

=====================  ===================================  ===================================
                       Partition                            Top
=====================  ===================================  ===================================
Release 1.0            9.0 mm, mean 1.65 um, 24 over 20 um  38.8 mm, mean 3.46 um, 15 over 20 um
This run               16.0 mm, mean 2.93 um, 117 over      29.0 mm, mean 2.59 um, 153 over
                       20 um                                20 um
=====================  ===================================  ===================================

The census of run r44, run again on this layout at FF in shift mode (``make hold-census-partition``
with this run's ``--only slack`` database and FF extraction; the top's database read from its final
DEF, since the census's timer cannot read the router's database):

===============================================  ================  ================
Partition, shift mode at FF                      Release 1.0       This run
===============================================  ================  ================
Scan links on one leaf / two leaves              1,864 / 3,583     5,195 / 260
Links with repair cells, cells in them           1,273, 1,323      15, 15
Links below 10 ps before repair (formula)        1,080             5
Repair cells: scan links                         1,323             15
Repair cells: input ports                        352               208
Repair cells: SRAM inputs                        294               299
Repair cells: flop to flop                       6                 9
Repair cells in all                              1,975             531
===============================================  ================  ================

===============================================  ================  ================
Top, shift mode at FF                            Release 1.0       This run
===============================================  ================  ================
Scan links on one leaf / two leaves              2,932 / 8,271     10,428 / 775
Links with repair cells, cells in them           5,150, 6,310      39, 44
Links below 10 ps before repair (formula)        2,302             30
Repair cells: scan links                         6,294             44
Repair cells: input ports                        381               294
Repair cells: output ports                       236               0
Repair cells: partition pins                     210               1
Repair cells: SRAM inputs                        279               92
Repair cells: flop to flop                       143               58
Repair cells: shared between classes             16                1
Repair cells in all                              7,559             490
===============================================  ================  ================

The census found the same worst hold as sign-off on each layout (+7.45 ps in the partition, +9.20 ps at
the top). On these layouts it first stopped twice: it counted only plain buffers when it stripped the
repair cells, which are now mostly hold buffers, and it missed the links that setup repair had given
inverter pairs. Both were mended in the census before these figures, and run r44's figures were taken
again with it (the partition's 1.0 links rose from 5,447 to 5,455).

The partition's hold cells now sit where hold is set by the interface and the macros: its inputs, whose
minimum delay of 0 counts from the mean register clock arrival, and the SRAMs' inputs, which need about
50 ps of hold.

Judged by sign-off
------------------

``signoff run --only slack,electrical`` on the final layouts (its own extraction, one corner a run):

=============================  ==================  ==================  ==================
                               Bar                 Partition           Top
=============================  ==================  ==================  ==================
Setup, func at SS              1.0's less 20 ps    +137.7 ps           +92.5 ps
                               (+120.5, +80.0)
Hold at FF, both modes         +5 ps               +7.5 ps             +9.2 ps
Electrical                     pass                pass                pass
Hold repair cells              half of 1.0's       531 (988)           490 (3,780)
=============================  ==================  ==================  ==================

A first top layout with the ECO as in release 1.0 read +78.5 ps of setup at sign-off, 1.5 ps short of
its bar, on the same ``res_ready`` path; the ECO at SS above closed it. Flat timing across the hierarchy
on these parasitics passes (``make check-flat-timing``): func setup +82.6 ps at SS, hold +29.1 ps at SS
and +10.2 ps at FF, the reset pins' shift hold +87.4 and +57.5 ps at SS, the spread of register clock
arrivals 56.8 ps at SS and 51.3 ps at FF, and the partitions' register means +9.7 to +24.2 ps from the
top's at SS and +16.3 to +28.0 ps at FF (35 ps allowed). The scan shift simulation passed through the
partition's 4 chains and all 17 chains of the final netlists, in their new order.

The routed cells, by ``scripts/count_cells.py``: partition 18,164 (synthesis 15,466, clock tree 345,
port buffers 227, scan 3, setup repair 1,589, slew and load 3, hold 531), top 49,308 (synthesis 41,719,
clock tree 929, port buffers 490, test pins 9, scan 17, setup repair 4,763, slew and load 891, hold
490). The total is 4 x 18,164 + 49,308 = 121,964, against 134,484 in release 1.0. Run r47 judges these
layouts whole.
