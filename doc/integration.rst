Integration notes
=================

Laburnum-LFE is delivered as one hardened block, ``lfe_top``, which the chip places twice, once for each
1.6T half of the line card. Each copy holds four copies of the hardened partition ``lfe_partition`` and
four next-hop SRAMs, all delivered inside it. The two copies are independent, and each needs its own
clocks, resets, test pins, packet parser in its notch and bumps. Every figure below names the run that
measured it, and runs are recorded in runs/.

Outline and notch
-----------------

The block is an L drawn as its bounding box, with the notch in the upper right corner for the packet
parser. The notch is blocked for placement and on every routing layer of the block, so the parser's
cells and wires can use all of it.

==============================  ===========================================================  ========
Quantity                        Value                                                        Run
==============================  ===========================================================  ========
Bounding box                    424.440 x 409.398 um                                         r22
L area                          100,974 um2, the notch being 41.9% of the box                r22
Notch                           278.964 x 260.934 um, from (145.476, 148.464) um to the
                                box's upper right corner                                     r22
Corner tile                     133.488 x 124.470 um at the origin, with the top's logic
                                and the four next-hop SRAMs                                  r22
Partitions                      P0 at (0, 284.928) and P1 at (0, 148.464) in R0, up the
                                vertical arm. P2 at (145.476, 12.000) and P3 at
                                (290.952, 12.000) in MY, along the horizontal arm            r22
==============================  ===========================================================  ========

Coordinates are in um from the lower left corner of the box, as the block's LEF gives them. If you
mirror or rotate a copy, the notch and every pin below move with it.

Pins
----

Every signal pin is a stub of 0.48 um that ends on its edge and lies inside the block. The pins of each
edge are spread from one end in the order below, on whole tracks. The LEF gives each pin's exact place.
The counts, pitches and extents are those of the pin stage of the current layout, unchanged since run
r22.

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 6 12 12

   * - Interface
     - Ports, in order from the first pin
     - Edge
     - Layer
     - Extent
     - Pitch
   * - Parser, lanes 0 and 1
     - ``core_clk``, then for lane 0 and then lane 1: ``key_valid[i]``, ``key_tag`` of the lane,
       ``key_data`` of the lane, each bus from bit 0 (83 pins)
     - the notch's west edge, x 145.476, upward from the inside corner
     - M4
     - about 1 to 56.1 um above the corner
     - 0.672 um
   * - Parser, lanes 2 and 3
     - ``key_ready``, then lanes 2 and 3 as above (83 pins)
     - the notch's south edge, y 148.464, rightward from the inside corner
     - M3
     - about 1 to 57.1 um right of the corner
     - 0.684 um
   * - Forwarding
     - ``res_ready``, then for each lane from 0 to 3: ``res_valid[i]``, ``res_hit[i]``, ``res_tag`` of
       the lane, ``res_data`` of the lane (297 pins). Lane ``i`` takes the quarter of the edge under
       next-hop copy ``i``.
     - the corner tile's bottom edge, left to right
     - M3
     - x 2.0 to 129.9 um
     - 0.432 um
   * - Control, management, reset, test
     - ``ctl_*`` (84 pins), then ``mgmt_clk``, ``mgmt_rst_n``, then ``core_rst_n``, then ``scan_en``,
       ``scan_in[0]`` to ``scan_in[16]``, ``scan_out[0]`` to ``scan_out[16]`` and ``test_mode``, each
       group in dictionary order (123 pins)
     - the corner tile's left edge, bottom to top
     - M4
     - y 2.0 to 119.1 um
     - 0.960 um

The supply nets have no signal pins. They are reached from the bumps on the M9 straps, as under Power.

Clocks
------

============  ==========  ========================================  ===================================
Clock pin     Period      Place                                     Tree behind it
============  ==========  ========================================  ===================================
``core_clk``  1.176 ns    first pin of the notch's west edge,       the top's registers and the four
              (850 MHz)   about 1 um above the inside corner, M4    partitions' clock pins
``mgmt_clk``  10 ns       left edge, after the control port, M4     a small tree at the left edge
============  ==========  ========================================  ===================================

