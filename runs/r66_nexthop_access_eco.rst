r66: the next-hop access ECO on the high-water top
==================================================

Release 1.2 held a next-hop access (a half 1 write, a read of either half) until ``res_ready`` rose
whenever the result path was full, against the bound of Laburnum-LFE interface, Next-hop records. The
patch ``eco/nexthop_access_rtl.patch`` lets the access take the copies whatever the result path does
(Laburnum-LFE plan, Release 1.2.1: the next-hop access ECO), and ``eco/nexthop_access_tb.patch`` adds the
case ``nexthop_stall`` to the bench run ``test=nexthop``. This run laid the change out as a second ECO,
``lfe_top_nexthop_access``, on the routed high-water top of run r64, whose layouts make rebuilt byte for
byte on a new machine (partition 4859c08c / 429dfd5c, top e6296157 / 8d363ac8, high-water top 7991da74 /
544b8661, DEF / netlist MD5), and judged it with its own sign-off configuration.

The bench
---------

The case was written from the specification. On release 1.2's RTL it fails in both simulators::

  [8583] ERROR half 1 write (write 100b) not acknowledged within 11 management cycles with res_ready low
  [8846] ERROR half 0 read (read 100a) not acknowledged within 11 management cycles with res_ready low
  [9110] ERROR half 1 read (read 100b) not acknowledged within 11 management cycles with res_ready low

Each access completed 16 management cycles after it started, once the case raised ``res_ready``. With the
patch the four accesses took 5, 9, 9 and 9 management cycles against bounds of 10 and 11, and the twelve
runs of the high-water bench pass on the patched RTL. The case first ran as a thirteenth bench run, which
the sign-off's design check refused (``fail bench/runs: 13 runs (at most 12)``), so it now runs inside
``test=nexthop`` after that run's own case, on entries and slots that the first case leaves alone. The
merged run fails on release 1.2's RTL with the same three lines and passes with the patch in both
simulators.

Cones: copying every cone against moving control nets
-----------------------------------------------------

Synthesis of the patched top gives 41,767 cells against the high-water top's 41,965. The cone comparison
found 501 changed register and macro inputs: 177 in ``lfe_nexthop`` and 284 in the reorder buffer, whose
retirement logic reads the retirement enable, and the 40 copy address, enable and write pins. Copying
every changed cone, as release 1.2's ECO did, would add 1,283 gates. The comparison now moves the loads of
layout nets whose function the patch changed to patched nets where that gives the inputs behind them
their patched function, and the solver proves every such input::

  =====================================  =============  ==============  ===========
  Trial (cone comparison only)           Nets moved     Inputs copied   Gates added
  =====================================  =============  ==============  ===========
  Copy every changed cone                0              501             1,283
  Moves ranked by pattern distance       9 of 12        419             1,239
  The same, first nets found again       17 of 24       412             1,244
  Moves ranked by the needed values      24 of 24       110             254
  The same, up to 96 moves               92             47              258
  =====================================  =============  ==============  ===========

The third way of ranking finds, for each candidate net, the value that it would need in every pattern to
give the inputs behind it their patched values, and ranks the patched nets by the patterns that they get
wrong. One of its moves ties a net to a constant. After its 24 moves no input of the reorder buffer and
none of the address stage's tag, hit, index and valid registers needs its cone copied. The 110 inputs left
are the read stage's index, tag, hit and valid registers, the copies' address, enable and write pins, the
access control and wait counter, the address stage's default flags, one output and one buffer valid bit,
one clock gate and the new register. More moves only trade copied gates for moved nets, so the flow keeps
24 (``ECO_MOVES``).

The layout
----------

The import stage added 255 cells (254 gates and the new register ``u_nexthop.read_stale``, a scan
flip-flop clocked from leaf ``clknet_leaf_143_core_clk`` and put ahead of a flop of chain 6) and removed
208 gates that drove nothing once the 24 nets' loads and the 110 inputs had their new drivers. The route
stage rerouted 681 touched nets with no violation. Before repair, the slow corner missed setup by 76.2 ps
at the copies' enable pins and the reorder buffer's row selects, with 186 slew and load violations on the
new drivers; the setup stage's repair of the touched nets alone added or resized 66 cells and reached
+92.2 ps. Hold at the fast corner stood at +7.8 ps in both modes, above the stage's 7 ps margin, and the
hold stage edited nothing::

  eco: 255 cells added, 208 removed, 0 release cells moved, 681 nets touched
  eco: before, setup WNS -76.2 ps in func, 451.5 ps in shift, 186 limit violations
  eco: 66 cells added or resized by repair
  timing: setup WNS 92.2 ps, hold WNS 30.7 ps
  eco: hold WNS 7.8 ps keeps the 7.0 ps margin, nothing to edit
  cells: 50524 standard cells, 8417.5 um2, 4356 taps, 462049 fillers, 8 SRAMs, SLVT 2.0%

In a first build the repair moved one release cell (``_43008_``, two sites), which ``make eco-figures``
reported as a miss. Repair now locks every held cell until its own cells are legalized and stops if one
moved; the high-water top still rebuilds byte for byte with it, and the next-hop access top rebuilds as
DEF 467448ca and netlist 8694eacc. Run on the final netlist against the patched synthesis, the cone
comparison found all 12,961 register inputs and ports equal (3,639 by structure and 9,322 by the solver).

A first sign-off
----------------

The first sign-off run of ``lfe_top_nexthop_access`` (``--record``, 12 jobs) passed 28 checks, DRC and LVS
among them, but failed ``levels``: on the new machine no sign-off run of the partition had judged its
GDS. Its power, 21.97 mW against run r64's 83.95 mW, lacked about the four partitions' 4 x 15.50 mW, and
its drop (VDD 1.113%, VSS 1.451%) lay below run r64's. Its figures were not kept. The partition's own run then gave SIGNOFF PASS (29
checks), and the record run r67 judged the ECO top again.

.. image:: pictures/r66_eco_top.png
   :width: 400

.. image:: pictures/r66_eco_cells.png
   :width: 400

``make picture-eco ECO_NAME=lfe_top_nexthop_access`` drew the pictures from the ECO top's merged GDS, with
the 306 cells that the ECO added in red: the whole top, and the corner tile around the four next-hop SRAMs,
where the copies' address and enable cones and the stages' registers lie.

What was not run here: the release bars (run r68) and a rebuild from a clean checkout of the layouts.
