Integration notes
=================

Laburnum-LFE is delivered as one hardened block, ``lfe_top``, which the chip places twice, once for each
1.6T half of the line card. Each copy holds four copies of the hardened partition ``lfe_partition``,
which are delivered inside it. This note tells you what the chip must provide around a copy.

Placement and outline
---------------------

The block's outline is an L drawn as its bounding box. The packet parser fills the notch in the upper
right, and the notch is blocked for placement and on every routing layer of the block, so the parser's
own cells and wires can use it. The key pins lie on the notch's inner edges near its inside corner, the
result pins on the bottom edge and the control and test pins on the left edge. The outline and the pin
places are given by the block's LEF.

Clocks
------

==============  ===============  ========================================================
Clock           Period           Note
==============  ===============  ========================================================
``core_clk``    1.176 ns         enters at the inside corner of the L
``mgmt_clk``    10 ns            asynchronous to ``core_clk``
==============  ===============  ========================================================

In scan shift both clocks run at 10 ns. The block's timing views count the port budgets from the mean
clock arrival at the registers behind the ports, so you balance the chip's clock to the block's clock
pin as you would to any register.

Resets
------

Both reset pins are asynchronous at the pin and synchronized inside on both edges. Hold each one
asserted for at least 40 ns. A domain can be reset alone, and the other keeps working. The behaviour
is in the specification (doc/interface.rst, Resets in operation).

Port timing
-----------

============================  ====================  =====================================
Interface                     Budget outside        Driver and load assumed
============================  ====================  =====================================
Parser (``key_``)             470 ps each way       BUFx4_ASAP7_75t_R, 5 fF
Forwarding (``res_``)         650 ps each way       BUFx4_ASAP7_75t_R, 5 fF
Control (``ctl_``)            4.5 ns each way       BUFx4_ASAP7_75t_R, 5 fF
Test, resets, other ports     45% of the period     BUFx4_ASAP7_75t_R, 5 fF
============================  ====================  =====================================

Every output comes from a register, and the handshake outputs are gated only by their domain's
synchronized reset.

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.7 V typical and 0.63 V at the slow corner. It
expects bumps on a 50 um array over the whole L, VDD and VSS in a checkerboard, each on a 16 um pad
over the block's M9 straps. M8 and M9 carry power only. The static drop allowed is 3% of the supply at
1.25 times the power-virus load, which is 2.4% at the virus load itself. The block's sign-off judges it
at the virus load, as 1.7% at the top (from the bumps to the partitions' M6 pins) and 0.7% inside each
partition. The drop in the chip's bumps and package is not part of this budget.

Test
----

The block has 17 scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 are on ``core_clk`` and
chain 16 on ``mgmt_clk``, and no chain mixes clocks. Hold ``test_mode`` high in every test mode. It
bypasses the reset synchronizers, so the reset pins act directly. The partitions register ``scan_en``
once, so raise it one ``core_clk`` cycle before the first shift and keep it one cycle after the last.

Views
-----

The hand-off views of each level are its GDS, LEF, Liberty for the slow, typical and fast corners,
netlist, SPEF and SDC. The README says which of them the current build makes. The SRAMs have typical Liberty views only, so every timing
figure through them is an estimate, derated by 10% at sign-off.
