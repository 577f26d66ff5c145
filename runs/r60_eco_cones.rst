r60: comparing and copying the patched cones
============================================

The ECO's first step synthesizes the patched RTL with the release's script and compares it with the
release. This run decided how the comparison works and how the RTL change is written.

Structure does not serve
------------------------

Synthesis of the first form of the patch (the region decoded ahead of the directory region, as the
specification's register order suggests) gave 42,019 cells against the release's 41,754. A structural
comparison of the two synthesized netlists, register by register with buffers and inverter pairs seen
through, found 8,129 of 12,977 register inputs built differently, in every unit of the top: for example
``u_mgmt_port.cross_address[0]``, whose cone changed an OR4 into an OR2 and an OR5 with no change of
function. Synthesis rebuilds the whole flat top for any change, so a structural comparison would copy
most of the top.

``scripts/eco_cones.py`` therefore compares by function, with the routed database's netlist and not the
synthesized one as the reference. Inputs with the same structure are unchanged. Inputs whose values over
2,048 shared random patterns differ are changed. Every other input goes to the SMT solver (Z3, ten
sessions), which on the first form proved 9,304 equal and found 49 changed that the patterns had missed,
since they differ only at the region's address decode. That run took 2 minutes 47 seconds.

Three forms of the RTL change
-----------------------------

=====================================================  ==========  ===============  =============  =======
Form of the patch                                      Synthesis   Release inputs   Cells to add   Budget
                                                       increase    reconnected      (gates + regs)
=====================================================  ==========  ===============  =============  =======
Region decoded ahead of the directory region           265         52               632 + 81       397
Region decoded last, ahead of the unmapped case        216         6                515 + 81       324
Decode as released, answer merged into the result      211         6                403 + 81       316
=====================================================  ==========  ===============  =============  =======

In the first form every register that the decode reaches changed, since the new region register takes
part in the priority of the regions (the state machine, ``control_hold``, the row stage gates and 52 in
all). In the second only ``cross_rdata[4:0]`` and ``cross_error`` change, but their whole read mux is
copied (269 gates). In the third, which release 1.2 keeps, the decode stays as released and the marks'
answer is ORed into the result registers, so the copy of ``cross_rdata[4:0]`` takes 93 gates. The marks'
own next state takes 306 gates (3.8 a bit), and 51 of the gates are inverters that turn a proved
complement into a reused net.

The cells to add stay above the budget of 1.5 times the synthesis increase in every form. Synthesis
gains cells for the marks and loses others where it rebuilds the rest of the top: the patched netlist's
own cones of the changed inputs hold 427 gates and 81 registers, more than the copy. The miss is listed
in signoff/pending.

A stop seen
-----------

The first functional comparison, on the first form in one solver session (19 minutes), stopped as the
stage must when anything outside ``lfe_config`` changes::

  eco cones: 17 changed inputs outside the expected registers, first [('port', 'scan_out[0]'), ...]

The scan outputs are tied low in the synthesized netlist and driven by the chains in the layout. They are
now left out of the comparison (``--ignore-port 'scan_out*'``), as the sign-off's equivalence leaves them
out.
