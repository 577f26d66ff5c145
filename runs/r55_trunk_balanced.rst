r55: the trunk with delay cells on three partition legs, chosen and trimmed
=========================================================================

Run r54 found that no corner tile leg could centre the partitions at both corners while P0's leg came
out 13 to 26 ps later than P3's. This run adds one ``BUFx6f_ASAP7_75t_SL`` at the root of the P1, P2 and
P3 legs (``trunk_legs`` in ``flow/top/settings.tcl``), keeps the placement's repair without noise cures
(run r52), and adds the timing view's shortfall to the ECO's offsets (``trunk_view_shortfall``, 5.1 ps
at SS and 3.2 ps at FF, from run r52).

Runs
----

Both ran ``make gds-top THREADS=6`` on the release build's partition, from the top's floorplan. The first
(commit 1c9d376 less one fix) placed every cell of a trimmed leg at the old leg's first place, and in a
scratch trial with another margin a trimmed leg of three cells then stopped the ECO's placement check
(``clock_trunk_corner_delay_2 overlaps clock_trunk_corner_delay_1``), since cells with an unchanged name
and master were locked. The second puts each new cell at its old cell's place and frees every new cell
for legalizing; its layout is the one that ``make signoff`` builds at commit 1c9d376. Both made the same
choices::

  clock trunk: corner tile leg chosen, 3 cells (BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL),
    worst partition offset 12.2 ps
  eco: before, setup WNS 92.0 ps, 0 slew, capacitance and fanout violations on 0 nets
  eco: trunk as built, corner tile leg BUFx6f_ASAP7_75t_SL,BUFx6f_ASAP7_75t_SL,BUFx4f_ASAP7_75t_SL,
    partitions from the top's mean -10.1/-5.0/-10.2/-21.5 ps slow, +11.9/+12.4/+8.7/+0.2 ps fast,
    the view's shortfall added
  eco: trunk, worst offset 21.5 ps as built, 16.7 ps foreseen with the leg
    BUFx6f_ASAP7_75t_SL,BUFx2_ASAP7_75t_SL, which replaces it
  hold eco: hold WNS 9.8 ps keeps the 7.0 ps margin, nothing to edit

The second layout, judged by ``signoff run signoff/lfe_top.toml --only
slack,electrical,clocks,parasitics,corners`` and by flat timing on the ECO's sign-off extraction::

  PASS  clocks       16 of 16 items passed, 814 s
  figures: period_ns=1.176 setup_slack_ns=0.09701 hold_slack_ns=0.009835
  flat: 0 of 4 runs missed

======================================  ==============================  ==============================
Partition mean from the top's (flat)    SS, P0 / P1 / P2 / P3           FF, P0 / P1 / P2 / P3
======================================  ==============================  ==============================
ECO's foresight, view shortfall added   -5.3 / -0.2 / -5.4 / -16.7      +16.2 / +16.7 / +13.0 / +4.5
Flat timing                             -5.3 / -0.9 / -5.3 / -17.6      +16.3 / +17.1 / +13.2 / +3.8
======================================  ==============================  ==============================

Clock arrival spread 37.2 ps at SS (339.1 to 376.4 ps) and 33.4 ps at FF. Setup +97.0 ps at SS, hold
+9.8 ps at FF (sign-off). Standard cells 49,962: synthesis 41,689, clock tree 947, port buffers 490, test
pin buffers 7, scan 18, setup repair 5,747, slew and load repair 425, hold repair 639.

The foresight row adds to the ECO's reading the candidates' difference in the top's mean (4.8 ps at SS
and 4.3 ps at FF less delay with ``BUFx6f BUFx2``, from ``reports/9_corner_leg.txt``) and agrees with
flat timing within 0.9 ps. Every
partition now lies 17 to 21 ps later at FF than at SS, because the legs' wire scales less than the top's
tree; that gap, not the leg, sets the worst offset. The cell count stays over the release bar (run r53).