In scan shift both clocks run at 10 ns. ``mgmt_clk`` is asynchronous to ``core_clk``.

The port budgets below count from the mean clock arrival at the block's registers behind the ports, not
from the clock pin. Your registers that exchange data with the block should therefore be clocked at
that arrival, so your tree reaches ``core_clk`` earlier by the block's insertion delay, given in the
table of means below.

Inside each partition, its registers are clocked after its clock pin by a mean of 180.1 ps at the slow
corner, 135.2 ps at the typical corner and 110.4 ps at the fast corner, with spreads of 14.4, 12.8 and
13.8 ps (the midpoints of early and late arrival, as the partition's timing views state them, run r47).
In the final layouts (runs r55 and r57) a trunk from the ``core_clk`` pin feeds each partition's clock
pin and the corner tile's own tree (Laburnum-LFE plan, Clock tree). Timed flat across the hierarchy on
the sign-off parasitics of run r57, with late arrivals, the registers of ``core_clk`` are clocked at
these means:

=========================  ==============================  ==============================
Registers                  Slow corner                     Fast corner
=========================  ==============================  ==============================
The top's own (11,097)     363.6 ps                        214.1 ps
Each partition (5,460)     346.0 to 362.8 ps (-17.6 to     217.9 to 231.1 ps (+3.8 to
                           -0.9 ps from the top's)         +17.1 ps from the top's)
Spread over all 32,937     37.2 ps                         33.4 ps
``mgmt_clk`` (127)         74.6 ps, 2.0 ps spread          43.8 ps, 2.4 ps spread
=========================  ==============================  ==============================

The requirements allow 100 ps across the hierarchy. The typical corner was not timed flat.

Port budgets
------------

Each budget is the time the chip may take outside the block, as an input delay or an output delay
counted from the mean register clock arrival of the port's clock. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driving it and a load of 5 fF, and with a minimum delay of 0 for hold.

.. list-table::
   :header-rows: 1
   :widths: 20 34 12 17 17

   * - Interface
     - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - Parser
     - ``key_valid``, ``key_data``, ``key_tag`` in, ``key_ready`` out
     - ``core_clk``
     - 470 ps
     - 4.5 ns
   * - Forwarding
     - ``res_valid``, ``res_data``, ``res_tag``, ``res_hit`` out, ``res_ready`` in
     - ``core_clk``
     - 650 ps
     - 4.5 ns
   * - Control
     - ``ctl_*``
     - ``mgmt_clk``
     - 4.5 ns
     - 4.5 ns
   * - Scan chains 0 to 15
     - ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - ``core_clk``
     - 529.2 ps (45%)
     - 4.5 ns
   * - Scan chain 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``mgmt_clk``
     - 4.5 ns
     - 4.5 ns
   * - Scan enable, test mode
     - ``scan_en``, ``test_mode``
     - both
     - 529.2 ps on ``core_clk``, 4.5 ns on ``mgmt_clk``
     - 4.5 ns on each
   * - Core reset
     - ``core_rst_n``
     - ``core_clk``
     - 529.2 ps, as under Resets
     - 4.5 ns
   * - Management reset
     - ``mgmt_rst_n``
     - ``mgmt_clk``
     - 4.5 ns, as under Resets
     - 4.5 ns

Every output comes from a register, and the handshake outputs (``key_ready``, ``res_valid``,
``ctl_ack``) are gated only by their domain's synchronized reset. On the final layout the top meets
every budget with +97.0 ps of setup slack at the slow corner in functional mode and +9.8 ps of
hold slack at the fast corner in both modes, and 19.5 ps of port skew at the slow corner (run r57). These figures see the partitions through their timing views.

Resets
------

Both reset pins are active low and asynchronous at the pin. Each is synchronized to its own clock on
assertion and on release, and a domain can be reset alone while the other keeps working (Laburnum-LFE
interface, section Resets in operation). A reset takes these steps:

#. Run both clocks. Each synchronizer needs edges of its clock to see the pin.
#. Hold the reset pin low for at least four ``mgmt_clk`` periods and at least eight ``core_clk``
   periods (40 ns at the rated clocks). The partitions enter and leave reset two core cycles after the
   top, so a core reset of about two core cycles, which 40 ns gives with ``core_clk`` at 30 ns, lets a
   partition return credits of keys from before the reset after the top's counters have cleared. Before
   the logic has entered reset every output is undefined, and you must judge none of them.
#. Release the pin. The domain's logic leaves reset at the second rising edge of its clock that samples
   the pin high.
#. After a core reset, ``key_ready`` rises one ``core_clk`` cycle after the core leaves reset, and a
   beat offered at that edge is accepted.
#. After either reset, the management side first sends a flush request across to the core. A control
   request that needs the core waits for the flush and then completes. For a core reset, the management
   side sees the reset end two or three ``mgmt_clk`` edges after the core leaves it, when ``STATUS`` bit
   0 reads 0, and a request that needs the core and is raised before then completes at once with
   ``ctl_err``. Requests to the management registers (``0x0000`` to ``0x0002``) do not wait for it.

The two modes time the reset pins differently:

==============  ========================================  ================================================
Pin             Functional mode (``test_mode`` low)       Scan shift (``test_mode`` high)
==============  ========================================  ================================================
``core_rst_n``  Reaches only the first stage of its       Drives the core registers' resets through the
                synchronizer, within one ``core_clk``     synchronizer's bypass and reaches its first
                period from its input delay. No hold is   stage as data, timed on ``core_clk``.
                checked.
``mgmt_rst_n``  The same, within one ``mgmt_clk``         The same on ``mgmt_clk``.
                period.
==============  ========================================  ================================================

Timed flat across the hierarchy on the final layouts and the sign-off parasitics (run r57), the reset
pins' shift hold into their first synchronizer stage is +83.1 ps (``core_rst_n``) and +31.6 ps
(``mgmt_rst_n``) at the slow corner, and +40.2 ps and +9.8 ps at the fast corner.

Test
----

Hold ``test_mode`` high in every test mode and low in functional mode. Drive it as a static level,
because the block's constraints hold it constant in each mode. It bypasses the reset synchronizers, and
in test mode the reset pins act directly. ``scan_en`` is timed as an input in both modes. Each partition
registers it once at its edge, so raise it one ``core_clk`` cycle before the first shift and hold it one
cycle after the last. The partition part of chains 0 to 15 then shifts and captures one edge later than
their top part. Chain 16 lies wholly in the top and is not delayed.

The block has 17 scan chains, and no chain mixes clocks:

==========  ============  ===============================================================================
Chains      Clock         Path from ``scan_in[k]`` to ``scan_out[k]``
==========  ============  ===============================================================================
0 to 3      ``core_clk``  chain ``k`` of ``u_partition_0``, then a part of the top's ``core_clk`` flops
4 to 7      ``core_clk``  chain ``k - 4`` of ``u_partition_1``, then a part of the top's ``core_clk`` flops
8 to 11     ``core_clk``  chain ``k - 8`` of ``u_partition_2``, then a part of the top's ``core_clk`` flops
12 to 15    ``core_clk``  chain ``k - 12`` of ``u_partition_3``, then a part of the top's ``core_clk`` flops
16          ``mgmt_clk``  the ``mgmt_clk`` flops of the top
==========  ============  ===============================================================================

Each level stitches its chains twice. After global placement they run by place, and once the clock tree
is built they are stitched again in the tree's order: the flops of each clock are taken in a walk down its
tree, the later branches of each buffer first and the flops on its own net last, and the walk is cut into
the chains' lengths. Consecutive flops therefore share a leaf buffer or a low branch of the tree, and a
link mostly runs from a later clock to an earlier one, so that its hold needs few repair cells (runs r44
and r46). Chains keep their count, lengths and ports. The reset synchronizers' flops and each
partition's ``scan_en`` register lie on no chain.

Chains 0 to 15 hold 2,057 to 2,059 flops each, the partitions' 1,364 or 1,365 flops included, and chain
16 holds the 125 ``mgmt_clk`` flops. A scan flip-flop of the kit has an inverting output, and repair may
put inverter pairs into a link, so a chain may invert. The hand-off gives each chain's flops in order,
traced from the final netlist: ``lfe_partition_scan_chains.txt`` for the partition's four chains and
``lfe_top_scan_chains.txt`` for the top's part of each of the 17 chains, each with its entry and its
inversion by flop count. The scan shift simulation passed through all 17 chains of the final netlists
in their new order (runs r46 to r48), and its log gives each chain's inversion with the inverters counted.

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.7 V at the typical corner and 0.63 V at the
slow corner. It draws this power on the virus run at the typical corner:

=============================================  ==============  ========
Part                                           Power           Run
=============================================  ==============  ========
Each partition                                 15.50 mW        r57
Four next-hop SRAMs                            9.82 mW         r30
One copy of the block, partitions included     84 mW           r57
Two copies in the chip                         168 mW
=============================================  ==============  ========

The block's grid, its drop and the reason for each strap are given in the Laburnum-LFE power grid
record, sections Top grid and Bump array.

Bumps
~~~~~

The block expects the chip's bumps on a 50 um array over the whole L, VDD and VSS in a checkerboard,
each a 16 um pad over the block's M9 straps. Its M9 straps are 1.4 um wide and run north to south, VSS
at x = 2 + 5n um and VDD at x = 4.5 + 5n um for n from 0, two of each net every 10 um (run r36). In the vertical arm they run the full
height, and in the horizontal arm up to y 147.5 um. Connect each pad to the M9 straps of its own net
that lie under it.

The bump map is the chip's, so the block was judged at the worst origins of a sweep over one period
of the array, 100 x 100 um on a 1 um grid (run r32). At six of the worst origins the top's drop lies
between 0.955% and 1.610% (run r37), and the worst is the array whose first bump is a VDD pad at
(7, 7) um, which keeps 13 bumps of each rail inside the L: VDD 1.254%, VSS 1.610%, against the top's
1.7%. The top's sign-off configuration is fed from that origin. At the first grid, with half the M8
and M9 metal, the same origins failed by up to 2.461% (run r37).

The bump source script keeps a pad only when the whole 16 um pad lies inside the L and clear of the
notch's M9 blockage. A pad that straddles the notch edge, or the outer edge, therefore feeds nothing in
the block's IR runs. Whether such a pad feeds the block in the chip is for you to decide, and the
block's figures do not count it.

Drop above the block
~~~~~~~~~~~~~~~~~~~~

The block's drop is measured from ideal sources on the M9 straps under each pad, and its whole limit,
3% of the supply at 1.25 times the virus power, lies below that point. Add the drop of your bumps,
package and board above the pads to the block's own figures when you total a rail:

===========================  =========  =========  ==========  ========
Sum of both levels' worst    VDD        VSS        Limit       Runs
===========================  =========  =========  ==========  ========
At the virus load            1.540%     1.885%     2.4%        r35, r37
At 1.25 times its power      1.925%     2.356%     3%          r35, r37
===========================  =========  =========  ==========  ========

At the worst origin each rail's 13 bumps carry about 9.2 mA on average, 84 mW at 0.7 V (run r37).

Routing layers, keep-outs and blockages
---------------------------------------

========  ==============================================================  ========================
Layer     Use inside the L                                                For the chip over the L
========  ==============================================================  ========================
M1        cell rails                                                      blocked
M2 to M6  signals, the M5 and M6 straps, and inside the partitions        blocked
          their own wires and M6 supply pins
M3, M4    also the signal pins, M3 on the bottom edge and the notch's     blocked
          south edge, M4 on the left edge and the notch's west edge
M7        the top's signals over the partitions, and its M7 straps        blocked
M8, M9    the power mesh only                                             blocked
Pad       not used                                                        your bumps
========  ==============================================================  ========================

The view stage writes the block's LEF with every layer that the block uses blocked over the L, and cuts
each obstruction at the notch, so the notch is free on every layer. In the block's own database the
notch is a placement blockage and an obstruction on M1 to M9 and Pad. On M3 and M4 that obstruction
stands 0.096 um back from the edge that holds the key pins, because the pins' ends broke the
end-of-line spacing where it touched them (run r22). Rows end 2 um short of the notch, and no cell of
the block stands closer to it. The parser reaches the key pins at the notch's edges on their layers, M4 on
the west edge and M3 on the south edge.

Views
-----

``make handoff`` builds the views of each level: GDS, LEF, Liberty for the slow, typical and fast
corners, netlist, SPEF and SDC for each mode, and reads them back (README, Building). The chip's
technology LEF must define the OVERLAP layer, since the top's LEF describes the L by an OVERLAP
polygon. The views of the final layouts were written and read back in one ``make handoff`` run (run
r40): the notch check found no shape of the top in the notch on any layer of the GDS or the LEF, and
each netlist with its SPEF and each Liberty view was timed at its own corner.

Release 1.2: what changes for the chip
--------------------------------------

Release 1.2 is a functional ECO of the routed top of release 1.1.1. The partition's layout and views are
those of release 1.1.1. For the chip:

* The register map gains ``HIGH_WATER[b]`` at ``0x0030+b`` (Laburnum-LFE interface, Registers and
  High-water marks). ``0x0030`` to ``0x003F`` no longer fail, and software can tell the releases apart by
  reading ``HIGH_WATER[0]`` while ``STATUS`` bit 0 is clear. ``ID`` is unchanged.
* The netlist, the Liberty views of the three corners, the SPEF of each corner and the GDS of the top are
  new, written by ``make handoff`` from the ECO's database (``build/lfe_top_high_water/views``). The
  constraints of both modes are the release's, since the ECO adds no port, clock or exception.
* The scan chain file is new. The 81 new flip-flops lengthen chains 0 to 15 of the top by up to six each
  (chain 10 by three, chains 6 and 15 by none), and chain inversions follow the netlist.
* The pins and the LEF are unchanged: ``make check-lef-eco`` compares the ECO top's abstract with release
  1.1.1's and finds them equal but for the generator's line. The outline, the pins, the placement of every
  release cell and the clock tree's cells are held by the sign-off's frozen check.
* Timing at the ports: port skew of ``core_clk`` at SS is 19.9 ps against 19.5 ps, and the mean clock
  arrival of the top's registers at SS is 336.5 ps against 335.8 ps (run r62).

Release 1.2.1: what changes for the chip
----------------------------------------

Release 1.2.1 is a second functional ECO, on the routed top of release 1.2. It mends a next-hop access
that waited for ``res_ready`` (Laburnum-LFE interface, Next-hop records), and the register map, the ports
and the partition stay as they are. For the chip:

* The netlist, the Liberty views of the three corners, the SPEF of each corner and the GDS of the top are
  new, written by ``make handoff`` from the ECO's database (``build/lfe_top_nexthop_access/views``). The
  constraints of both modes are the release's, since the ECO adds no port, clock or exception.
* The scan chain file is new. The one new flip-flop lengthens chain 6 of the top by one.
* The pins and the LEF are those of release 1.1.1, which ``make check-lef-eco
  ECO_NAME=lfe_top_nexthop_access`` compares, and the frozen check holds the outline, the pins, the
  placement of every cell of release 1.2 and the clock tree's cells.
* Timing at the ports: port skew of ``core_clk`` at SS is 19.2 ps against release 1.2's 19.9 ps, and the
  mean clock arrival of the top's registers at SS is 336.6 ps against 336.5 ps (run r67).

Figures that rest on estimates
------------------------------

* Every timing figure through an SRAM. The SRAMs have typical Liberty views only, which every corner
  reads, and their arcs are derated by 10% at sign-off.
* The top's timing, port budgets met and insertion delays above. The top sees each partition through
  its timing view, which holds the partition's clock insertion delay.
* Every power and drop figure. The SRAMs' power comes from their typical views raised by fixed adders
  to the requirements' figures, and power and drop are measured at the typical corner only.
* The top's drop at a partition. The sign-off command joins each partition's current to its M6 pins at
  the partition's centre line (run r30), and every copy counts with the power of the partition's own
  run.
* The bump array. The chip's bump map is not known to the block. The array's origin was swept over one
  period of the checkerboard on a 1 um grid, and the virus drop was run at the six worst origins (runs
  r32 and r37). The block is signed off at the worst of them, (7, 7) um (Laburnum-LFE power grid
  record, section Bump array).
