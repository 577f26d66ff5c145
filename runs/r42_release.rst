r42: release run, both levels from a clean checkout
===================================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 18a0ccf, with an empty
build folder and an empty home, from 05:53 to 09:02 UTC. It rebuilt both levels from the RTL to GDS,
ran the sign-off command on each under the release bars (nothing open, figures compared with
``runs/signoff.csv``), wrote and read back the hand-off views, and ran the project's own checks.

Sign-off
--------

::

  SIGNOFF PASS lfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines from the top's run::

  PASS  lvs          7 of 7 items passed, 1260 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no
                device was extracted
          note: traced to their pins, and not checked inside: lfe_partition
  PASS  drc          3 of 3 items passed, 7151 s
          deck: ran 258 rules
          note: the deck ran on 353 of the die's 1763 windows; --seed draws others
          note: 202245 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 5242 s
          all: 93.333 % (at least 85), 28 of 30 caught
          control: 100 % (at least 70), 20 of 20 caught
  PASS  ir           2 of 2 items passed, 3288 s
          drop/VDD 1.2539 % (at most 1.7), 8.78 mV at (27, 7.29) um
          drop/VSS 1.6097 % (at most 1.7), 11.3 mV at clkbuf_leaf_25_core_clk (9.99, 35.1) um
  PASS  record       22 of 22 items passed
  PASS  levels       lfe_partition: build/signoff/lfe_partition/report.json says PASS

==========================  =====================  =====================
Figure                      Partition              Top
==========================  =====================  =====================
Setup, func, SS             +140.5 ps              +100.0 ps
Setup, func, FF             +231.3 ps              +277.0 ps
Setup, shift, SS            +2,787.7 ps            +604.2 ps
Hold, func, SS              +19.5 ps               +30.9 ps
Hold, func and shift, FF    +6.1 ps                +12.8 ps
Port skew, SS               6.9 ps                 20.2 ps
Clock skew                  13.7 ps                35.8 ps
Power, virus run at TT      15.54 mW               84.0 mW (partitions in)
IR drop, VDD and VSS        0.286%, 0.275%         1.254%, 1.610%
Placed cells                19,592                 56,116
Die area                    16,615 um2             173,765 um2
Line and branch coverage    100%, 100%             99.9%, 99.5%
Mutants caught, all draw    100%                   93.3% (28 of 30)
==========================  =====================  =====================

Power, IR drop and every figure through an SRAM are estimates, since the SRAMs' Liberty views are
typical only. Every figure equals that of runs r35, r38 and r41 on the same layouts.

The top's "all" mutant draw leaves two survivors, known since run r24 and not yet given a test:
number 9 (``rtl/lfe_key_select.sv`` line 37, bit 28 of the head key inverted where it feeds the
key select's index bits) and number 26 (``rtl/lfe_crossbar.sv`` line 275, bit 10 of one crossbar entry's
request held at 0). Both lie within the check's bar, and both are listed as open in the README.

Own checks
----------

Every own check passed, on the layouts and sign-off runs above:

=================================  ===============================================================
Check                              Result
=================================  ===============================================================
Hand-off views (``make handoff``)  written for both levels; notch check 5 of 5, its 4 bad inputs
                                   fail; each view timed at its corner, as in run r40
SLVT share                         partition 0.2% (47 of 19,592), top 1.6% (900 of 56,116)
Cell count                         4 x 19,592 + 56,116 = 134,484 placed (+14.0% on 118,000)
Starting utilization               54.0%
Top floorplan (``check-top``)      41 checks, 0 misses; channels 11.988 to 12.000 um
Bus routes, global route           0 overflow on the die and at the inside corner; longest M2
                                   run of a bus net in a channel 1.14 um
Bus routes, routed                 longest M2 run of a bus net in a channel 0.13 um
Flat timing, func                  setup +97.3 ps (SS), +268.2 ps (FF); hold +19.5 ps (SS),
                                   +7.3 ps (FF)
Flat timing, shift                 setup +604.2 ps (SS), +783.3 ps (FF); hold +19.5 / +7.3 ps;
                                   reset pins' hold +53.9 / +53.8 ps (SS), +25.7 / +22.2 ps (FF)
Clock arrival spread               40.4 ps (SS), 37.5 ps (FF) over 32,937 registers; partition
                                   means -2.2 to +11.1 ps (SS), +9.8 to +20.7 ps (FF) from the top's
IR maps                            2 nets a level, 0 misses
Four-state reset (RTL)             PASS
Scan shift                         partition 4 chains, top 17 chains, 0 misses
=================================  ===============================================================

The IR maps of this run, drawn by ``scripts/ir_maps.py`` from the sign-off runs' voltage files:

.. image:: pictures/r42_top_ir_vdd.png
   :width: 300
.. image:: pictures/r42_top_ir_vss.png
   :width: 300
.. image:: pictures/r42_partition_ir_vdd.png
   :width: 240
.. image:: pictures/r42_partition_ir_vss.png
   :width: 240

The target ended with ``make signoff: every part passed``.
