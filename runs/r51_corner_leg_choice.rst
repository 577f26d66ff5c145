r51: the corner tile leg chosen in the clock tree stage
=======================================================

Release 1.1 gave the trunk's corner tile leg a fixed two delay cells, and the partitions' register
means came out up to +28.0 ps after the top's at FF (run r48). Run r49 showed that one cell more brings
them back, but a fixed count follows no tree.

Change
------

The clock tree stage (``flow/top/clock_trunk.tcl``, procedures in ``flow/top/trunk.tcl``) now builds
the partition legs, then builds and times each candidate corner tile leg at both corners on the
placement estimate: none, or one to six SLVT buffers, ``BUFx6f`` but for the last, which is any of
``BUFx2``, ``BUFx3``, ``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f`` (37 candidates, 4 minutes). Each
partition's offset from the top's register mean has the estimate's excess over the routed leg taken off
(``trunk_leg_estimate_excess``: P0 9.8, P1 -0.1, P2 18.6, P3 5.5 ps, the means of both corners in runs
r48 and r49, whose four figures for a leg lie within 3.2 ps of each other), and the candidate with the
least worst offset wins. The stage prints every candidate and writes their top means to
``reports/9_corner_leg.txt``. The ECO stage's repair of limits was that of run r50.

Run
---

``make gds-top THREADS=6`` on the release build's partition, from the top's floorplan, with the
uncommitted changes on commit b783c32. The stage chose ``BUFx6f BUFx6f BUFx8`` (foreseen worst offset
15.7 ps; ``BUFx6f`` three times, run r49's leg, 20.0 ps). Judged by ``signoff run signoff/lfe_top.toml
--only slack,electrical,clocks,parasitics,corners`` and flat timing on its parasitics::

  PASS  electrical   13 of 13 items passed, 437 s
  PASS  slack        36 of 36 items passed, 440 s
  PASS  clocks       16 of 16 items passed, 996 s
  figures: period_ns=1.176 setup_slack_ns=0.10442 hold_slack_ns=0.012417

=====================================  ==============================  ==============================
Partition mean from the top's (flat)   SS, P0 / P1 / P2 / P3           FF, P0 / P1 / P2 / P3
=====================================  ==============================  ==============================
Foreseen at the clock tree stage       +4.4 / -8.9 / -6.1 / -11.9      +15.7 / +7.4 / +5.7 / +3.4
Flat timing on the routed layout       +3.8 / -10.3 / -6.5 / -24.4     +14.3 / +2.7 / +5.3 / -8.8
=====================================  ==============================  ==============================

Clock arrival spread 49.8 ps at SS and 37.6 ps at FF; flat timing 0 misses in both modes at both
corners. Standard cells 50,222: synthesis 41,721, clock tree 930, port buffers 490, test pin buffers 9,
scan 17, setup repair 5,399, slew and load repair 1,013, hold repair 643 (``scripts/count_cells.py``).

Diagnosis
---------

Three legs came out within 4.7 ps of the foresight, P3 12.5 ps early at SS and 12.2 ps at FF. Timed on
each layout's sign-off extraction at SS, P3's long net (driver to end buffer, 145 um on M6 and M7) took
17.5 ps here against 24.7 ps in run r49, and the slew at its end was 56 ps against 78 ps. Its route is
the same L but for the M6 track (138.0 um here, 136.8 um there), so the neighbours and not the length
moved it. The estimate cannot foresee that, and the leg is judged again on the routed wires (runs r54
and r55).

The top's own registers spread over 45.4 ps at SS (328.8 to 374.2 ps), which alone fills the 45 ps bar
of the release. The cell count is 914 over release 1.1's: the clock tree stage's setup repair removed
none of the placement's repair buffers, where in release 1.1 it removed 870 (752 ``rebuffer`` and 113
``load_slew`` cells), and global routing's hold repair added 418 buffers against 262 (run r53).
