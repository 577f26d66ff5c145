r11: partition IR drop fed at the top's M7 crossings
===================================================

By default the sign-off command feeds a block's supply nets over their pins on the highest layer, which
for the partition are the 23 M6 straps of each net along their whole length. In the chip, the M6 straps
are fed only where the top's M7 straps cross them by V6. The M7 straps stand 20.16 um apart and are kept
sparse over the partitions, so the partition's drop was measured again with its feed points at those
crossings alone.

``flow/partition/ir_sources.py`` reads the partition's final DEF and the DEF of the top's power grid
stage (M7 straps of 0.544 um at a 20.16 um pitch), and finds every crossing of a top M7 strap
with a partition M6 strap of the same net in each of the four copies. P0 and P1 (R0) get seven M7 columns
of each net, and P2 and P3 (mirrored) get six. The copy whose pins lie farthest from a crossing is P2
(``u_partition_2``), where the pin edge stands 18.3 um from the nearest VDD column. Its 138 crossings of
each net became ``power.sources`` of the partition's sign-off configuration, and ``power`` and ``ir`` ran
again on the layout of run r10 (``signoff run ... --only power,ir``).

.. image:: pictures/r11_partition_ir_vdd_pins.png
   :width: 300

.. image:: pictures/r11_partition_ir_vdd_v6.png
   :width: 300

The maps show the worst VDD drop in each 0.65 um bin on the virus run, fed over the whole M6 pins
(first, run r10's full sign-off) and at the M7 crossings of P2 (second), on one scale from no drop (blue)
to 3 mV (red). The SRAMs are grey. Both are drawn by the IR map check (``scripts/ir_maps.py``, doc/checks.rst)
from each run's ``ir/VDD.voltage.csv``.

Results
-------

Power on the virus run is 15.58 mW at the typical corner, 12.83 mW of it in the four SRAMs.

===========  =====================  ===========================  =========
Rail         Fed over the M6 pins   Fed at the M7 crossings, P2  Limit
===========  =====================  ===========================  =========
VDD          0.293% (2.05 mV)       0.378% (2.64 mV)             0.7%
VSS          0.289% (2.02 mV)       0.366% (2.56 mV)             0.7%
===========  =====================  ===========================  =========

From the sign-off reports::

  drop/VDD  0.37771 % (at most 0.7), 2.64 mV at hold2944 (131.031, 46.71)
  drop/VSS  0.36557 % (at most 0.7), 2.56 mV at input1903 (130.977, 46.44)

Diagnosis
---------

The worst drop moves from a clock buffer at (111.9, 67.2) um to the hold and input buffers at the pin
edge, which lies 18.3 um beyond P2's last M7 column. The drop rises by 0.085 points and stays
within the partition's share of the limit, so the partition grid needs no change. The partition's sign-off
configuration now feeds its IR run at these crossings, and ``make ir-sources-partition`` writes the
points again when the top's M7 straps or the partitions' places change.

What was not run
----------------

Only P2's crossings were simulated, as the sparsest. The figures rest on the typical-only SRAM view and
the fixed SRAM power adder, so they are estimates. The top's own drop from the bumps to the partition
pins is not part of this figure.
