r03: top placement and global route on the first top netlist
============================================================

The first synthesized top (commit 48f33d4 at ``QUEUE_DEPTH`` 16) was placed and globally routed with the
partition's own views, written from its placed database. The three control units (``lfe_directory``,
``lfe_config``, ``lfe_rebalancer``) were not written yet, so stand-ins of about 3,600 cells with the
same ports took their place. Every figure here is an estimate for that reason, and because the views
rest on the typical-only SRAM timing.

.. image:: pictures/r03_top_second_channel.png
   :width: 400

Results
-------

=============================================  =====================  ==========================
Figure (slow corner, func, ideal clocks)       First floorplan        Second channel under arm
=============================================  =====================  ==========================
Standard cells placed, without taps            38,383                 38,282
WNS, TNS at placement                          +119.4 ps, 0           +99.5 ps, 0
WNS on the global routes                       +70.7 ps               +101.8 ps
Hold WNS at placement                          +33.1 ps               +35.0 ps
Overflow, channel above P2 near the corner     577 H                  0
Overflow, corner crossing                      93 H, 56 V             10 V
Overflow, whole die                            717 H, 87 V            10 H, 13 V
=============================================  =====================  ==========================

From the global-route logs of the two runs::

  overflow: channel above P2 near corner      139.428  118.800  211.428  130.680  gcells H  405 V    0  tracks H   577 V     0  worst 4
  overflow: whole die                           0.000    0.000  406.296  380.160  gcells H  509 V   62  tracks H   717 V    87  worst 4

  overflow: corner crossing                   127.440  130.680  139.428  142.560  gcells H    0 V    9  tracks H     0 V    10  worst 2
  overflow: whole die                           0.000    0.000  406.296  392.040  gcells H    9 V   12  tracks H    10 V    13  worst 2

Diagnosis
---------

In the very first attempt the placer spread about 15,000 of the top's 38,242 cells into the 12 um
channels, and global routing overflowed by 33,301 H and 7,463 V tracks. The top's cells fill only about
49% of the corner tile's rows, so the channels were free space to the placer. Soft blockages over the
channels, which still allow buffers, and a placement density of 0.62 kept the logic in the corner tile.

With the logic in place, the channel above P2 still overflowed by 577 horizontal tracks on the first
floorplan, as the plan foresaw, so the second 12 um channel was opened under the horizontal arm, and the
P3 buses split between the two. That cut the overflow to 10 vertical tracks at the corner crossing,
which is not yet zero.

The worst placed paths were ``scan_en`` and ``scan_in`` into the far partitions and the credit counters
of the crossbar, all with slack.

What followed
-------------

The second channel is kept. The remaining 10 tracks at the corner crossing are open (DR-3). Not run:
clock tree, scan at the top, detailed routing and every sign-off check.
