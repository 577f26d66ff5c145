r21: the channels at the inside corner without rows
===================================================

Run r20 overflowed in the notch channel beside P1, because repair buffers in the channel's rows held the
buses of P0 there. This run follows the buses through the four channels that meet at the inside corner
and keeps every buffer out of the places where they meet. Each step below was a full run from the
floorplan through global route on the partition's placed views, judged by the route's congestion report
summed by region and by cuts across the channels that count the routes of each partition and of the key
pins. Clocks are ideal, and every figure is an estimate for the reasons given in r20.

.. image:: pictures/r21_top_corner_channels.png
   :width: 400

Steps
-----

Dropping the rows of the notch channel along the whole vertical arm cleared the channel beside P1, and
the buses of P0 took their buffers in the channel between P0 and P1 and ran over P1 on M7. But the pin
buffers of P1's upper pins landed there too, and 479 routes crossed the 12 um gap between that channel and
the notch channel (P0 277, P1 115), for 269 H tracks of overflow. The rows beside P0 and where the two
channels meet therefore stay, and give the pin buffers of both partitions a place beside their pins.

With rows beside P0 only, repair then put 404 buffers into the 12 x 12 um corner crossing, where every bus
meets. Without rows in the crossing, the buffers of the key pins on the notch's west edge went to the
nearest rows, east of the crossing, and each of those 82 keys crossed the corner twice. The key pin
buffers now stand in a column just inside the corner tile's east edge, in the order of their pins, next
to the ingress registers, so the keys enter the tile from the east. A first try put them all at the
tile's corner, where legalizing spread them along the top rows and drew the keys into the channel under
P1.

The last overflow sat at the east end of the channel under P1, where 51 repair buffers drew the buses of
P0 and P1 into its last few um. Its rows now stop one channel width short of the crossing. Ending the
rows of the channel above P1 in the same way was tried and undone: the buffers of P0 then stood further
west, and 1,588 H tracks overflowed in that channel.

The M5 and M6 straps were also taken out of the rowless channel beside P1 and the crossing, since no cell
there draws current. The router's capacity in those gcells stayed at 27 tracks, so the gain is for the
detailed router and did not change the counts below.

Results
-------

=====================================  ================  ============================  ==============
Overflow (tracks, H and V)             r20               rows dropped beside the arm   this run
=====================================  ================  ============================  ==============
Corner crossing                        7, 37             4, 8                          0, 0
Notch channel near the corner          0, 318            0, 0                          0, 0
Channel above P2 near the corner       0, 0              0, 0                          0, 0
Channel beside P2 near the corner      0, 0              0, 0                          0, 0
Channel under P1 near the corner       not summed        not summed                    0, 0
Whole die                              12, 356           269, 42                       3, 0
Placed WNS, TNS (func)                 +63.5 ps, 0       +95.4 ps, 0                   +67.8 ps, 0
Standard cells placed                  46,788            47,632                        47,890
=====================================  ================  ============================  ==============

From the global-route log of this run::

  overflow: corner crossing                   133.488  136.350  145.476  148.230  gcells H    0 V    0  tracks H     0 V     0  worst 0
  overflow: channel under P1 near corner       61.488  136.350  133.488  148.230  gcells H    0 V    0  tracks H     0 V     0  worst 0
  overflow: whole die                           0.000    0.000  424.440  409.050  gcells H    3 V    0  tracks H     3 V     0  worst 1

A cut across the notch channel just above the crossing now meets 521 routes (P0 206, P1 220, keys 82), and
a cut across the gap between the channel above P1 and the notch channel meets 294, of which 227 are P0's.
The placed top passed the floorplan check (36 checks then) and the early sign-off run (lock, placement,
sdc, constrained, exceptions), and its shift mode had +553.8 ps of setup and +33.8 ps of hold slack.

Open points
-----------

Three horizontal tracks still overflowed, one in each of three gcells where the channel above P1 meets the
notch channel. Two routes of a P3 result bus ran on M2 for 10 and 72 um along the bottom edge of the
channel under the horizontal arm, although M2 is taken out of every channel, so DR-3's check that no P3
net runs on M2 beyond a short stub failed in this run. The run before it, with the same channels, had no
such run over 1.2 um. The clock net is left out of that check, since it is one net to every register
until the tree is built. The regions of the summary were four when r20 ran, and the channel under P1 near
the corner was added in this run, after the overflow had moved there.
