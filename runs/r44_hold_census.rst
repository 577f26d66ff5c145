r44: hold repair census of the release layouts
==============================================

The final layouts of release 1.0 (runs r35 and r36), which run r43 signed off on commit b2d0e01, hold
7,559 hold repair cells at the top and 1,975 in the partition. This run finds which endpoints they serve
and what each endpoint's slack would be without them. No layout changed.

``make hold-census-partition hold-census-top`` runs ``scripts/hold_census.tcl`` in one session a mode at
FF, on the sign-off run's own database and FF extraction, with the mode's constraints, the kit's FF
libraries and, at the top, the partition's fast view. ``scripts/hold_census.py`` then writes the tables
below. Each session's own worst hold slack equals sign-off's: +6.07 ps at the partition and +12.79 ps at
the top, as in run r43. The run used ``THREADS=4``, ``HOLD_CENSUS_CELLS_lfe_top=7559``,
``HOLD_CENSUS_CELLS_lfe_partition=1975`` and ``BUILD`` set to a clean build of release 1.0,
whose sign-off folders hold run r43's reports. A first pass with sign-off's own copy of the sequential
libraries, whose clock gate arcs carry no condition, gave the same figures at the partition.

A scan link is the net path from one scan flop's QN to the next flop's SI, through repair cells and
other buffers. Each link's worst hold path gives its launch clock arrival (early), its capture arrival
(late, less the reconvergence credit), clock to QN, and the SI requirement (library hold time plus the
8 ps uncertainty). The slack before repair is estimated in two ways:

* Formula: launch + clock to QN + 1 ps of wire - capture - requirement. Links without any buffer show
  the real wire at 0.1 to 0.2 ps (the formula reads 0.8 ps high there). Clock to QN is taken as it
  stands, with the repair cell's input as its load.
* Scratch copy: in memory, every repair cell is removed (``remove_buffers`` by name, checked by a count
  of buffers before and after) and the wires of every net are estimated from placement, before and after
  the removal. The change at each endpoint is added to its extracted slack, so the estimate of the clock
  tree cancels out.

Scan links
----------

=======================================  ================  ================
Figure (shift mode, FF)                  Partition         Top
=======================================  ================  ================
Scan links                               5,455             11,203
Links on one leaf / on two leaves        1,868 / 3,587     2,932 / 8,271
Links with repair cells                  1,273             5,150
Repair cells in links                    1,323             6,310
Clock to QN, median                      39.4 ps           40.6 ps
SI requirement with uncertainty, median  15.2 ps           15.0 ps
Present slack of repaired links, worst   +15.9 ps          +19.9 ps
Below 0 before repair (formula)          54                285
Below 10 ps before repair (formula)      1,081             2,302
Below 0 before repair (scratch)          16                152
Below 10 ps before repair (scratch)      856               1,559
Of those below 10 ps, on two leaves      all               all
Repaired links at 10 ps or more          200               2,889
before repair (formula)
=======================================  ================  ================

Slack before repair of every scan link, formula estimate (``summary.txt`` has 2 ps bins, here added up
by their lower edges):

==============  =========  =====
Slack (ps)      Partition  Top
==============  =========  =====
below -10       0          20
-10 to -4       2          60
-4 to 0         52         205
0 to 4          225        508
4 to 10         802        1,509
10 to 20        2,104      3,603
20 to 30        1,838      3,581
30 to 40        232        1,110
40 or more      200        607
==============  =========  =====

Capture less launch arrival, with the reconvergence credit, of the links below 10 ps (formula):

==============  =========  =====
Skew (ps)       Partition  Top
==============  =========  =====
0 to 10         5          3
10 to 20        911        1,509
20 to 30        165        729
30 to 40        0          59
40 or more      0          2
==============  =========  =====

Every class
-----------

Each repair cell is followed down through buffers to the pins where its tree ends. A cell whose ends fall
in one class counts there. A cell whose ends fall in several classes is counted once, as shared, so the
cells add up to the level's total. Before repair (a) is the present slack less the repair cells' own
delays on the worst path, and (b) is the scratch copy's estimate. Slacks are the worst of the class.

