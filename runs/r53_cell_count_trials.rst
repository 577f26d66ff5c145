r53: trials on the top's cell count
===================================

Release 1.1's top held 49,308 standard cells, and the next release must stay within 1% of it (49,800).
In release 1.1 the clock tree stage's setup repair removed 870 of the placement's repair buffers (752
``rebuffer`` and 113 ``load_slew`` cells, by the names in the DEFs of stages 8 and 9 of run r48); with
the same placement, that repair removed none in runs r49 and r51. Its table in run r48 shows a
buffering pass that took out 859 buffers and was kept; in the other runs the same pass was taken back.
The repair's choice follows its own estimate of the gain, and no setting of this flow turns it.

Trials
------

Each is the clock tree stage alone, or the top from the clock tree stage to GDS, in scratch builds.

=====================================================  ================  ===============================
Trial                                                  Top cells         Result
=====================================================  ================  ===============================
A. After the setup repair, a repair of the unbuffer    (clock tree       "No setup violations found":
   kind alone (``-sequence unbuffer``)                 stage only)       nothing removed
B. After the setup repair, ``repair_timing             (clock tree       0 buffers removed; its hold
   -recover_power 100``                                stage only)       repair added 120 buffers more
C. The placement's ``rebuffer`` cells removed before   (clock tree       5,306 buffers removed, setup
   the setup repair                                    stage only)       WNS -25,061 ps: stopped
D. Setup margin 0 in the clock tree stage, not 10 ps   50,149            ECO setup +90.0 ps
E. As D, with the placement's noise cures off          49,973            ECO setup +91.8 ps
   (run r52)
=====================================================  ================  ===============================

None reaches 49,800. Trial C's removal took out buffers that global placement's timing-driven repair
had put on long and high-fanout nets as well, and was not pursued. Trials D and E leave more setup
repair at global routing and fewer at the tree, and end with less slack.

Best figures
------------

Run r52 (noise cures off, margins as before) holds 49,903 cells, and runs r55 and later build on it.
What limits the count is the setup repair: 5,674 cells against release 1.1's 4,763, where release 1.1's
clock tree stage removed 870 buffers that later runs keep. The hold repair cells (626 to 652) stay far
within the bar of 3,780.
