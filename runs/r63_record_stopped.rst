r63: make signoff --record for release 1.2, stopped
===================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` on commit a42ae93, in a fresh clone with an empty
build folder. The machine was shut down while the run was judging the ECO top, and the run's log, build
folder and reports were lost with it; ``runs/signoff.csv`` in its clone was not committed.

What it had shown before the stop
---------------------------------

Both levels and the ECO top were rebuilt to GDS. The sign-off command gave
``SIGNOFF PASS lfe_partition`` (28 checks passed) and ``SIGNOFF PASS lfe_top`` (29 checks passed, the
deck DRC in 3,738 s), and the record it wrote for the two levels left their rows of ``runs/signoff.csv``
as they were (run r57's). The ECO top's sign-off had not ended, so no row of ``lfe_top_high_water`` was
written, and neither the hand-off nor the own checks ran.

The figures of this run are quoted from its console as it ran; no report of it is left. Run r64 repeats
the whole run on commit 518f6f9.
