r67: record run of the next-hop access top
==========================================

``signoff run signoff/lfe_top_nexthop_access.toml --record`` (14 jobs, 31 minutes) judged the ECO top of
run r66 on commit a393a83, after the partition's own sign-off run on the same machine (SIGNOFF PASS, 29
checks), and wrote its 22 figures to ``runs/signoff.csv``. The verdict is SIGNOFF OPEN: 29 checks pass,
DRC, LVS, frozen and equivalence among them, and only the cell budget goal fails, which
``signoff/pending`` lists::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed, 1501 s
  PASS  levels       1 of 1 items passed
  OPEN  goals        6 of 7 items passed
          fail eco_cells_over_budget: 603 (at most 0) [open: 306 cells added by the ECO against a bar of -297, ...]
  SIGNOFF OPEN lfe_top_nexthop_access (not signed off): 29 passed; open: goals

Equivalence proves all 11,306 registers' next states, 331 outputs and 916 macro inputs equal to the
patched synthesis. The frozen check finds no change of pins, pin order or outline, and none of placement
or the clock tree but the 208 removed gates and the new register. Mutants: 30 of 30 of the "all" draw and
20 of 20 of the control draw caught. Coverage: 1,518 of 1,520 lines and 570 of 573 branches.

=============================  ======================  ======================
Figure (top)                   Release 1.2 ECO (r64)   Next-hop ECO (this run)
=============================  ======================  ======================
Standard cells (routed)        50,426                  50,524
Cells added / removed          487 / 23                306 / 208
Cells resized / moved          0 / 0                   0 / 0
Cell area                      8,405.0 um2             8,417.5 um2
Synthesized cells              41,965                  41,767
Setup, func at SS              +92.9 ps                +92.6 ps
Hold at FF, both modes         +7.8 ps                 +7.8 ps
Port skew, core_clk at SS      19.9 ps                 19.2 ps
Clock slew, worst (TT)         46.1 ps                 46.4 ps
Static IR, VDD / VSS           1.141 / 1.488%          1.142 / 1.490%
Power on the virus run (TT)    83.95 mW                83.97 mW
Wire length                    620.7 mm                625.7 mm
=============================  ======================  ======================

Cells added and removed count against the high-water top for this run, and against release 1.1.1's top
for run r64. The worst slew of a signal pin at SS is 317.6 ps against the 320 ps limit, at a gate of the
release (``_48648_``). Power and every figure through the SRAMs rest on their typical-only views and are
estimates.
