r68: release run of the next-hop access top
===========================================

``signoff run signoff/lfe_top_nexthop_access.toml --release`` (8 jobs, 41 minutes) judged the ECO top of
run r66 on commit 8e79fed, which holds run r67's figures in ``runs/signoff.csv``, after the partition's own
sign-off run (SIGNOFF PASS, 29 checks). The release bars allow nothing open, so the listed cell budget
fails the run; every other check passes, the record of run r67 among them::

  PASS  mutants      2 of 2 items passed, 2041 s
  PASS  drc          3 of 3 items passed, 2438 s
  PASS  levels       1 of 1 items passed
  FAIL  goals        6 of 7 items passed
          fail eco_cells_over_budget: 603 (at most 0) [open: 306 cells added by the ECO against a bar of -297, ...]
  PASS  record       24 of 24 items passed
  SIGNOFF FAIL lfe_top_nexthop_access (not signed off): 30 passed; failed: goals

Its figures equal run r67's. In a fresh clone of a393a83 with an empty build folder and an empty home,
``make gds-partition gds-top gds-eco-nexthop`` (6 threads, 21 minutes) rebuilt all four layouts byte for
byte: partition 4859c08c / 429dfd5c, release top e6296157 / 8d363ac8, high-water top 7991da74 / 544b8661
and next-hop access top 467448ca / 8694eacc (DEF / netlist MD5); the later commits change no input of a
layout stage.

The hand-off views of the ECO top were written (``make views-eco ECO_NAME=lfe_top_nexthop_access``) and
read back: every netlist and Liberty view timed at its corner, the notch check passed (5 checks, 0
misses), and the abstract equals release 1.1.1's but for the generator's line (6,447 lines).
``make checks-eco ECO_NAME=lfe_top_nexthop_access`` on run r67's sign-off run found:

* the ECO figures: 306 cells added, 208 removed, 0 resized, 0 moved, 499 nets of the high-water top
  rerouted, the budget open as listed;
* SLVT 2.0% at the top; flat timing passing in both modes at SS and FF (setup +92.6 ps, hold +7.8 ps at
  FF), partition means -18.4 to -1.7 ps (SS) and +3.3 to +16.6 ps (FF) from the top's, spread 37.7 and
  33.1 ps, all within release 1.1.1's bars of 20 and 45 ps;
* no partition bus on M2 in a channel for more than 10 um, the IR maps drawn;
* the hold census: 590 hold repair cells, where its first run expected the high-water top's 639 and
  failed. The ECO removed 49 of them (``HB1xp67``) with the dead gates of its cones, so the count that the
  census expects for this ECO is now 590;
* the scan shift simulation passing on all 17 chains, the four-state reset check passing on the patched
  RTL, and the patched bench passing its 12 runs from eight starts, each printing the same lines (96
  runs).

Not run here: ``make signoff`` as one command over all four configurations, and the sign-off runs of the
release top and the high-water top on this machine (their layouts are byte for byte those of runs r64 and
r65).
