r01: first placement of the partition
=====================================

The first synthesis of ``lfe_partition`` at ``QUEUE_DEPTH`` 16 went through floorplan, grid, scan swap,
global placement, scan stitching and detailed placement (``make flow-partition``, commit f87d361 with the
partition RTL of commit 8850607). Timing is at the slow corner with 5% OCV, 10% on the SRAMs and ideal
clocks, before any clock tree or hold repair.

.. image:: pictures/r01_partition_placed.png
   :width: 400

Results
-------

=================================  ==============================
Figure                             Value
=================================  ==============================
Cells at synthesis                 11,521 (3,891 registers)
Cells placed, without taps         12,975
Taps and end caps                  2,338
SLVT share of placed cells         2.8%
Core                               123.120 x 114.480 um
Setup WNS, TNS                     +85.7 ps, 0
Hold WNS (ideal clocks)            +9.8 ps
Scan chains                        4, of 972 to 973 flip-flops
=================================  ==============================

From the stage logs::

  floorplan: cells 1993.4 um2, SRAMs 5617.9 um2, core 123.120 x 114.480 um, die 127.440 x 118.800 um
  scan swap: 3891 flops swapped, 0 kept plain
  timing: setup WNS 85.7 ps, TNS 0.0 ps, hold WNS 9.8 ps
  cells: 12975 standard cells, 2338 taps, 4 SRAMs, SLVT 2.8%

Diagnosis
---------

The partition is half the size that the plan estimated (25,000 cells), so its core at 54% is 123 x 114 um
rather than 140 x 130 um. The four SRAMs and the two arbiter channels take 107 um of the 123 um width.

The worst setup path is not in the RTL. It starts at the ``scan_en`` input, whose budget leaves 471 ps
of the cycle, and runs through a 340 ps buffer tree to the SE pin of a scan flop (86 ps setup). The
worst register-to-register path has 263 ps of slack (``request_bank[0]`` to ``u_queue_1.count[4]``,
13 cells).

What followed
-------------

On the stand-in top (r02) the far partitions' ``scan_en`` needs about 790 ps outside the partition, so
the partition registers ``scan_en`` at its edge and drives its SE pins from that register. Not run here:
clock tree, hold repair, routing and the sign-off command.
