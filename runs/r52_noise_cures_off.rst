r52: the top's placement repair without noise cures
===================================================

The top's ``repair_design`` in the placement stage counted 170 nets "into or over blocks that need
sharper edges" besides 149 slew violations and 414 long wires (run r48's log), and on run r49's ECO the
same cures touched 3,218 nets (run r50). They buffer nets into and over the partitions against edges
that switching neighbours may throw, and no limit of the sign-off asks for them. A first try that turned
them off from the floorplan on stopped in the scan stitch stage: global placement's repair then took the
port buffer off ``scan_in[0]``, which the stitch reads to find the chain's entry.

Change
------

``flow/top/8_detail_place.tcl`` turns the router's noise cures off before its repairs (the setting now
stands in ``tools/top_placement.tcl``), and the database keeps it for every later stage. Global placement is unchanged.

Run
---

In a scratch clone with the changes of run r51, ``make gds-top THREADS=4``, judged by ``signoff run
signoff/lfe_top.toml --only slack,electrical,clocks,parasitics,corners`` and flat timing on its
parasitics. The partition was rebuilt there from detailed routing on (the stamps of another clone's
build differ), and its final DEF and netlist kept their MD5 (4859c08c, 429dfd5c). ::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed, 911 s
  figures: period_ns=1.176 setup_slack_ns=0.098162 hold_slack_ns=0.009482

======================================  ==================  ==================
Figure (top)                            Run r51             This run
======================================  ==================  ==================
Standard cells after placement          48,639              48,298
Standard cells, routed                  50,222              49,903
of them setup repair                    5,399               5,674
of them slew and load repair            1,013               425
of them hold repair                     643                 651
Setup at SS / hold at FF (sign-off)     +104.4 / +12.4 ps   +98.2 / +9.5 ps
Limit violations at the ECO stage       9 on 2 nets         0
Top registers' spread at SS (flat)      45.4 ps             33.8 ps
Clock arrival spread, SS / FF (flat)    49.8 / 37.6 ps      43.2 / 34.3 ps
======================================  ==================  ==================

The clock tree stage chose ``BUFx6f BUFx8`` for the corner tile leg here. Flat timing put the partitions
at +0.7 / -10.9 / -5.3 / -24.0 ps from the top's mean at SS and +17.0 / +7.6 / +12.1 / -2.9 ps at FF,
with 0 misses; P3 again early, as in run r51.

The partitions' timing views against flat timing
------------------------------------------------

On this layout the clock trunk was also timed as the ECO stage times it (``flow/top/trunk_offsets.tcl``
on the final database, one corner a session). The top's register mean matched flat timing at SS (359.2
against 359.3 ps). Each partition's mean, its pin's arrival and its view's latency at the pin's slew,
came out earlier than flat timing's: by 5.5, 4.7, 5.6 and 4.6 ps at SS and 4.0, 3.0, 3.7 and 2.1 ps at
FF. The ECO stage adds the means, 5.1 and 3.2 ps (``trunk_view_shortfall``).

The change is kept: it takes 341 cells off the placement and removes the ECO's slew repair here, at a
cost of 6 ps of setup slack that the bar does not need.
