r62: the ECO layout closed but for its cell budget
==================================================

The fixes of run r61 (new names escaped as the database holds them, the fillers out before the holds,
the removed gates listed under ``frozen.except``) gave the ECO layout of commit a42ae93, whose final DEF
and netlist the refactored stages of that commit rebuilt byte for byte (MD5 7991da74 and 544b8661). It
was judged by the sign-off command with every check but ``drc`` (``--only`` of all other block checks,
6 jobs, 26 minutes), by ``make handoff-eco`` and by ``make checks-eco`` on that run.

The layout
----------

The import, route and setup stages read as in run r61. The setup stage's repair buffered the reset net
(three cells) and resized seven new cells; the hold stage found hold at +7.8 ps in both modes at the fast
corner, above its 7 ps margin, and edited nothing::

  eco: 484 cells added, 23 removed, 0 release cells moved, 732 nets touched
  eco: 10 cells added or resized by repair
  eco: hold WNS 7.8 ps keeps the 7.0 ps margin, nothing to edit
  cells: 50426 standard cells, 8405.0 um2, 4356 taps, 462465 fillers, 8 SRAMs, SLVT 2.0%

Sign-off without DRC
--------------------

28 checks passed. ``goals`` failed on the cell budget and ``record`` had no row for the configuration yet::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  goals        6 of 7 items passed
          fail eco_cells_over_budget: 170.5 (at most 0)

=============================  ====================  ====================
Figure (top)                   Release 1.1.1 (r57)   ECO (this run)
=============================  ====================  ====================
Setup, func at SS              +97.0 ps              +92.9 ps
Hold at FF, both modes         +9.8 ps               +7.8 ps
Port skew, core_clk at SS      19.5 ps               19.9 ps
Clock slew, worst (TT)         37.4 ps               46.1 ps (a new register)
Static IR, VDD / VSS           1.137 / 1.482%        1.141 / 1.488%
Power on the virus run (TT)    83.83 mW              83.95 mW
Cells added / removed          --                    487 / 23
Cells resized / moved          --                    0 / 0
Nets rerouted (sign-off)       --                    884
=============================  ====================  ====================

Mutants: 30 of 30 and 20 of 20 caught, none of them drawn in the new logic. Coverage: every line and
branch of the patch's logic was reached; the one line of ``lfe_config`` that no run reaches is release
code (``else if (table_send)``). The patched bench passes its 12 runs in both simulators and the 96 runs of
``make bench-starts`` from four start states; the scan shift simulation passes on all 17 chains
(chains 0 to 15 hold 2,059 to 2,065 flops); the four-state reset check passes on the patched RTL. The
ECO top's abstract equals release 1.1.1's but for the generator's line (6,447 lines), the notch check
passes, and every netlist and Liberty view of the ECO top reads back and times at its corner.

The hold census of the ECO top at FF in shift mode (``make checks-eco``, on this run's database and
extraction) finds the release's 639 hold repair cells and 11,284 scan links, 125 of them made by the new
flip-flops: 81 into a new flip-flop and 44 from one into a release flip-flop (the rest run from one new
flip-flop to the next). None of the 125 holds a repair cell, 24 stay on one leaf, and their hold slack
runs from +7.8 ps, the design's worst, to a median of +44.1 ps. Flat timing on this run's extraction
passes in both modes at both corners, with the partitions' register means -18.4 to -1.6 ps from the top's
at SS and +3.4 to +16.6 ps at FF, and spreads of 37.6 and 33.1 ps (``scripts/clock_bars.py``: bars 20
and 45 ps met).

Not run here: the DRC deck, which the record run r63 runs.
