r58: release 1.1.1
==================

``make signoff SIGNOFF_FLAGS=--release THREADS=6`` on commit 9c6a784, which holds ``runs/signoff.csv``
of run r57, in a fresh clone with an empty build folder and an empty home, 10:41 to 12:23.

Result
------

Both levels were rebuilt to GDS, with DEFs and netlists byte for byte those of runs r55 and r57:
partition 4859c08c and 429dfd5c (release 1.1's), top e6296157 and 8d363ac8. ::

  PASS  lvs          7 of 7 items passed, 472 s
  PASS  mutants      2 of 2 items passed, 2558 s
  PASS  drc          3 of 3 items passed, 3203 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS lfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(the first four lines are the top's). The record check held every figure within its bar of run r57's.
The hand-off views of both levels were written, the top's scan chains among them, and read back. The
own checks passed: SLVT, utilization, IR maps, the top floorplan, bus routes, flat timing (0 of 4 runs
missed), reset-x, the bench from four starts and scan shift at both levels ("make signoff: every part
passed"). ``signoff/pending`` held the project's own row ``flow:top_cells``, which the release bars
accept, since it names no check of the sign-off.

The figures of release 1.1.1 are those of run r57, on the same layouts; the README gives them.
