r23: top ECO for the test_mode slew, the key_valid port buffers and the reset hold in shift
========================================================================================

The routed top of r22 missed the sign-off command's timing on three counts. The ECO is a stage of its
own on the filled database, so that the earlier stages stay as they are and make rebuilds the final
database from them. It removes the fillers, makes its edits inside an incremental global route, legalizes
only the new cells with every other cell locked, destroys the wires of the touched nets, routes them in
detail, and fills the rows again. The final database, DEF, netlist and GDS now come from this stage.

Causes and fixes
----------------

``test_mode`` is held by case analysis in both modes, so the port buffering passed it by, and one net ran
from the port on the left edge to the four partitions and the four reset bypass gates. At SS the
partition pins saw up to 0.764 ns of slew against the limit of 0.320 ns::

  u_partition_0/test_mode                 0.320000    0.763624   -0.443624 (VIOLATED)
  test_mode                               0.320000    0.467758   -0.147758 (VIOLATED)

A buffer now stands at the port, one beside each partition pin, and one at the inside corner that drives
the four partition buffers. A first pass without the corner buffer left 390 ps at the far partition
buffers in the flow's extraction, because one trunk still crossed the L. The buffer for P0 was legalized
119 um below its pin, at the bottom of P0's channel, because the rows beside the pin were full.

Setup repair at detailed placement had taken out the port buffers of ``key_valid[0]`` and
``key_valid[1]``, so each port met an AND gate directly. Each key input without a buffer now gets a
BUFx2 beside the gate that it drives. Setup is unchanged at +48.8 ps (func, SS).

In shift, ``test_mode`` is high and each reset pin reaches its synchronizer's first stage as data with a
hold check. The functional constraints, which the flow repairs, make that path false for hold, so it was
never repaired. ``core_rst_n`` missed by 32.7 ps at SS and 29.6 ps at FF, and ``mgmt_rst_n`` by 6.7 ps
at FF::

  Startpoint: core_rst_n (input port clocked by core_clk)   -0.0296   slack (VIOLATED)   shift, FF
  Startpoint: mgmt_rst_n (input port clocked by mgmt_clk)   -0.0067   slack (VIOLATED)   shift, FF

Two HB3xp67 delay cells now stand ahead of every register that samples a reset pin straight from its
port buffer. The functional bound on these paths (one period from the pin's delay) is far from binding.

Results
-------

The sign-off figures come from ``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions``
on r22's database (the full run of r22) and on the ECO's (this run). The flow figures come from the stage
logs, with the flow's own extraction.

=======================================  ======================  ======================
Figure                                   r22                     r23 (ECO)
=======================================  ======================  ======================
Setup WNS, func SS (sign-off)            +48.8 ps                +48.8 ps
Setup WNS, shift SS (sign-off)           +611.6 ps               +612.5 ps
Hold WNS, func FF (sign-off)             +6.1 ps                 +6.1 ps
Hold WNS, shift SS (sign-off)            -32.7 ps                +18.3 ps
Hold WNS, shift FF (sign-off)            -29.6 ps                +6.1 ps
Slew violations at SS (sign-off)         10 pins, worst 0.764    0, worst 0.242 ns
Ports without a buffer                   2 (key_valid[0], [1])   0
electrical, slack checks                 fail, fail              pass, pass
clocks, sdc, constrained, exceptions     pass                    pass
placement check                          pass                    pass
Standard cells                           53,703                  53,715
Router and fill violations (flow)        0, 0                    0, 0
Setup, hold WNS (flow extraction)        +45.3 ps, +3.0 ps       +45.3 ps, +3.0 ps
=======================================  ======================  ======================

After the ECO the worst shift hold paths are those of the key inputs, as in func. The reset paths no
longer appear among them. Timed alone in the router's timer on the sign-off command's SPEF with the shift
constraints, ``core_rst_n`` into its first stage holds by +38.1 ps at FF and +114.9 ps at SS, and every
hold path from ``mgmt_rst_n`` by at least +50.7 ps at FF.

Not run
-------

Figures through the next-hop SRAMs rest on their typical-only views and are estimates. Of the layout
checks only placement ran on the ECO's database. Routing, antenna, DRC and LVS, the equivalence check of
the ECO netlist, the gate-level and scan shift simulations, and IR drop were not run on it. Flat timing
across the hierarchy was not run.
