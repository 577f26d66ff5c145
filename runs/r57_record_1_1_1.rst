r57: make signoff --record for release 1.1.1
============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` on commit 3143b1e, in a fresh clone with an empty
build folder and an empty home, 07:37 to 09:10.

Result
------

Both levels were rebuilt to GDS. The partition's final DEF and netlist kept release 1.1's MD5
(4859c08c, 429dfd5c); the top's are e6296157 and 8d363ac8, those of run r55. ::

  SIGNOFF PASS lfe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... cell_area_um2=8337.5 wire_length_um=6.0904e+05 power_mw=83.827 period_ns=1.176
    setup_slack_ns=0.09701 hold_slack_ns=0.009835 ...
  make signoff: FAILED: handoff

At both levels the mutants check caught 30 of 30 ("all") and 20 of 20 (control), LVS found 0 shorts
and 0 missing wires, and the deck DRC passed (top 2,876 s, on 353 of 1,763 windows). The figures went to
``runs/signoff.csv`` (the top's setup, hold, power, wire length, cell area and
longest bound moved; the partition's did not). Every own check after the hand-off passed: SLVT,
utilization, IR maps (top VDD 1.137%, VSS 1.482%; partition 0.345%, 0.342%), the top floorplan (41
checks), bus routes at global and detailed routing, flat timing (0 of 4 runs missed), reset-x, the bench
from four starts (88 runs) and scan shift in both levels' netlists.

The hand-off failed
-------------------

Writing the top's scan chains for the hand-off views stopped::

  Error: views.tcl, 147 scan order: 0 scan inputs behind one link

The chain that leaves ``u_partition_1/scan_out[3]`` runs through ``load_slew8567`` (BUFx10),
``rebuffer10628`` (INVx2) and ``rebuffer10629`` (CKINVDCx20), an inverter pair that setup repair put
into the link. The tracer in ``flow/common.tcl`` follows cells whose names begin with BUF, HB or INV,
and a clock inverter's begins with CKINV. The scan shift simulation, which reads the netlist, passed on
the same chain. Commit 9c6a784 lets the tracer follow CKINV cells too. In the same clone, ``make handoff
THREADS=6`` with that fix then rebuilt every stage of both levels (the file is an input of each), gave
the same four MD5s, wrote the views with ``lfe_top_scan_chains.txt`` and read them back, with each bad
case failing as it must.

The record stands for those layouts. The release run (r58) builds them again on commit 9c6a784.
