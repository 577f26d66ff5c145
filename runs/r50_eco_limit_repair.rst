r50: the top ECO's slew and load repair, limited to the violating nets
======================================================================

On the trial layout of run r49 the top's ECO stage found 9 slew violations on the slow corner's extraction
and ran ``repair_design`` over the whole design. That changed 4,173 cells and routed 7,342 nets again.
The tool counted 105 slew violations, 57 long wires and 3,218 nets "into or over blocks that need
sharper edges": besides the limits, it cures edges that switching neighbours may throw on nets into and
over the partitions, which no limit of the sign-off asks for.

Change
------

``flow/top/13_eco.tcl`` now reads the nets from the stage's limits report (slew, capacitance and
fanout, a driver's pin or a load's alike), and stops on a line that it cannot place. While
``repair_design`` runs, every other net and every cell but those nets' drivers is held with dont_touch.
What the layout held before, such as the clock trunk, stays held, and the flags are put back after. The
stage also counts capacitance and fanout violations now, where it counted slew alone.

Run
---

The changed stage ran on a copy of run r49's filled database (``12_fill``), with r49's partition views, at
6 threads; the copy is scratch and was not routed on to GDS.

Before, from ``13_before_limits.rpt``::

  eco: before, setup WNS 110.8 ps, 9 slew, capacitance and fanout violations on 2 nets
  eco: over a limit, net net8634: slew u_nexthop.gen_lane[1].output_data_register[15]$_DFF_P_/SI
  eco: over a limit, net _09607_: slew u_ingress.gen_tag_column[1].gen_tag_row[21].tag_register[6]$_DFF_P_/SI,
    slew _43728_/B3, slew _69129_/A, slew _69086_/B1, slew _69086_/A1, slew _43978_/B, slew _69559_/A,
    slew u_rebalancer.dirty[28]$_SDFF_PP0_/QN

The worst was 466.9 ps against 320 ps at a scan link's SI pin; the other eight lie on one net, 335.8 to
339.2 ps.

Cells changed, from ``13_edits.txt``: 9 buffers added (``load_slew11150`` to ``load_slew11158``, BUFx2)
and 1 resized (``load_slew8634``, BUFx12f RVT to BUFx2 SLVT, the driver of the scan link's net, which now
drives the new buffers). 12 nets were routed again; 0 router, antenna and fill violations.

After, from ``13_after_limits.rpt``: no pin over a limit ("eco: after, 0 slew, capacitance and fanout
violations").

================================  ===========================  ===========================
Figure (top, r49's layout)        Whole design (run r49)       Violating nets alone (r50)
================================  ===========================  ===========================
Cells changed by the repair       4,173 (2,528 added,          10 (9 added, 1 resized)
                                  1,645 resized)
Nets routed again                 7,342                        12
Standard cells after the stage    52,609                       50,090
Setup WNS at SS after the stage   +100.9 ps                    +110.8 ps
Limit violations after            0                            0
================================  ===========================  ===========================

The whole design's figures are those of run r49's log. The layouts of release 1.1 had no violation at
this stage, so the change does not touch them.
