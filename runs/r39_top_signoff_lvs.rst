r39: the final top's whole sign-off, second attempt
===================================================

The whole sign-off run of the final top (run r36) started again with ``--record`` at commit b512134, on
the build of runs r36 and r38 and with no other run on the machine but a partition sign-off. It passed
every check that gave a result but LVS, which failed only on its pending row::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 70 s
  PASS  structure    6 of 6 items passed, 79 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 110 s
  PASS  placement    4 of 4 items passed, 154 s
  PASS  grid         7 of 7 items passed, 351 s
  PASS  crossings    9 of 9 items passed, 352 s
  PASS  equiv        6 of 6 items passed, 697 s
  PASS  macros       11 of 11 items passed, 913 s
  PASS  rtl          6 of 6 items passed, 922 s
  PASS  coverage     3 of 3 items passed, 937 s
  PASS  bench        15 of 15 items passed, 957 s
  FAIL  lvs          7 of 8 items passed, 1178 s
          fail pending/*: nothing fails under the pending row lfe_top:lvs: remove the row
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no
                device was extracted
          note: traced to their pins, and not checked inside: lfe_partition
  PASS  electrical   13 of 13 items passed, 1238 s
  PASS  parasitics   3 of 3 items passed, 1239 s
  PASS  slack        36 of 36 items passed, 1243 s
  PASS  corners      11 of 11 items passed, 1244 s
  PASS  routing      6 of 6 items passed, 1733 s
  PASS  power        4 of 4 items passed, 1839 s
  PASS  gatesim      22 of 22 items passed, 1912 s

At about 1,960 s the run stopped with the clean-checkout run of r40, which shared its process group
and was ended there, before drc, mutants, ir, activity and record gave a result. It wrote no record.

What it decided: the final top's GDS passes LVS as the command traces it, and its routing, macros and
gate-level checks pass. The rows ``lfe_top:lvs``, ``lfe_top:drc`` and ``lfe_top:record`` were taken out
of ``signoff/pending`` (commit 6e09ce1) so that the release run judges the deck and records the top.
Slack and hold read as in run r38, on the same layout: setup +100.0 ps (func, SS), hold +12.8 ps (FF,
both modes).
