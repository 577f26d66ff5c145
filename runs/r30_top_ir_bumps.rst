r30: top IR drop fed at the bumps
=================================

The top's sign-off run is now fed only at its bumps. ``flow/top/bump_sources.py`` lays a 50 um array
over the die box, centred on it, and keeps each 16 um pad that lies whole inside the L and clear of the
notch's M9 blockage. The bumps alternate between VDD and VSS in a checkerboard, and each bump feeds the
M9 straps of its own net that lie whole under its pad, at points one strap width apart along them.
``make bump-sources-top`` prints these points for ``power.sources`` of the top's sign-off configuration.

On the grid of the top flow (M9 straps of 1.6 um, 10 um apart in each net) the array starts at
(12.22, 29.70) um and keeps 21 bumps of each rail. Every VDD pad covers two VDD straps and every VSS pad
one VSS strap, because the array's x phase is the same in every column. That gives 20 points for each
VDD bump and 10 for each VSS bump::

  bumps: VDD 21 bumps, 20 to 20 points a bump, 420 points, nearest bump of the rail 70.7 to 70.7 um
  bumps: VDD farthest spot of the outline 85.2 um from a bump, at (144.5, 408.5) um
  bumps: VSS 21 bumps, 10 to 10 points a bump, 210 points, nearest bump of the rail 70.7 to 70.7 um
  bumps: VSS farthest spot of the outline 68.3 um from a bump, at (0.5, 0.5) um

``power`` and ``ir`` ran on the top flow's detailed route (the DEF of stage 11, with 470 router markers
still open, so not the final layout) through a copy of the top's configuration that names that DEF. The
virus run draws 84.92 mW at the typical corner: 62.33 mW in the four partitions, each counted with the
15.58 mW of its own run (r11), 9.82 mW in the four next-hop SRAMs and the rest in the top's own cells.

Cause
-----

The worst drop on both rails lies at a partition's centre. The run's current table shows that the sign-off
command joins each partition's current to its M6 pins at the instance's centre line (66.744 um from its
west edge), one node on every pin, so the figure for a partition includes the M6 pin from the nearest V6 crossing to that line. The M7
straps stand 20.16 um apart from a fixed offset, while the partitions repeat every 145.476 um (W plus
a channel), so the nearest M7 strap of a net lies 1.6 to 2.3 um from the centre line in P0 and P1, 6.0
to 6.6 um in P2 and 9.2 to 9.8 um in P3. The current table of the run shows up to 1.8 mA in those M6
runs (0.288 um wide, 1.32 ohm/um). They account for about 9 mV of the 10.5 mV on VDD at P3 and 7 mV of the
10.7 mV on VSS at P2. The drop from the bumps to the V6 crossings, through M9, M8 and M7, is 1 to 4 mV.

The figure also depends on where the bump array falls on the M9 straps. With the array from (25, 25) um,
each VDD pad covers one VDD strap and each VSS pad two, 19 VDD and 20 VSS bumps lie inside the L, and the
farthest spot of the L lies 88.9 um from a VDD bump. The same run then fails on VDD, at 1.741% (12.2 mV)
at P3, so the margin of the centred array is not enough for a bump map that the block does not choose.

Change
------

The M7 pitch becomes 20.8 um, with the first VSS strap at 4.024 um. Seven pitches (145.6 um) then match
the partition stride to within 0.124 um, so every copy gets the same seven columns of each net. A VSS
and a VDD strap stand within 0.6 um of each partition's centre line (VSS at 66.424, 212.024 and
357.624 um, VDD 0.64 um east of each), and no pin point lies more than 10.4 um from a crossing, against
18.3 um in P2 before. P2 and P3 gain one M7 pair each, and P0 and P1 keep seven. The cut arrays, M8 and
M9 stay as they are.

The change was measured on the same routed database, with its M7 straps and their V6 and V7 cuts replaced
by those of a grid built at the new pitch, by the power grid stage's commands on the flow's tap cell
stage. Signal wires
were left as routed around the old straps, so that DEF is for this measurement only. The partition's IR
run was repeated with the crossings of the new pitch (``ir_sources.py`` on that grid, all four copies
equal, so P0's crossings).

.. image:: pictures/r30_top_ir_vdd_before.png
   :width: 300

.. image:: pictures/r30_top_ir_vdd_after.png
   :width: 300

.. image:: pictures/r30_top_ir_vss_before.png
   :width: 300

.. image:: pictures/r30_top_ir_vss_after.png
   :width: 300

The maps show VDD before and after the change, then VSS, with the centred array, as the worst drop in each 2.13 um bin on one
scale from no drop (blue) to 11 mV (red). They are drawn by the IR map check (``scripts/ir_maps.py``)
from each run's ``ir/NET.voltage.csv``, which holds one node for each partition, at its centre.

Results
-------

==========================  ========================  =========================  =========
Rail and bump array         M7 at 20.16 um (before)   M7 at 20.8 um (after)      Limit
==========================  ========================  =========================  =========
VDD, top, centred array     1.495% (10.5 mV), P3      1.134% (7.94 mV), SRAM     1.7%
VSS, top, centred array     1.526% (10.7 mV), P2      1.174% (8.22 mV), corner   1.7%
VDD, top, from (25, 25)     1.741% (12.2 mV), P3      1.137% (7.96 mV), P3       1.7%
VSS, top, from (25, 25)     1.549% (10.8 mV), P3      1.272% (8.90 mV), corner   1.7%
VDD, partition              0.378% (r11)              0.333% (2.33 mV)           0.7%
VSS, partition              0.366% (r11)              0.328% (2.29 mV)           0.7%
==========================  ========================  =========================  =========

From the sign-off reports, before::

  drop/VDD  1.495 % (at most 1.7), 10.5 mV at u_partition_3 (357.696, 74.457)
  drop/VSS  1.5264 % (at most 1.7), 10.7 mV at u_partition_2 (212.22, 74.073)
  fail drop/VDD: 1.7411 % (at most 1.7), 12.2 mV at u_partition_3 (357.696, 74.457)     array from (25, 25)

and after::

  drop/VDD  1.134 % (at most 1.7), 7.94 mV at u_nexthop.u_copy_1.u_macro (58.364, 31.968)
  drop/VSS  1.1739 % (at most 1.7), 8.22 mV at clkbuf_leaf_31_core_clk (32.724, 11.34)
  drop/VDD  0.333 % (at most 0.7), 2.33 mV at clkbuf_3_9__f_core_clk (111.942, 67.23)    partition
  drop/VSS  0.32771 % (at most 0.7), 2.29 mV at clkbuf_3_9__f_core_clk (111.942, 66.96)  partition

After the change the partitions read 3.1 to 5.7 mV with the centred array, and the worst drop moves to
the corner tile's bottom edge, at the next-hop SRAMs and the clock buffers beside them, 18 um below the
first row of bumps. With the array from (25, 25) um the worst VSS drop stays there (8.90 mV) and the
worst VDD drop is at P3 again, 3.2 mV lower than before. The partition's own drop and the worst top drop
add to 1.60% (VSS) of the 2.4% allowed at the virus load.

What was not run
----------------

The top flow has not yet been run with the new pitch, so the after figures rest on a routed database
whose signal wires do not match its grid. The change must be measured again on the rerouted top, and
the partition's sources regenerated (``make ir-sources-partition``) and its IR run repeated. Only the
array centred on the die and the one from (25, 25) um were measured, and the chip's real bump placement
is not known. All figures rest on the typical-only SRAM views and the fixed SRAM power adder,
so they are estimates. Current density is not judged.