===========================  =====  =====  =======  ========  ========  ===============
Top, shift mode              Cells  Ends   Present  (a)       (b)       Ends below 0 /
                                                                        10 ps, (b)
===========================  =====  =====  =======  ========  ========  ===============
Scan links                   6,294  5,150  +19.9    -16.7     -14.3     152 / 1,559
Input ports                  381    3,025  +13.8    -31.6     -30.3     116 / 191
Output ports                 236    174    +55.9    +38.5     +41.1     0 / 0
Partition pins               210    70     +71.6    +26.8     +28.4     0 / 0
SRAM inputs                  279    155    +20.9    -44.3     -51.8     65 / 77
Flop to flop (D pins)        143    150    +25.4    +2.2      +8.2      0 / 4
Shared between classes       16     --     --       --        --        --
Total                        7,559
===========================  =====  =====  =======  ========  ========  ===============

===========================  =====  =====  =======  ========  ========  ===============
Partition, shift mode        Cells  Ends   Present  (a)       (b)       Ends below 0 /
                                                                        10 ps, (b)
===========================  =====  =====  =======  ========  ========  ===============
Scan links                   1,323  1,273  +15.9    -5.5      -3.2      16 / 855
Input ports                  352    152    +6.1     -29.7     -30.0     150 / 152
SRAM inputs                  294    241    +15.5    -21.5     -10.3     12 / 35
Flop to flop (D pins)        6      6      +25.5    +13.3     +13.9     0 / 0
Total                        1,975
===========================  =====  =====  =======  ========  ========  ===============

The partition's input ports are its partition pins, and 47 of its SRAM input cells drive the address,
write and enable gates ahead of the SRAM pins. The functional mode gives the same figures as shift at both
levels, since both modes share the clock tree and hold does not depend on the period. The one difference
is at the top, where 5 input port cells end on the two reset pins, whose hold is a false path in
functional mode. Figures into and
out of the SRAMs rest on their typical-only views and are estimates.

Cause
-----

No scan link on one leaf falls below the margin: there clock to QN (about 40 ps) exceeds the SI
requirement (about 15 ps) by some 25 ps, and the skew inside a leaf lies within -2 to +4 ps. Every link
below the margin joins two leaves, and its capture clock arrives 10 to 30 ps after its launch clock, the
derates of the two branches included. The chains are stitched by place, before the clock tree is
built, so 66% of the partition's links and 74% of the top's cross leaves. A link that crosses to a later
leaf loses its margin to that skew alone.

Most of these links are short of the flow's 10 ps margin, not of zero. The scratch copy leaves 16
partition links and 152 top links below zero, against 855 and 1,559 below 10 ps. The repair cells
therefore buy margin more than they mend failures. Over half of the top's repaired links (2,889 of
5,150) would keep 10 ps or more without their cells on the final layout. The flow decides hold at the
clock tree stage, on placement estimates of the wires and with both corners loaded, and this run does not
show which of those made it see the links as worse.

Outside the scan links, the input ports need their cells because their minimum delay of 0 counts from
the mean register clock arrival, and the SRAM inputs need theirs for the SRAMs' hold requirement. The
top's output ports and partition pins keep 26 ps or more without their 446 cells.

Checks and what was not run
---------------------------

The census fails on a missing input or a report that it cannot read. ``make hold-census-cases`` gives the
partition's census a SPEF that does not exist, and the census stops with ``census: CENSUS_SPEF names
.../missing.spef, which cannot be read`` and a non-zero exit. A path report cut short after 1 MB stops
the post-processor with ``MISS census: cannot read .../paths.json``. The cells of each class add up to
the level's total, and the census fails otherwise.

The top's functional session failed once in the post-processor, because the timer wrote a warning about
the two clocks' periods into the path reports. The post-processor now drops and prints the timer's
warning lines, and the session suppresses that warning.

The census did not time the SS corner, and it does not time the top and the partitions flat, so the
partition's chain entries at the top are seen through the fast view only. The scratch copy's removal
does not move cells or reroute, so the wire left behind by a removed cell is estimated along its old
places.
