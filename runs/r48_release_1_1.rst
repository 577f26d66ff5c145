r48: release 1.1 run, both levels on the hold recovery layouts
==============================================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran on commit 6041372 from 02:52 to 04:22 UTC, in a
fresh clone with an empty build folder and an empty home. Commit 6041372 holds the flow of e681ba0,
which run r47 judged, and runs/signoff.csv with run r47's figures. The clone built both levels from the
RTL to GDS, judged each with the sign-off command under the release bars, wrote and read back the
hand-off views, and ran the project's own checks.

Layouts
-------

Every stage was built again from the RTL. The final DEFs and netlists have the checksums of runs r46
and r47:

===============================================  ================================
File                                             MD5
===============================================  ================================
``build/lfe_partition/final/lfe_partition.def``  4859c08c0f42bf00365cfd5e59e319db
``build/lfe_partition/final/lfe_partition.v``    429dfd5cf1f75f90c44c70f4ba949bf7
``build/lfe_top/final/lfe_top.def``              861ebe6c05738f3f28c46ddce2da0e87
``build/lfe_top/final/lfe_top.v``                f9b769fd7261243fa3099f398f05314e
===============================================  ================================

Sign-off
--------

::

  SIGNOFF PASS lfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines from the top's run::

  PASS  mutants      2 of 2 items passed, 2351 s
          all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
          control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
          note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: control: set aside by rule, without proof, and redrawn: 94. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  PASS  drc          3 of 3 items passed, 3099 s
          note: the deck ran on 353 of the die's 1763 windows; --seed draws others
          note: 202600 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 518 s
          shorts: 0 shorts; opens: 0 of 50222 nets open
  PASS  ir           2 of 2 items passed, 1328 s
          drop/VDD 1.2249 % (at most 1.7), 8.57 mV at clkbuf_leaf_24_core_clk (33.696, 9.45)
          drop/VSS 1.515 % (at most 1.7), 10.6 mV at clkbuf_leaf_24_core_clk (33.696, 9.18)
  PASS  gatesim      22 of 22 items passed, 1271 s
  PASS  record       22 of 22 items passed, 0 s

The record check compared every recorded figure of both levels with ``runs/signoff.csv`` and found them
equal (21 of 21 items in the partition, 22 of 22 at the top), so the timing, power, IR and size figures
are those of run r47, in its table. The mutants check caught 30 of 30 in the "all" draw and 20 of 20 in
the control draw at both levels, with one mutant set aside in each "all" draw and one proved equivalent
in each control draw (one more set aside in the top's), as in run r43.

Own checks
----------

Every own check passed on the layouts and sign-off runs above, with the figures of run r47:

=================================  ===============================================================
Check                              Result
=================================  ===============================================================
Hand-off views (``make handoff``)  written for both levels; notch check 5 of 5, its 4 bad inputs
                                   fail; each view timed at its corner, its 2 bad inputs fail
SLVT share                         partition 0.2% (41 of 18,164), top 1.6% (778 of 49,308)
Cell count                         4 x 18,164 + 49,308 = 121,964 placed (+3.4% on 118,000)
Starting utilization               54.0%
Top floorplan (``check-top``)      41 checks, 0 misses
Bus routes, global route           0 overflow at the inside corner; no M2 run of a bus net over
                                   10 um in a channel
Bus routes, routed                 no M2 run of a bus net over 10 um in a channel (longest 0.20 um)
Flat timing, func                  setup +82.6 ps (SS), +265.9 ps (FF); hold +29.1 ps (SS),
                                   +10.2 ps (FF)
Flat timing, shift                 setup +637.2 ps (SS), +796.0 ps (FF); hold +29.1 / +10.2 ps;
                                   reset pins' hold +87.4 / +57.5 ps (SS), +43.3 / +21.7 ps (FF)
Clock arrival spread               56.8 ps (SS), 51.3 ps (FF) over 32,937 registers
Partition register means           +9.7 to +24.2 ps (SS), +16.3 to +28.0 ps (FF) from the top's
IR maps                            2 nets a level, 0 misses
Four-state reset (RTL)             PASS
Scan shift                         partition 4 chains, top 17 chains, 0 misses
=================================  ===============================================================

The target ended with ``make signoff: every part passed``. ``scripts/gds_picture.py``, run with the
arguments of ``make picture-top`` on this build's top, drew ``runs/pictures/r48_top_gds.png``, which the README now shows: the outline, blocks and SRAMs are those
of release 1.0, and only the shading of the standard cells differs.

The top's placement held 48,639 cells after detailed placement (47,846 in release 1.0), so the total at
first placement is 4 x 17,284 + 48,639 = 117,775. The top's synthesis grew from 41,681 to 41,754 cells
and its placement repair by the rest. Both read the partition's new timing views. The scripts of the
top's placement stages are those of release 1.0, but for the rule that keeps synchronizer flops off a
chain's end, which moved with the same logic into the common procedures, and the common files and
settings gained only procedures and values that later stages use.

Partition register means
------------------------

The partitions' register means lie further after the top's than in release 1.0 (+9.7 to +24.2 ps at SS
and +16.3 to +28.0 ps at FF, against -2.2 to +11.1 and +9.8 to +20.7 ps), within the 35 ps allowed. To
find why, the top of release 1.0 (commit b2d0e01) was built again in a scratch clone through its clock
tree stage, and that stage's trunk report was set beside this run's::

  release 1.0  slow corner (late), root 40.0 ps, 11097 top registers at a mean 362.8 ps
               slow corner, u_partition_0 leg 126.4 ps, ... registers 382.1 ps, +19.3 ps from the top's mean
               fast corner (early), root 18.6 ps, 11097 top registers at a mean 188.7 ps
  release 1.1  slow corner (late), root 39.5 ps, 11097 top registers at a mean 343.5 ps
               slow corner, u_partition_0 leg 124.3 ps, ... registers 377.3 ps, +33.8 ps from the top's mean
               fast corner (early), root 18.4 ps, 11097 top registers at a mean 177.3 ps

The legs to the partitions kept their delays within 2.1 ps at both corners. The top's own tree changed:
on the new placement the tree builder made 910 buffers in 5 to 6 levels (latency 250.7 to 291.7 ps)
where release 1.0 had 830 in 6 to 7 (273.6 to 306.6 ps), so the top's registers came 19.3 ps earlier at
SS and 11.4 ps at FF. The trunk's corner tile leg has two fixed delay cells, and so the partitions moved
later against the top's registers by those amounts. The stage's figures are the flow's own, before
routing and repair; flat timing on the sign-off parasitics reads the offsets above. The fix would set
the corner tile leg from the tree that it feeds, and it is listed in the README.

A scratch build of commit 8b10f3e with a third ``BUFx6f_ASAP7_75t_SL`` in the corner tile leg, taken
only through the clock tree stage, put the top's registers at a mean of 357.8 ps (SS) and 185.3 ps
(FF), and the partitions at +19.6, -3.1, +18.2 and -0.5 ps from it at SS and +29.0, +11.3, +28.1 and
+12.8 ps at FF, close to release 1.0's offsets at that stage. Its repair after the tree left 49,808
cells against this run's 49,046, and it was not routed or judged here. Run r49 takes the same change through
routing and timing.

Not run here: the bump sweep (the grid and bump array are those of release 1.0), and the testbench in
the second simulator (tools/README.rst).

The release commit adds to 6041372 the README, this record, the runs table, the README's picture and
four documents. Of these the sign-off reads only the interface specification, which gained one sentence
on the lanes of a result beat that carry no result. ``signoff run --only lock,design`` passed on it at
both levels.
