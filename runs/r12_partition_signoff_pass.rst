r12: partition sign-off pass, recorded
======================================

The whole sign-off of ``lfe_partition`` ran on the layout of run r10 with the bench of commit 0f2a593,
which judges no result before the first reset has acted, and the RTL checks armed only after that reset
(commit cd9b24e). It passed every check and wrote its main figures to runs/signoff.csv (``signoff run
signoff/lfe_partition.toml -j 4 --record``).

What changed since r10
----------------------

In r10 the gate-level runs failed from every random start but one. From a random power-up state the top's
reset synchronizer can come up released, so in the first cycles the reorder buffer's own check fired on
random state, and the bench judged a result that the partition put out before its reset had acted. Both
now wait for the first reset, as the interface specifies.

The ordering run of r10 also failed, on a bench check that was new then: a row write behind a full
bank must take the bank 28 to 38 cycles later than behind an idle one, and it measured 39. That run
read the top's RTL while its reset gating was being changed, and the run here measured within the
range. The cause of the 39 was not found, so the check's margin is listed as a weakness.

Results
-------

From the sign-off report::

  PASS  gatesim      22 of 22 items passed, 1486 s
  PASS  slack        36 of 36 items passed, 648 s
  PASS  ir           2 of 2 items passed, 1339 s
  PASS  drc          3 of 3 items passed, 1524 s
  PASS  mutants      2 of 2 items passed, 1611 s
  SIGNOFF PASS lfe_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================  ==============================
Figure                             Value
=================================  ==============================
Setup, func, slow corner           +130.6 ps
Hold, fast corner                  +8.7 ps
Setup, shift, slow corner          +2,777.8 ps
Clock skew, port skew              20.0 ps, 10.9 ps
IR drop, VDD and VSS               0.378%, 0.366% (limit 0.7%)
Power on the virus run             15.58 mW
Cells at synthesis, placed         15,515, 19,591
DRC                                0, and 13,362 markers in rules that stock blocks also break
=================================  ==============================

Power, IR and every path through the SRAMs rest on the typical-only SRAM view, so those figures are
estimates. Hold at the fast corner leaves 8.7 ps, which flat timing across the hierarchy may reduce by
4 to 6 ps. Not judged here: the drop in the top's grid, which adds to this figure, and timing across the
hierarchy.
