r65: release run of release 1.2, out of memory
==============================================

``make signoff SIGNOFF_FLAGS=--release THREADS=6`` on commit 13700d6, which holds ``runs/signoff.csv``
of run r64, from 23:42, in a fresh clone whose build folder had been filled by ``make gds-partition
gds-top gds-eco THREADS=6`` at commit 54592e4 (whose layout inputs are those of 13700d6; the run rebuilt
no stage). The DEFs and netlists were again those of run r64: partition 4859c08c and 429dfd5c, top
e6296157 and 8d363ac8, ECO top 7991da74 and 544b8661.

It was the first run of the recipe of commit 54592e4, which starts the three sign-off runs side by side.
The hand-off and own checks of run r64 were running on the same machine at the time.

Result
------

::

  SIGNOFF PASS lfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition passed under the release bars, in 27 minutes. Thirteen minutes in, with the three
sign-off runs and run r64's hand-off (which reads the views of the ECO top, 517,255 instances) sharing
the machine's 47 GB, the kernel's out-of-memory killer ended the ECO top's sign-off (a process of 8.1
GB); its console ends after ``PASS frozen`` with ``Killed``, and it gave no verdict. The top's sign-off
went on and passed under the release bars, its record check holding every figure within its bar of
run r57's::

  PASS  mutants      2 of 2 items passed, 5422 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS lfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hand-off that follows in the recipe wrote and read back the views of all three layouts, with the
notch check's 5 checks and 0 misses at the top and at the ECO top. The run was then stopped by hand at
02:17, at the first of the four flat timing runs, to end the session between runs: the remaining own
checks and ``make checks-eco`` did not run (the ECO figures among them would have failed on this commit
in a fresh build folder, as in run r64).

The ECO top therefore has no verdict under the release bars from this run. Since those bars allow
nothing open, its open cell budget would fail it in any case.

Since this run, ``make signoff`` takes ``SIGNOFF_SIDE_BY_SIDE=0`` to run the three one at a time. The
next release run is to run alone on the machine.
