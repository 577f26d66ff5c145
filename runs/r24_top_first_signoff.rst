r24: first full sign-off of the routed top
==========================================

The whole sign-off of ``lfe_top`` ran on the routed layout of run r22 and the routed partition's views
(``signoff run signoff/lfe_top.toml -j 8``, 108 minutes, most of it in the deck's DRC). It ended
SIGNOFF FAIL with 24 checks passed and six failed.

From the sign-off report::

  FAIL  crossings    2 of 4 items passed, 224 s
  FAIL  lvs          1 of 3 items passed, 576 s
  FAIL  electrical   6 of 13 items passed, 1098 s
  FAIL  slack        33 of 36 items passed, 1101 s
  PASS  ir           2 of 2 items passed, 1982 s
  PASS  gatesim      22 of 22 items passed, 2118 s
  PASS  mutants      2 of 2 items passed, 4582 s
  FAIL  drc          2 of 72 items passed, 6492 s
  SIGNOFF FAIL lfe_top (not signed off): 24 passed; failed: crossings, drc, lvs, slack, electrical, record

=====================================  ===========================  ==================================
Figure                                 Value                        Limit
=====================================  ===========================  ==================================
Setup, func, slow corner               +48.8 ps                     0
Hold, func, fast corner                +6.1 ps                      0
Hold, shift, slow corner               -32.7 ps (core_rst_n)        0
Clock skew, port skew                  16.8 ps, 9.2 ps
IR drop, VDD and VSS                   1.495%, 1.526%               1.7%
Power on the virus run                 84.6 mW
Cells at synthesis, placed             41,627, 53,703               54,000 at synthesis
=====================================  ===========================  ==================================

Misses and what followed
------------------------

``crossings``: the control crossing and the reset synchronizers had no entries. They are listed in the
top's sign-off configuration, and the check then passed in both modes (``--only crossings``).

``lvs`` and ``drc``: P2 and P3, placed mirrored, stood one partition width west of their places in the
GDS, over the corner tile, which gave 2,057,043 deck markers in 70 rules. The stream now places each
block from the DEF's location and the LEF size (commit f15e291). The deck was not run again on the
corrected GDS in this session, since it takes most of two hours on the top.

``electrical`` and ``slack``: the partitions' ``test_mode`` pins had 0.73 to 0.76 ns of slew against
0.32 ns, ``key_valid[0]`` and ``key_valid[1]`` met logic without an input buffer, and ``core_rst_n``
missed hold into its synchronizer in shift by 32.7 ps. The ECO stage of run r23 fixed all three, and
the timing and electrical checks then passed in both modes.

``record``: the top has no row in runs/signoff.csv yet, since a record needs a full run that passes.

Not run here: flat timing across the hierarchy (run with the own check, see the README) and the scan
shift simulation of the top (17 chains, passed on the routed netlists). Every figure through the SRAMs
and the partition's view is an estimate.
