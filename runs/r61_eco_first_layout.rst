r61: the first ECO layout
=========================

The ECO stages (``flow/eco/1_import.tcl`` to ``4_hold_eco.tcl``) ran on release 1.1.1's routed top with
the cone comparison of run r60, and a partial sign-off (``--only slack,electrical,clocks,parasitics,
corners,frozen,equiv,goals``) judged the result.

Import
------

The edit list added 81 registers and 403 gates (484 cells), reconnected six release register inputs and
removed 23 gates that then drove nothing (6 AO32, 5 OA332, 6 OA331, 2 OA22, 3 INV and one OAI21). Two
placement passes placed every new cell, and legalization moved 36 new cells by up to 8.5 um, since the
rows beside ``lfe_config`` were full::

  eco: placement pass 1 placed 254 cells, 230 left
  eco: placement pass 2 placed 230 cells, 0 left
  eco: 131 free leaves of core_clk
  eco: 484 cells added, 23 removed, 0 release cells moved, 732 nets touched

Twelve free leaves of ``core_clk`` took the new registers (eight at most each), and thirteen chains took
six each and chain 10 three (chains 6 and 15 none), with scan links of up to 68.6 um. The incremental route of the 732 touched
nets ended with 0 violations in five passes.

Faults found
------------

* The slow corner's timing on the sign-off extraction read setup WNS -323.1 ps in the functional mode at
  the outputs ``res_valid[3:0]`` and ``key_ready``. The cone copy had hung the marks' reset gating on the
  root net of the core's synchronized reset, the output of the kept bypass cell, which then drove 153
  loads with a slew of 1,053 ps. The ECO's setup stage repairs the touched nets and buffered it with
  three cells. It also resized seven new cells.
* The setup stage stopped after repair (``dbInst_setDoNotTouch: the object was destroyed``): it held the
  release's cells before it took the fillers out. It now takes them out first.
* Sign-off's parasitics check failed at every corner: ``242 of 51326 loaded nets have no or partial
  parasitics``. The new registers had been created under their plain names, with unescaped brackets,
  while the database holds the release's names escaped (``u_config.cross_rdata\[0\]``), so the readers of
  the DEF took the brackets for bus bits and lost every net on those registers. Names are now escaped as
  the database holds them.
* The frozen check failed: the 23 removed gates count as placement changes and must be listed under
  ``except``, and ``eco_hw_*`` matched no change, since added cells are not changes of placement, which
  the check also fails. The new registers are the only added cells that the clock tree item counts.

Slack (36 of 36 items), electrical, corners and equivalence (6 of 6, functional mode) passed on this
layout. Equivalence compared the ECO netlist with the patched RTL's synthesized netlist.
