r43: release 1.0.1 run, both levels on the layouts of release 1.0
=================================================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran on commit b2d0e01 from 14:10 to 16:44 UTC, with an
empty home. Its build folder was filled from empty, in a fresh clone, by ``make gds-partition gds-top
THREADS=6`` at commit 2efea37 (13:26 to 13:43). From 2efea37 to b2d0e01 only the testbench, the picture
script, the Makefile's picture target, the README and doc/checks.rst change, and no stage reads them:
``make signoff`` found every stage current and started the sign-off at once. The sign-off command ran
on each level under the release bars, then the hand-off views were written and read back and the
project's own checks ran.

Layouts
-------

The layouts are those of release 1.0. Each stage's stamp lists the content hashes of its inputs, and
the stamps of this build equal those of the working build that runs r40 and r41 judged, but for the
thread count. The final DEFs and netlists have the same checksums as in that build, whose DEFs and
netlists run r40 found byte for byte equal to those of runs r35 and r36, the layouts of run r42:

===============================================  ================================
File                                             MD5
===============================================  ================================
``build/lfe_partition/final/lfe_partition.def``  f0613a92a1579a3de4191d622fc36c39
``build/lfe_partition/final/lfe_partition.v``    64c2ebbb17e782b78205bb16bb5fd714
``build/lfe_top/final/lfe_top.def``              e1f979afef170096842df541cce466f8
``build/lfe_top/final/lfe_top.v``                2e146bef869d97f5aeba10ec5da7cbc3
===============================================  ================================

The GDS files differ from the cache's only in their dates. ``make picture-top`` on this build drew a
picture equal byte for byte to ``runs/pictures/r42_top_gds.png``.

Sign-off
--------

::

  SIGNOFF PASS lfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines from the top's run::

  PASS  mutants      2 of 2 items passed, 4380 s
          all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
          control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
  PASS  drc          3 of 3 items passed, 6109 s
          note: the deck ran on 353 of the die's 1763 windows; --seed draws others
          note: 202245 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 873 s
          shorts: 0 shorts; opens: 0 of 57026 nets open
  PASS  ir           2 of 2 items passed, 2272 s
          drop/VDD 1.2539 % (at most 1.7), 8.78 mV at _47607_ (27, 7.29)
          drop/VSS 1.6097 % (at most 1.7), 11.3 mV at clkbuf_leaf_25_core_clk (9.99, 35.1)
  PASS  gatesim      22 of 22 items passed, 2655 s
  PASS  record       22 of 22 items passed, 0 s

The record check compared every recorded figure of both levels with ``runs/signoff.csv`` and found them
equal, so the timing, power, IR and size figures are those of run r42, in its table. The testbench's
figures are unchanged too (key to result 14 cycles, depth to remap 6, four lookups a cycle), and its
eleven runs took 27.3 s of simulation at the top and 26.1 s at the partition.

Mutants
-------

==============  ==========================  ============================
Draw            Partition                   Top
==============  ==========================  ============================
all (bar 85%)   30 of 30 caught, 1 set      30 of 30 caught (2 by a hung
                aside                       run), 1 set aside
control (70%)   20 of 20 caught, 1 proved   20 of 20 caught (1 by a hung
                equivalent                  run), 1 proved equivalent, 1
                                            set aside
==============  ==========================  ============================

The two survivors of run r42 are caught by the new testbench cases (doc/checks.rst, Testbench cases
for the key path)::

  9,all,caught,test=control,"rtl/lfe_key_select.sv:37: u_ingress.head_key[28] inverted in ... u_key_select.index_bits"
  26,all,caught,test=ordering,"rtl/lfe_crossbar.sv:275: u_crossbar.gen_queue[2].gen_column[2].gen_row[3].entry_request[10] stuck at 0"

Number 9 had survived because the control run put each directory index bit at key bit 28 in one turn
only, with four lane 0 keys to entries 0 to 15. A flipped bit sent a key to a row that was never
written in another group, or to an unmapped entry, and since those keys mostly missed in their own entry
too, both returned the default record. Number 26 had survived because
the complement key followed the key in one burst and waited only in two of the four columns of the
dispatch queue, which two depending on earlier traffic. Applied by hand to a copy of the RTL, each
mutation failed its run with the new testbench (``[54103] ERROR key cea3dd1a tag 24 ... lane 0 is hit 0``
for index bit 3 and ``[21571] ERROR key aaba3cc3 tag b8 ... expected hit 1 data b26dbfefb79bf9c7``) and
passed with the testbench of release 1.0 from the check's start of registers.

Own checks
----------

Every own check passed on the layouts and sign-off runs above, with the same figures as run r42:

=================================  ===============================================================
Check                              Result
=================================  ===============================================================
Hand-off views (``make handoff``)  written for both levels; notch check 5 of 5, its 4 bad inputs
                                   fail; each view timed at its corner
SLVT share                         partition 0.2% (47 of 19,592), top 1.6% (900 of 56,116)
Cell count                         4 x 19,592 + 56,116 = 134,484 placed (+14.0% on 118,000)
Starting utilization               54.0%
Top floorplan (``check-top``)      41 checks, 0 misses
Bus routes, global route           0 overflow at the inside corner; no M2 run of a bus net over
                                   10 um in a channel
Bus routes, routed                 no M2 run of a bus net over 10 um in a channel
Flat timing, func                  setup +97.3 ps (SS), +268.2 ps (FF); hold +19.5 ps (SS),
                                   +7.3 ps (FF)
Flat timing, shift                 setup +604.2 ps (SS), +783.3 ps (FF); hold +19.5 / +7.3 ps;
                                   reset pins' hold +53.9 / +53.8 ps (SS), +25.7 / +22.2 ps (FF)
Clock arrival spread               40.4 ps (SS), 37.5 ps (FF) over 32,937 registers
IR maps                            2 nets a level, 0 misses
Four-state reset (RTL)             PASS
Scan shift                         partition 4 chains, top 17 chains, 0 misses
=================================  ===============================================================

The IR maps equal those of run r42 (``runs/pictures/r42_*.png``), since the voltage figures are the
same, and were not committed again. The target ended with ``make signoff: every part passed``.

``make ci`` on a clean clone of b2d0e01 passed as well, and its mutants check of the top caught
numbers 9 and 26 too. The new testbench cases ran in the second simulator only in the control and
ordering runs, where both passed.
