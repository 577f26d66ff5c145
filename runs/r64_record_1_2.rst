r64: make signoff --record for release 1.2
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` on commit 518f6f9, in a fresh clone with an empty
build folder, 19:19 to 01:47 (the last two hours beside run r65). It repeats run r63, which the machine's shutdown stopped.

Layouts
-------

The partition, the top and the ECO top were rebuilt to GDS in 26 minutes. Their DEFs and netlists are
byte for byte those of release 1.1.1 and of run r62 (MD5): partition 4859c08c and 429dfd5c, top e6296157
and 8d363ac8, ECO top 7991da74 and 544b8661.

Sign-off
--------

The three configurations ran one after the other, 6 jobs each::

  SIGNOFF PASS lfe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  mutants      2 of 2 items passed, 4468 s
  PASS  drc          3 of 3 items passed, 6300 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail eco_cells_over_budget: 170.5 (at most 0) [open: 487 cells added by the ECO against the bar
          of 316, ...]
  SIGNOFF OPEN lfe_top_high_water (not signed off): 29 passed; open: goals; not applicable: antenna,
    rebuilt, faults, record

(the three middle lines are the ECO top's; its ``frozen``, ``equiv``, ``rtl``, ``bench``, ``gatesim``,
``coverage``, ``clocks``, ``ir``, ``lvs`` and ``drc`` passed). The partition's sign-off took 20 minutes,
the top's 103 (its deck DRC 6,104 s, beside a mutants check of 4,100 s) and the ECO top's 110.

The record left the rows of ``lfe_partition`` and ``lfe_top`` in ``runs/signoff.csv`` as run r57 wrote
them, and wrote 21 rows for ``lfe_top_high_water``: setup +92.9 ps (func, SS), hold +7.8 ps (FF), power
83.95 mW on the virus run, wire length 620.7 mm, cell area 8,405.0 um2, synthesis 41,965 cells, and the
budget's excess of 170.5 cells. The ECO top's figures equal run r62's: 487 cells added, 23 removed, 0
resized, 0 moved, 884 nets rerouted, IR 1.488% on the worse rail, port skew 19.9 ps, clock slew 46.1 ps,
leakage 0.546 mW.

The ECO top is not signed off: its cell budget stays open in ``signoff/pending``, and under the release
bars, where nothing may be open, its sign-off fails.

Hand-off and own checks
-----------------------

``make handoff`` wrote the views of all three layouts and read them back: the notch check passed for the
top and the ECO top on LEF and GDS (OVERLAP 100,973.7 um2, every layer clear of the notch), with each bad
case failing as it must, and every netlist and Liberty view timed at its corner. The own checks that
follow passed: SLVT (partition 0.2%, top 2.0%), cell count (QUEUE_DEPTH 24), utilization, IR maps, the
top floorplan with 0 overflow at the inside corner, bus routes at global and detailed routing (0 M2 runs
over 10 um), flat timing (0 of 4 runs missed; func setup +105.0 ps at SS, hold +10.2 ps at FF; core_clk
spread 37.2 and 33.4 ps; reset shift hold core_rst_n +83.1/+40.2 ps, mgmt_rst_n +31.6/+9.8 ps),
reset-x (1,080 core and 125 management cycles, 0 errors), the bench from four starts (88 runs alike) and
scan shift in both levels' netlists (4 and 17 chains, 0 misses).

``make checks-eco`` ran the ECO's own checks: its flat timing passed (partition means -18.4 to -1.6 ps
from the top's at SS and +3.4 to +16.6 ps at FF, spreads 37.6 and 33.1 ps, bars 20 and 45 ps met), as
did its bad cases, the hold census, SLVT (2.0% of 50,426 cells), the scan shift on the ECO top's 17
chains, reset-x on the patched RTL and the patched bench from four starts (96 runs alike). The ECO
figures failed, and with them ``make signoff`` (exit 2, at 01:47)::

  FileNotFoundError: [Errno 2] No such file or directory: 'build/checks_eco/eco_figures.txt'
  checks-eco: FAILED: eco-figures
  make signoff: FAILED: checks-eco

In a fresh build folder the script ran before anything had made its report folder, which earlier runs
had left behind. The rule now makes the folder first. Run again in the same clone with that fix, the
figures read::

  eco figures: synthesis: release 41754 cells, patched 41965, increase 211
  eco figures: added 487 (budget 316, 1.5 times the synthesis increase)
  eco figures: removed 23, resized 0, moved 0
  eco figures: nets: 374 release nets rerouted, 487 new nets
  OPEN eco figures: cells added over the budget: 487 against 316, listed in signoff/pending as
    lfe_top_high_water:goals:eco_cells_over_budget
