r47: whole sign-off of the hold recovery layouts, figures recorded
==================================================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` on commit e681ba0, in a fresh clone with an empty
build folder and an empty home, from 19:48 to 23:02. The clone built both levels from the RTL, and
every stage's DEF equals that of run r46 (partition DEF md5 4859c08c, netlist 429dfd5c; top DEF
861ebe6c, netlist f9b769fd). The run then judged each level with every check of the sign-off command,
wrote the figures to runs/signoff.csv, wrote and read back the hand-off views, and ran the project's own
checks.

Sign-off
--------

* ``SIGNOFF PASS lfe_partition``: 28 passed; frozen, antenna, rebuilt, levels, faults and record not
  applicable (record: 19 figures written, not compared).
* ``SIGNOFF PASS lfe_top``: 29 passed; frozen, antenna, rebuilt, faults and record not applicable. The
  deck DRC took 7,015 s; LVS, routing, macros, gatesim (22 of 22), mutants (both draws) passed.
* Static IR at the virus load: partition VDD 0.345%, VSS 0.342% (0.7% share), worst at
  ``clkbuf_0_core_clk``; top VDD 1.225%, VSS 1.515% (1.7% share), worst at ``clkbuf_leaf_24_core_clk``,
  with the bumps from the (7, 7) um origin. The sum of the two levels' worst spots is 1.570% on VDD and
  1.857% on VSS, of 2.4%.

Hand-off and own checks
-----------------------

``make signoff: every part passed``. The hand-off views of both levels were written and read back
(check-notch and check-views with their bad inputs). SLVT share 0.2% and 1.6%, cell count 4 x 18,164 +
49,308 = 121,964 placed cells, utilization 54.0%, IR maps, the top's floorplan check (41 checks, chains
693 to 694 top flops each), and the buses at the inside corner (0 overflow, no M2 run over 10 um, at
global route and routed) passed. Flat timing on this run's parasitics: func setup +82.6 ps at SS, hold
+29.1 ps at SS and +10.2 ps at FF, shift hold the same, the reset pins' shift hold +87.4 and +57.5 ps
at SS and +43.3 and +21.7 ps at FF, clock arrival spread 56.8 ps (SS) and 51.3 ps (FF) of 100 ps, and
the partitions' register means +9.7 to +24.2 ps from the top's at SS and +16.3 to +28.0 ps at FF (35 ps
allowed). The four-state reset check and the scan shift simulation of the partition's 4 chains and of all
17 chains passed.

Before and after
----------------

Release 1.0 is run r42 (its layouts also those of r43); this run is the layouts of run r46. Power is the
virus run at TT, partitions included at the top, and rests on the SRAMs' typical-only views, as does
every path through them: those figures are estimates.

=================================  ==================  ==================  ==================  ==================
Figure                             Partition, 1.0      Partition, r47      Top, 1.0            Top, r47
=================================  ==================  ==================  ==================  ==================
Standard cells (routed)            19,592              18,164              56,116              49,308
of them synthesis                  15,467              15,466              41,668              41,719
of them clock tree                 345                 345                 849                 929
of them port and test buffers      227                 227                 521                 499
of them scan                       2                   3                   17                  17
of them setup repair               1,574               1,589               4,571               4,763
of them slew and load repair       2                   3                   931                 891
of them hold repair                1,975               531                 7,559               490
Cell area                          3,544.9 um2         3,426.6 um2         8,899.3 um2         8,337.5 um2
Leakage (TT)                       0.522 mW            0.521 mW            0.548 mW            0.543 mW
Power on the virus run (TT)        15.54 mW            15.50 mW            84.00 mW            83.55 mW
Wire length                        185.5 mm            193.4 mm            613.0 mm            610.5 mm
Vias                               233,621             231,873             702,392             669,425
Setup, func at SS                  +140.5 ps           +137.7 ps           +100.0 ps           +92.5 ps
Setup, shift at SS                 +2,787.7 ps         +2,784.9 ps         +604.2 ps           +637.2 ps
Hold at FF, both modes             +6.1 ps             +7.5 ps             +12.8 ps            +9.2 ps
Clock skew / port skew             13.7 / 6.9 ps       14.0 / 7.0 ps       35.8 / 20.2 ps      39.7 / 22.7 ps
Static IR, VDD / VSS               0.286 / 0.275%      0.345 / 0.342%      1.254 / 1.610%      1.225 / 1.515%
=================================  ==================  ==================  ==================  ==================

The top's synthesis moved by 51 cells, since it reads the partition's new timing views. The hold repair
cells fell to 27% of release 1.0's in the partition and to 6.5% at the top, against the target of half.
Hold at FF keeps more than the +5 ps bar at both levels, and setup at SS lies 2.8 ps under release 1.0's
in the partition and 7.5 ps under it at the top, against the 20 ps allowed. The partition's wire grew by
7.9 mm, since scan links in tree order are longer there (run r46); the top's fell by 2.5 mm. The
partition's IR drop rose by 0.06 points, at the clock root buffer, and stays at half its share.
