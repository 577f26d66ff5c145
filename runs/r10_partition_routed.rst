r10: partition from placement to GDS
====================================

The partition at ``QUEUE_DEPTH`` 24 went from synthesis through clock tree, timing repair, global and
detailed routing and fill to a GDS (``make views-partition``), on commit fd195cf with the clock tree,
routing and fill stages and the view targets of this run. The sign-off command then ran once in full
(``signoff run signoff/lfe_partition.toml -j 6``).

.. image:: pictures/r10_partition_routed.png
   :width: 400

The picture shows the routed partition with its M4 wires. The four bank SRAMs stand along the bottom
edge, and every signal pin is on the east edge.

Stages
------

Timing in the layout stages is from the flow's own sessions, with setup at the slow corner, hold at the
fast corner and the constraints' derates. Until the clock tree, clocks are ideal.

=====================  ========  ===============  ==============  ==========================
Stage                  Cells     Setup WNS (ps)   Hold WNS (ps)   Notes
=====================  ========  ===============  ==============  ==========================
Synthesis              15,515    not timed        not timed       5,460 registers
Detailed placement     17,289    +106.8           +0.6            ideal clocks
Clock tree, repair     18,799    +125.1           +10.0           331 tree, 1,169 hold cells
Global route, repair   19,591    +121.8           +10.2           no overflow, 792 hold cells
Detailed route         19,591    +131.9           +5.3            extracted, 0 violations
Fill                   19,591    not timed        not timed       172,543 fillers, no gap
=====================  ========  ===============  ==============  ==========================

Sign-off figures
----------------

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Setup slack, func, SS / TT / FF        +130.6 / +193.2 / +227.9 ps
Hold slack, func, SS / TT / FF         +26.2 / +16.9 / +8.7 ps
Setup slack, shift, SS / TT / FF       +2777.8 / +2840.4 / +2875.1 ps
Hold slack, shift, SS / TT / FF        +26.2 / +16.9 / +8.7 ps
Clock skew, port skew                  20.0 ps, 10.9 ps
Clock latency at SS, clock slew        221.2 ps, 36.1 ps
Die, core                              133.488 x 124.470 um, 129.168 x 120.150 um
Placed cells, cell area, utilization   19,591, 3,541.9 um2, 59.5%
Router violations, DRC                 0, 0 (13,362 markers in rules that stock blocks break too)
Power on the virus run (TT)            15.58 mW, of which the SRAMs 12.83 mW
Static IR drop, VDD and VSS            0.293% (2.05 mV), 0.289% (2.02 mV), limit 0.7%
=====================================  ==============================================

Figures through the SRAMs, whose Liberty view is typical only, are estimates, and so are power and IR
drop. The IR drop here is fed over the 23 M6 supply pins of each net, as the command does by default. Run
r11 feeds it at the top's M7 crossings alone.

From the stage logs::

  clock tree: slow corner, 5460 registers, latency 246.1 to 264.9 ps, mean 254.4 ps, skew 18.8 ps
  route: overflow 0 tracks after global routing
  route: overflow 0 tracks after repair
  route: 0 violations after detailed routing
  fill: rows 8538.4 um2, cells 8538.4 um2, -0.000 um2 empty

Diagnosis
---------

Timing closed at the first pass, so nothing was tuned. The worst setup path at the slow corner runs
from the ``scan_en`` pin to the scan enable register, which the constraints give 70% of the cycle. Hold
repair put 1,961 cells in, most of them on scan paths between neighbouring flops and on the SRAM inputs.

The first version of the global route stage counted overflow from the router's congestion report, which
the router writes only when tracks overflow, and the router does not stop on overflow. In a trial with
93% of every layer's tracks held back, it ended with 183,553 tracks of overflow and no error. The stage
now reads the total of the router's final congestion report, and stops on any overflow or when that
total is missing.

The clock insertion delay that the top balances to is written by the final view sessions, one corner a
session and without the clock port's driving cell. The mean of the register clock arrivals is 194.3 ps
at the slow corner, 144.7 ps at the typical corner and 117.2 ps at the fast corner (SRAM clock pins
200.5, 149.5 and 120.8 ps). The sign-off figure of 221.2 ps also counts the driving cell on the clock
port.

What failed or was not run
--------------------------

The sign-off run ended in FAIL on three checks, none of which reads the layout:

* ``bench``: the ordering test fails on the RTL (a row write behind lookups took the bank 39 cycles
  later than behind an idle bank, where 28 to 38 are expected).
* ``gatesim``: on both netlists, every test fails from two of the three random starts and from the
  all-ones start, on the assertion that each reorder slot gets one result (``lfe_reorder``), at time
  1000 of the run. The first random start passes every test but ordering. The top's reset synchronizer
  samples the reset pin as data, so from a random start its output can stay high for the first edges
  while the reorder state, which has no reset, is random. That reading of the RTL was not traced in a
  waveform.
* ``record``: the run table of the sign-off command has no row for the partition yet.

Antennas are not judged, because the kit has no antenna rules. The flat timing across the hierarchy,
the scan shift simulation and the four-state simulation were not run.
