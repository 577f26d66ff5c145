r49: trial of a longer corner tile leg in the clock trunk
=========================================================

Run r48 left the partitions' register means up to +28.0 ps after the top's at FF, against +20.7 ps in
release 1.0, because the top's own tree came out one level shallower on the placement of release 1.1
while the trunk's corner tile leg kept its two delay cells (record r48). This trial adds a third
``BUFx6f_ASAP7_75t_SL`` to that leg and nothing else. It was built in a scratch clone of commit 8b47c64
with the one line of ``flow/top/settings.tcl`` changed, from the release build's partition and top
stages through the top's GDS (``make gds-top THREADS=6``), and judged by ``signoff run
signoff/lfe_top.toml --only slack,electrical,clocks,parasitics,corners`` and by flat timing on that run's
parasitics. The change is not committed, and the layout is not a release.

Results
-------

The clock tree stage put the top's registers 14.3 ps later at SS and 8.0 ps later at FF (means 357.8
and 185.3 ps), and the partitions' offsets there came back to those of release 1.0. On the routed
layout:

=================================  ==================  ==================
Figure (top)                       Run r48             This trial
=================================  ==================  ==================
Setup, func at SS (sign-off)       +92.5 ps            +100.7 ps
Hold at FF, both modes (sign-off)  +9.2 ps             +12.8 ps
Flat setup, func at SS             +82.6 ps            +102.7 ps
Flat hold, SS / FF                 +29.1 / +10.2 ps    +29.2 / +10.2 ps
Partition means from the top's,    +9.7 to +24.2 ps    -6.9 to +9.7 ps
SS
Partition means, FF                +16.3 to +28.0 ps   +4.9 to +18.3 ps
Clock arrival spread, SS / FF      56.8 / 51.3 ps      43.3 / 42.3 ps
Reset pins' shift hold at SS       +87.4 / +57.5 ps    +101.3 / +57.2 ps
Standard cells                     49,308              52,766
of them setup repair               4,763               5,393
of them slew and load repair       891                 3,533
of them hold repair                490                 655
=================================  ==================  ==================

The sign-off lines::

  PASS  electrical   13 of 13 items passed, 371 s
  PASS  slack        36 of 36 items passed, 374 s
  PASS  clocks       16 of 16 items passed, 878 s
  figures: period_ns=1.176 setup_slack_ns=0.10073 hold_slack_ns=0.012772

The offsets and the top's slack improve as expected. The cell count does not: the top's ECO stage found
9 slew violations on the slow corner's extraction and ran ``repair_design`` over the whole design, which
changed 4,173 cells and routed 7,342 nets again. In the layouts of run r48 the same stage found none and
changed 2 cells. This is a weakness of ``flow/top/13_eco.tcl``, which should repair only the nets that
break a limit, and it is listed in the README. The trial's final DEF has MD5 25721e5b and its netlist
bcaf5fe1. ``runs/pictures/r49_top_gds.png`` is drawn from its GDS as the README's picture is.

Not run on the trial: the rest of the sign-off (DRC, LVS, IR, power, gatesim, mutants, record), the
hand-off views, the scan shift simulation and the other own checks. Flat timing ran in both modes at both
corners with 0 misses ("flat: 0 of 4 runs missed").
