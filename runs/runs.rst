Runs
====

Each run that decided something has a record beside this table. Timing is at the slow corner with 5%
OCV and 10% on the SRAMs. Until the clock tree is built, clocks are ideal and hold is an estimate.
Figures through the SRAMs, whose Liberty views are typical only, are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area
   * - r01
     - partition, f87d361
     - detailed placement
     - +85.7
     - 0
     - +9.8
     - not routed
     - not run
     - core 123.1 x 114.5 um, 12,975 cells
   * - r02
     - top on stand-ins, 3c72fc3
     - global route
     - -81.3 (first), -84.7 (second channel)
     - -634.8, -726.6
     - not run
     - 1,779 H 276 V (first), 5 (second)
     - not run
     - 444.0 x 413.4 um box
   * - r03
     - top, 48f33d4, control on stand-ins
     - global route
     - +70.7 (first), +101.8 (second channel)
     - 0, 0
     - +33.1, +35.0
     - 717 H 87 V (first), 10 H 13 V (second)
     - not run
     - 406.3 x 392.0 um box (second), 38,282 cells
   * - r10
     - partition, cd9b24e with the stages of this commit
     - GDS and full sign-off
     - +130.6 (func, SS)
     - 0
     - +8.7 (FF)
     - 0
     - 0 router, 0 deck (13,362 markers in rules that stock blocks also break)
     - die 133.5 x 124.5 um, 19,591 cells
   * - r11
     - partition IR fed at the top's M7 crossings, on r10
     - sign-off power and IR
     - not run
     - not run
     - not run
     - not run
     - not run
     - VDD 0.378%, VSS 0.366% (limit 0.7%)
   * - r12
     - partition, 0f2a593, layout of r10
     - full sign-off, SIGNOFF PASS
     - +130.6 (func, SS)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - die 133.5 x 124.5 um, 19,591 cells
   * - r20
     - top, real netlist on the placed partition views
     - global route
     - +63.5
     - 0
     - +27.3
     - 7 H 37 V (corner crossing), 318 V (notch channel), 12 H 356 V (die)
     - not run
     - 424.440 x 409.050 um box, 46,788 cells
   * - r21
     - top, channels at the inside corner without rows
     - global route
     - +67.8 (placed), +82.7 (global route)
     - 0
     - +48.6
     - 0 at the corner, 3 H (die)
     - not run
     - 424.440 x 409.050 um box, 47,890 cells
   * - r22
     - top, on the routed partition views
     - GDS
     - +64.9 (placed), +45.3 (routed, flow extraction)
     - 0
     - +3.0 (fast, routed)
     - 1 V (one gcell at the corner), 5 H 1 V (die)
     - 0 router, 0 antenna
     - 424.440 x 409.398 um box, L 100,974 um2, 53,703 cells
   * - r23
     - top ECO on r22's filled database
     - GDS, timing sign-off
     - +48.8 (func, SS, sign-off)
     - 0
     - +6.1 (FF, both modes, sign-off)
     - not rerun (ECO nets only)
     - 0 router, 0 antenna; deck not run
     - 53,715 cells
   * - r24
     - top, first full sign-off, on r22
     - full sign-off, SIGNOFF FAIL
     - +48.8 (func, SS)
     - 0
     - +6.1 (func, FF); -32.7 (shift, SS)
     - --
     - 2,057,043 deck markers on a GDS with P2 and P3 misplaced
     - 53,703 cells, die 424.4 x 409.4 um
   * - r30
     - top IR fed from the bumps, on the routed top of r22
     - sign-off power and IR
     - not run
     - not run
     - not run
     - not run
     - not run
     - VDD 1.495%, VSS 1.526% (limit 1.7%); 1.134% and 1.174% with the M7 pitch proposed there, not built
   * - r31
     - top, 253832f: shared procedures, test pins at placement, hold in both modes
     - global route
     - +55.3
     - 0
     - +10.8 (FF, func and shift)
     - 2 H (die), 0 at the corner
     - not run
     - 53,951 cells
   * - r32
     - top, d4efeb1: M7 straps at 20.8 um; partition IR sources by rail
     - global route; partition power and IR
     - +28.7
     - 0
     - +10.8 (FF, func and shift)
     - 3 H (die), 0 at the corner
     - not run
     - 53,870 cells; partition VDD 0.333%, VSS 0.328%
   * - r33
     - top, clock trunk in three attempts, on the r22 floorplan
     - GDS (flow), ECO
     - +70.3 (flow, routed)
     - 0
     - +6.4 (flow, routed)
     - 0 at the corner
     - not run
     - 53,321 cells; partitions within 14.8 ps of the top's mean at SS and FF
   * - r34
     - partition, 51d77ac: layout of r10, sources by rail at the new M7 pitch
     - full sign-off, SIGNOFF PASS, recorded
     - +130.6 (func, SS)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - die 133.5 x 124.5 um, 19,591 cells; IR VDD 0.333%, VSS 0.328%
   * - r35
     - partition, 2e6e770: M5 open on the pin edge; final views and sources
     - full sign-off, SIGNOFF PASS, recorded
     - +140.5 (func, SS)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - die 133.5 x 124.5 um, 19,592 cells; IR VDD 0.286%, VSS 0.275%
   * - r36
     - top, b089601: all changes of r31 to r35, M8 and M9 doubled, ECO hold margin
     - GDS, ECO
     - +86.6 (flow, after the ECO)
     - 0
     - +13.7 (flow, FF, both modes)
     - 0 (die and corner)
     - 0 router, 0 antenna, 0 fill
     - 173,765 um2 box, 56,116 cells
   * - r37
     - top IR at six bump origins, on r36 (and on its first pass)
     - sign-off power and IR
     - not run
     - not run
     - not run
     - not run
     - not run
     - worst VSS 1.610% at (7, 7) um (limit 1.7%); 2.461% with M8 and M9 of the first pass
   * - r38
     - top, final layout of r36: whole sign-off, killed for memory; timing, power and IR again
     - sign-off, no verdict
     - +100.0 (func, SS)
     - 0
     - +12.8 (FF, both modes)
     - --
     - not reached
     - IR VDD 1.254%, VSS 1.610% at (7, 7) um
   * - r39
     - top, b512134: whole sign-off of the final layout, second attempt
     - sign-off, stopped at 1,960 s
     - +100.0 (func, SS)
     - 0
     - +12.8 (FF, both modes)
     - --
     - not reached; LVS passes
     - 56,116 cells
   * - r40
     - both levels from a clean checkout of dad6991; hand-off views
     - GDS, partition SIGNOFF PASS, views read back
     - +140.5 (partition, func, SS)
     - 0
     - +6.1 (partition, FF)
     - 0 (as r35 and r36)
     - 0 (partition)
     - DEF and netlists byte-identical to r35 and r36
   * - r41
     - top, 6e09ce1: the figures-giving checks with --record, on the layout of r36
     - sign-off, partial, recorded
     - +100.0 (func, SS)
     - 0
     - +12.8 (FF, both modes)
     - --
     - not run
     - 56,116 cells; 84.0 mW
   * - r42
     - both levels, release run from a clean checkout of 18a0ccf
     - GDS, SIGNOFF PASS at both levels under the release bars; own checks pass
     - +140.5 (partition), +100.0 (top), func, SS
     - 0
     - +6.1 (partition), +12.8 (top), FF, both modes
     - 0 (die and corner)
     - 0 judged (deck on sampled windows; rules that stock blocks break not judged); LVS 0 opens, 0 shorts
     - die 16,615 and 173,765 um2; 19,592 and 56,116 cells; IR 0.286% and 1.610%
   * - r43
     - both levels, release 1.0.1 run on b2d0e01, layouts of r42
     - GDS, SIGNOFF PASS at both levels under the release bars; own checks pass
     - +140.5 (partition), +100.0 (top), func, SS
     - 0
     - +6.1 (partition), +12.8 (top), FF, both modes
     - 0 (die and corner)
     - 0 judged (deck on sampled windows; rules that stock blocks break not judged); LVS 0 opens, 0 shorts
     - as r42; mutants 30 of 30 and 20 of 20 at both levels
   * - r44
     - both levels, b2d0e01, hold repair census of the layouts of r42 and r43
     - census at FF in both modes; no layout change
     - --
     - --
     - +6.1 (partition), +12.8 (top), FF
     - --
     - --
     - hold cells 1,975 and 7,559; 74% of the top's scan links cross leaves
   * - r45
     - both levels, the flow's hold and setup against sign-off's on the layouts of r42 and r43
     - timing only; no layout change
     - +94.5 against +100.0 (top, SS, new procedure)
     - --
     - within 0.4 of sign-off on the worst ends (new procedure), up to 21.4 better before
     - --
     - --
     - --
   * - r46
     - both levels, e681ba0, scan order after the tree, hold buffers, ECOs one corner at a time
     - GDS; sign-off slack and electrical pass
     - +137.7 (partition), +92.5 (top), func, SS
     - 0
     - +7.5 (partition), +9.2 (top), FF, both modes
     - 0 (die and corner)
     - 0 router violations
     - 18,164 and 49,308 cells; hold cells 531 and 490
   * - r47
     - both levels, e681ba0, make signoff --record from a clean checkout, layouts of r46
     - GDS, SIGNOFF PASS at both levels, figures recorded; own checks as in the record
     - +137.7 (partition), +92.5 (top), func, SS
     - 0
     - +7.5 (partition), +9.2 (top), FF, both modes
     - 0 (die and corner)
     - 0 judged (deck on sampled windows); LVS 0 opens, 0 shorts
     - die 16,615 and 173,765 um2; 18,164 and 49,308 cells; IR 0.345% and 1.515%
   * - r48
     - both levels, 6041372, release 1.1: make signoff --release from a clean checkout, layouts of r46
     - GDS, SIGNOFF PASS at both levels under the release bars; hand-off and own checks as in the record
     - +137.7 (partition), +92.5 (top), func, SS
     - 0
     - +7.5 (partition), +9.2 (top), FF, both modes
     - 0 (die and corner)
     - 0 judged (deck on sampled windows); LVS 0 opens, 0 shorts
     - as r47; mutants 30 of 30 and 20 of 20 at both levels
   * - r49
     - top, trial of a third delay cell in the clock trunk's corner tile leg on 8b47c64 (not committed)
     - GDS; sign-off slack, electrical and clocks pass; flat timing
     - +100.7 (top), func, SS
     - 0
     - +12.8 (top), FF, both modes
     - not judged
     - not run
     - 52,766 cells (ECO slew repair over the whole design); partition means -6.9 to +9.7 ps at SS
   * - r50
     - top, ECO limited to the nets over a limit, on r49's filled layout (scratch)
     - ECO stage; 0 router, antenna and fill violations
     - +110.8 (top, ECO's reading), func, SS
     - 0
     - not judged
     - not judged
     - not run
     - 10 cells changed for 9 violations on 2 nets, against 4,173 over the whole design
   * - r51
     - top, corner tile leg chosen in the clock tree stage, on b783c32 (uncommitted)
     - GDS; sign-off slack, electrical and clocks pass; flat timing 0 misses
     - +104.4 (top), func, SS
     - 0
     - +12.4 (top), FF, both modes
     - not judged
     - not run
     - 50,222 cells; partition means -24.4 to +3.8 ps at SS, -8.8 to +14.3 ps at FF; spread 49.8 ps
   * - r52
     - top, placement repair without noise cures (scratch clone)
     - GDS; sign-off slack, electrical and clocks pass; flat timing 0 misses
     - +98.2 (top), func, SS
     - 0
     - +9.5 (top), FF, both modes
     - not judged
     - not run
     - 49,903 cells; spread 43.2 / 34.3 ps; partition views 2 to 6 ps early against flat timing
   * - r53
     - top, trials on the cell count (scratch)
     - clock tree stage, or GDS
     - +90.0 and +91.8 (top, ECO's reading), func, SS
     - 0
     - not judged
     - not judged
     - not run
     - 50,149 and 49,973 cells; no trial under the bar of 49,800
   * - r54
     - top, corner tile leg trimmed in the ECO stage, on r51's layout (uncommitted)
     - GDS; 0 router, antenna and fill violations
     - not judged
     - 0
     - not judged
     - not judged
     - not run
     - ECO's foresight after the trim: worst offset 18.1 ps (ECO's reading, before the view correction)
   * - r55
     - top, delay cells on the P1 to P3 legs, chosen and trimmed leg, at 1c9d376
     - GDS; sign-off slack, electrical and clocks pass; flat timing 0 misses
     - +97.0 (top), func, SS
     - 0
     - +9.8 (top), FF, both modes
     - not judged
     - not run
     - 49,962 cells; partition means -17.6 to -0.9 ps at SS, +3.8 to +17.1 ps at FF; spread 37.2 / 33.4 ps
   * - r56
     - testbench, clocks declared at 0, on b783c32 (uncommitted); make bench-starts
     - bench from four starts in two simulators; mutants at both levels
     - --
     - --
     - --
     - --
     - --
     - 88 runs alike from every start; mutants 30 of 30 and 20 of 20 at both levels
   * - r57
     - both levels, 3143b1e, make signoff --record from a clean checkout
     - GDS, SIGNOFF PASS at both levels, figures recorded; hand-off views stopped (scan tracer), mended in 9c6a784
     - +137.7 (partition), +97.0 (top), func, SS
     - 0
     - +7.5 (partition), +9.8 (top), FF, both modes
     - 0 (die and corner)
     - 0 judged (deck on sampled windows); LVS 0 opens, 0 shorts
     - 18,164 and 49,962 cells; IR 0.345% and 1.482%; spread 37.2 / 33.4 ps
   * - r58
     - both levels, 9c6a784, release 1.1.1: make signoff --release from a clean checkout, layouts of r55 and r57
     - GDS, SIGNOFF PASS at both levels under the release bars; hand-off and own checks pass
     - +137.7 (partition), +97.0 (top), func, SS
     - 0
     - +7.5 (partition), +9.8 (top), FF, both modes
     - 0 (die and corner)
     - 0 judged (deck on sampled windows); LVS 0 opens, 0 shorts
     - as r57; mutants 30 of 30 and 20 of 20 at both levels
   * - r59
     - both levels, 7c7d42a, the router's noise-cure setting moved into tools/
     - GDS of both levels rebuilt from stage 1
     - as r57
     - 0
     - as r57
     - as r57
     - not run
     - DEF and netlist checksums of release 1.1.1 kept at both levels
   * - r60
     - ECO cone comparison, three forms of the RTL change (uncommitted)
     - edit lists written
     - --
     - --
     - --
     - --
     - --
     - 713, 596 and 487 cells to add against budgets of 397, 324 and 316
   * - r61
     - ECO top, first layout (uncommitted)
     - GDS; sign-off slack, electrical, equiv pass; parasitics and frozen fail
     - +92.9, func, SS
     - 0
     - +7.8, FF, both modes
     - not judged
     - 0 router violations; deck not run
     - 484 cells added, 23 removed; 242 nets lost to unescaped names
   * - r62
     - ECO top, a42ae93
     - GDS; sign-off of every check but DRC: 28 pass, goals fail (cell budget), no record yet
     - +92.9, func, SS
     - 0
     - +7.8, FF, both modes
     - not judged (incremental route)
     - deck not run; LVS 0 opens, 0 shorts
     - 50,426 cells, 487 added; IR 1.141 / 1.488%; spread 37.6 / 33.1 ps
   * - r63
     - all three, a42ae93, make signoff --record from a clean checkout
     - stopped by the machine's shutdown during the ECO top's sign-off; partition and top SIGNOFF PASS
     - as r57
     - 0
     - as r57
     - as r57
     - top 0 judged (3,738 s); ECO top not reached
     - no figures committed; report lost
   * - r64
     - all three, 518f6f9, make signoff --record from a clean checkout
     - GDS; SIGNOFF PASS partition and top; ECO top SIGNOFF OPEN (cell budget); ECO figures recorded
     - +137.7 (partition), +97.0 (top), +92.9 (ECO top), func, SS
     - 0
     - +7.5, +9.8, +7.8 (ECO top), FF, both modes
     - as r57
     - 0 judged at all three; LVS 0 opens, 0 shorts
     - layouts byte for byte those of r57 and r62; ECO 487 cells added against 316
   * - r65
     - all three, 13700d6, make signoff --release, three sign-off runs side by side
     - partition and top SIGNOFF PASS under the release bars; ECO top's run killed out of memory
     - as r64
     - 0
     - as r64
     - as r57
     - partition and top 0 judged; LVS 0 opens, 0 shorts
     - release not complete: no verdict for the ECO top
   * - r66
     - next-hop access ECO top, 42ca31e to a393a83, on the high-water top
     - GDS; cone trials; a first sign-off that failed levels (no partition run on the machine)
     - +92.2 (flow, func, SS)
     - 0
     - +7.8 (flow, FF, both modes)
     - as r57
     - 0 router; 28 checks passed, DRC among them
     - 306 cells added, 208 removed, 24 nets' loads moved; 1,283 gates when every cone is copied
   * - r67
     - next-hop access ECO top, a393a83, signoff --record
     - SIGNOFF OPEN (cell budget); figures recorded
     - +92.6 (func, SS)
     - 0
     - +7.8 (FF, both modes)
     - as r57
     - 0 judged; LVS 0 opens, 0 shorts
     - 50,524 cells; IR 1.142 / 1.490%
   * - r68
     - next-hop access ECO top, 8e79fed, signoff --release; four layouts rebuilt in a fresh clone
     - SIGNOFF FAIL on the listed cell budget alone (30 checks pass, the record among them)
     - +92.6 (func, SS)
     - 0
     - +7.8 (FF, both modes)
     - as r57
     - 0 judged; LVS 0 opens, 0 shorts
     - layouts byte for byte those of r64 and r66; checks-eco passes
