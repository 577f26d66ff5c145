r40: both levels from a clean checkout, and the hand-off views
==============================================================

Rebuild
-------

``make signoff THREADS=6`` ran on a fresh clone of commit dad6991 with an empty build folder and an empty
home. It rebuilt both levels from the RTL to GDS. Against the build of runs r35 and r36:

=======================================  ================================================
File                                     Against r35 (partition) and r36 (top)
=======================================  ================================================
``lfe_partition/final/*.def``, ``.v``    byte-identical
``lfe_top/8_detail_place.def``           byte-identical
``lfe_top/final/*.def``, ``.v``          byte-identical
``*/final/*.gds``                        identical in every record but the library and
                                         structure dates (4,517,358 and 17,792,817
                                         records compared)
=======================================  ================================================

The layouts of r35 and r36 therefore come from the committed files. The partition's whole sign-off in
this run passed and recorded the same figures as r35::

  SIGNOFF PASS lfe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=15.538 period_ns=1.176 setup_slack_ns=0.14047 hold_slack_ns=0.006069 ...

The run was ended as the top's sign-off began, since that run would have failed on the pending rows
that r39 had just shown to pass; the release run (r42) repeats it in full.

Hand-off views
--------------

``make handoff THREADS=6`` at commit dad6991, in a build folder of its own, wrote the views of both final
layouts and read them back. It passed. ``make check-notch``: 5 checks, 0 misses (notch from
(145.476, 148.464) to (424.440, 409.398) um; the LEF's OVERLAP covers 100,973.7 of the 173,764.9 um2
box), and each of its four bad inputs failed as it must. ``make check-views`` timed each view in a run
of its own corner:

==========================  =====  ======  ==============  ==============
View                        Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
==========================  =====  ======  ==============  ==============
Partition netlist and SPEF  func   slow    +137.7          +19.7
Partition netlist and SPEF  func   typ.    +198.4          +15.5
Partition netlist and SPEF  func   fast    +231.2          +4.2
Top netlist and SPEF        func   slow    +97.7           +31.0
Top netlist and SPEF        func   typ.    +213.8          +23.8
Top netlist and SPEF        func   fast    +278.8          +13.7
Partition netlist and SPEF  shift  slow    +2,784.9        +19.7
Partition netlist and SPEF  shift  fast    +2,878.4        +4.2
Top netlist and SPEF        shift  slow    +592.2          +31.0
Top netlist and SPEF        shift  fast    +777.9          +13.7
==========================  =====  ======  ==============  ==============

These read-back runs use OpenROAD's timer on the written files and are no sign-off: the partition's hold
at the fast corner reads +4.2 ps there against +6.1 ps in the sign-off command. The top's own Liberty
views load with 583 endpoints and are timed with no delay outside the ports, so their hold figures
(-262.5 ps slow, -198.9 typical, -163.9 fast) show only that the arcs load; the chip's constraints
give them their meaning. The partition's views state a clock insertion mean of 181.1 ps (slow),
136.2 ps (typical) and 111.4 ps (fast), with spreads of 15.4, 11.5 and 13.4 ps.
