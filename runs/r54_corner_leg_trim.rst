r54: the corner tile leg trimmed on the routed wires
====================================================

Run r51 showed that the placement estimate cannot foresee a partition leg's routed delay to better than
about 12 ps, while the release allows 20 ps between a partition's register mean and the top's.

Change
------

The top's ECO stage (``flow/top/13_eco.tcl``) times the trunk on the filled database's sign-off
extraction before any edit: the slow corner in its own session, the fast corner in a second session that
it starts (``flow/top/trunk_offsets.tcl``), one corner a session as everywhere in the ECO stages. Each
candidate leg of the clock tree stage (``reports/9_corner_leg.txt``) is then foreseen from these
offsets less its difference in the top's mean from the leg as built, and the best replaces the leg when
it gains at least 2 ps (``trunk_trim_least``). The new cells take the old leg's place and are legalized,
routed and filled with the ECO's other edits, and setup is judged again after the trim.

Run
---

``make gds-top THREADS=6`` from the clock tree stage on, with the changes of run r51; the layout up to
fill is that of run r51. The stage read::

  eco: trunk as built, corner tile leg BUFx6f_ASAP7_75t_SL,BUFx6f_ASAP7_75t_SL,BUFx8_ASAP7_75t_SL,
    partitions from the top's mean -3.3/-12.0/-12.9/-29.8 ps slow, +10.5/+4.2/+3.2/-9.6 ps fast
  eco: trunk, worst offset 29.8 ps as built, 18.1 ps foreseen with the leg
    BUFx6f_ASAP7_75t_SL,BUFx8_ASAP7_75t_SL, which replaces it
  eco: clock_trunk_corner_delay_3 removed (BUFx8_ASAP7_75t_SL), corner tile leg trimmed
  eco: clock_trunk_corner_delay_2 resized (BUFx6f_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL), corner tile leg trimmed

The trim was routed with 0 router, antenna and fill violations. The layout was not judged by sign-off.

Diagnosis
---------

Against flat timing of the same routed layout (run r51: +3.8 / -10.3 / -6.5 / -24.4 ps at SS, +14.3 /
+2.7 / +5.3 / -8.8 ps at FF), the ECO's reading put every partition earlier, by 1.7 to 7.1 ps at SS and
up to 3.8 ps at FF. Run r52 traced this to the partitions' timing views, which the ECO reads and flat
timing does not, and the ECO now adds their shortfall.

With that, the best leg foresaw a worst offset of about 18 ps, because P0's mean lay 24 to 27 ps after
P3's at each corner and every partition lay 11 to 16 ps later at FF than at SS: no leg on the corner
tile centres both. Over runs r48, r49 and r51, P0's leg came out 9 to 13 ps later than P1's and P2's and
13 to 26 ps later than P3's, as the mean of both corners. The next run gives P1, P2 and P3 one SLVT delay
cell each at the root (run r55).
