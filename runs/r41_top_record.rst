r41: the top's figures recorded
===============================

The release run compares each level's main figures with ``runs/signoff.csv`` and cannot write them, and
the top had no row there. The sign-off command's checks that give figures ran with ``--record`` on the
final top (run r36, the layout that r40 rebuilt byte for byte) at commit 6e09ce1, with their own report
folder::

  PASS  size         2 of 2 items passed, 68 s
  PASS  design       14 of 14 items passed, 89 s
  PASS  placement    4 of 4 items passed, 105 s
  PASS  bench        15 of 15 items passed, 186 s
  PASS  slack        36 of 36 items passed, 854 s
  PASS  power        4 of 4 items passed, 1048 s
  PASS  routing      6 of 6 items passed, 1242 s
  PASS  exceptions   3 of 3 items passed, 1888 s
  PASS  constrained  19 of 19 items passed, 1889 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL lfe_top (not signed off): 9 passed

=====================  ============  =====================================================
Figure                 Value         Note
=====================  ============  =====================================================
setup_slack_ns         0.10001       func, SS: ``res_ready`` to a next-hop output gate
hold_slack_ns          0.012785      FF, both modes
power_mw               83.998        virus run at TT, partitions at 15.54 mW each
                                     (an estimate, on the typical-only SRAM views)
synth_cells            41,681
cell_area_um2          8,899.3
core_area_um2          120,790
die_area_um2           173,760
wire_length_um         613,010
timed_endpoints        71,442
exceptions             14            23,614 endpoints under them
=====================  ============  =====================================================

The run is partial and signs nothing off. The release run (r42) judges every check and compares these
figures.
