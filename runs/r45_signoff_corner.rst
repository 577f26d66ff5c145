r45: the flow's hold against sign-off's on the release layouts
===============================================================

The top's ECO stage of release 1.0 timed hold in a session with the slow and fast corners loaded and the
router's own extraction, and repaired to a 10 ps margin because that read the key inputs 6.9 ps better
than sign-off (run r35). This run measures the difference endpoint by endpoint on the final layouts of
release 1.0 (the layouts of runs r42 and r43), finds its causes one change at a time, and checks the
procedure that replaces it, ``open_signoff_corner`` in ``flow/signoff_corner.tcl``. Sign-off's figures
are those of run r43's reports (hold at FF and setup at SS, in both modes). No layout changed, and the
sign-off command was not run.

Figures are the flow's slack less sign-off's, in ps: a positive difference reads the flow optimistic.

The flow as it stood
--------------------

=========================================  ======  ===============  =======
Top, hold at FF (func and shift equal)     Mean    Range            Max abs
=========================================  ======  ===============  =======
Worst 200 endpoints                        +0.84   -0.1 to +9.3     9.3
Key inputs (174)                           +8.15   +4.9 to +14.1    14.1
Partition pins (608)                       +7.53   -13.6 to +21.4   21.4
All 35,716 endpoints                       +2.89   -26.7 to +21.4
=========================================  ======  ===============  =======

Setup at SS on the top's worst 200 endpoints read 13.0 ps worse on average (86.5 ps worst against
sign-off's 100.0 ps). The partition's stages time the functional mode only, so its shift hold was never
repaired in the flow; its functional hold at FF read within 1.6 ps on the worst 200 endpoints.

Causes, one change at a time
----------------------------

* Both corners in one session: at the key inputs the mean fell from +8.15 to +1.98 ps with the fast
  corner alone. The constraints count port delays from the mean register clock arrival, and with two
  corners that reference is taken over both.
* Constraints read before the wires: the key inputs went from +1.98 to +1.41 ps, and the partition's
  inputs from -2.70 to -0.11 ps, since the port delays take the arrivals known when they are read.
* The router's extraction: with sign-off's SPEF in its place and nothing else changed, the partition pins
  at the top went from +7.31 (max 21.4) to +0.07 ps (max 0.36), the key inputs to -0.35 ps and the worst
  200 endpoints to 0.34 ps at most. The router's SPEF holds 13% more capacitance on the median net and 2%
  less resistance than sign-off's, and it does not change with the cut resistances set.
* OpenROAD's extractor, which sign-off runs, does read the cut resistances: without them a net's
  resistance falls to 0.39 of sign-off's, and the partition's input hold moves by +2.6 ps on average.
* A scene defined after the SPEF is read has no wires (shift read -98 ps at the partition pins), so the
  wires are read again once the shift scene exists.
* No effect: the clock gates' conditional arcs, the uncertainty, the partition's timing views.
* Left over, each on the pessimistic side: output ports' hold by about 20 ps and setup by about 29 ps as
  a constant offset, ``res_ready`` to the clock gate enable by 5.5 ps of setup, and some register ends
  with 57 ps or more of slack by 2 to 17 ps.

The procedure
-------------

``open_signoff_corner STAGE CORNER`` loads one corner, reads the stage's database, extracts it once with
OpenROAD's extractor, the kit's rules file and the platform's via resistances (V1 to V3 17.2 ohm, V4 and
V5 11.8, V6 and V7 8.2, V8 6.3), reads the wires, then each mode's constraints, defines the shift scene,
propagates the clocks and reads the wires again. On the release 1.0 layouts, one session a corner:

========================================  =======  ========
Procedure less sign-off (ps)              Max abs  Mean abs
========================================  =======  ========
Top, hold at FF, worst 200                0.34     0.03
Top, hold at FF, partition pins           0.36     0.09
Top, hold at FF, key inputs               3.79     0.35
Partition, hold at FF, worst 200          0.24     0.03
Partition, hold at FF, inputs             0.24     0.19
Top, setup at SS, key inputs and pins     0.56     0.10
Partition, setup at SS, inputs            0.33     0.23
========================================  =======  ========

The 3.79 ps is one endpoint (``u_ingress.input_keys[0]`` from ``key_valid[2]``), read pessimistic; the
others lie within 0.4 ps. Worst hold read +12.81 against +12.79 ps at the top and +5.87 against +6.07 ps
in the partition; worst setup +94.50 against +100.01 ps at the top (the clock gate path above) and
+140.25 against +140.47 ps in the partition. Func and shift gave equal figures. The SPEFs it wrote for
both levels equal sign-off's apart from the header. It stops with an error on a missing DEF. Extraction
of the top took 73 s and timing at FF 118 s in all.

What followed
-------------

The hold ECO (``flow/hold_eco.tcl``, stage ``13_hold_eco`` in the partition and ``14_hold_eco`` at the top)
times the fast corner in this way, in both modes, and repairs to 7 ps: the 5 ps that sign-off must show
and 2 ps for the difference above and for the ECO's own new wires, which are extracted only after they
are routed. The hold uncertainty of 8 ps is in both timers through the constraints and is not counted
again. With the old session the margin would have had to cover the +21.4 ps at the partition pins.
Repair in a one-corner session sees setup only at FF, so setup at SS is judged afterwards on the final
layout (run r46).
