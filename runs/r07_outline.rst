.. ============================================================================
.. r07_outline.rst - outline attempts at the die area goal
.. ============================================================================

============================================
Run 7: outline attempts at the die area goal
============================================

Run 6 signed off on a die of 2,199.36 x 1,799.28 um (3,957,264 um2), 49.1%
utilized. The locked limits now hold the outline as two goals: a die area of
at most 3,864,000 um2 and an aspect ratio from 1.2 to 1.4. The macro stack
fixes 1,359.38 um of the height, so the band and the four channels had to
lose at least 12 rows at run 6's center column of 600 um, and more to widen
it.

Every attempt is a flow variant (``make groute VARIANT=name``, settings in
flow/variants/), laid out from the frozen netlist on commit d46dd4e to the
trial global route, which now holds back the routing stage's shares (0.30,
0.20, 0.05 and 0.05 on Metal2 to Metal5). Attempts d, e and f1 also went on
through the clock tree to the routing stage's own global route
(``make groute route``), which stops on any overflow. Each attempt's width
is the widest that the area goal leaves at its height. Nets per mouth come
from scripts/channel_report.py on the trial route's guides; use is the share
of the mouth's usable Metal3 and Metal5 tracks.

1. Attempts
===========

Attempt a sized the channels from the nets that crossed each mouth in run 6's
routing-stage global route (at most 233 and 129) at 4.17 nets per um: 17
rows between pin edges. Its trial route overflowed by 59 tracks, all at the
mouths of rows 3/4 and 1/2, at 87% use. The mouths limit it.

Attempt b kept run 6's channels and cut the band from 40 rows to the 30 that
its 124,745 um2 of cells need at 50%, with the side pins in three slots
every two tracks (Metal3 on even tracks, Metal5 on every track). It
overflowed by 328 tracks in the band at the west edge of the center column,
where up to 517 nets cross the band horizontally (the through bus's 257
among them) against 472 usable tracks, and the band's nets spilled into the
row 0 channels (184 and 177 nets across their 158 usable tracks). The band's
horizontal routing limits it, not its cells.

Attempt c is attempt a's outline with channel trees. In run 6, and in
attempt a, a net that fed a channel crossed its mouth up to 11 times: the
synthesis buffers and the repair buffers of its branches stood in the center
column. Channel trees remove the synthesis buffers, root every net that
loads a channel at that channel's mouth, and give each tie load its own tie
cell. Attempt a's 175 to 181 distinct drivers per mouth then cross at most
205 times (77%), and the trial route has no overflow.

Attempts d and e took the channels down to 14 and 15 rows, with row 0 at 8
rows. At 14 rows the mouths reached 101% and the routing stage overflowed by
183 tracks. At 15 rows the routing stage left 3 tracks at the inner corner of
the east row 0 channel, where bank 7's pin edge meets the mouth (98%).
Attempt f1 combined 16-row channels with a band of 36 rows and attempt b's
pins. Its band overflowed by 5 tracks at the east edge of the center column,
and the band's nets again spilled into the row 0 channels (166 nets, 132%).

The frozen outline (variant g, the same settings as the main flow) takes
channels of 16 and 8 rows and keeps the band at 40 rows and the side pins of
the plan. It has no overflow in either global route, and its detailed route
is clean. Its worst mouths are the east rows 5/6 (230 nets, 91%) and the
east row 0 (115 nets, 91%).

.. table:: Outline attempts

   ======= ============= ===================== ============= ========= ========= ============ ============ ======== ======== ========
   Attempt Band and      Die (um)              Channel trees Overflow, Overflow, Worst mouth  Worst row 0  clk WNS  txclk    Center
           channels                                          trial     routing   between pin  mouth        placed   WNS      column
           (rows)                                                      stage     edges                     (ns)     (ns)     density
   ======= ============= ===================== ============= ========= ========= ============ ============ ======== ======== ========
   a       40, 17, 10    2,188.80 x 1,765.26   no            59        n/r       233, 87%     133, 84%     +0.195   +2.638   61.4%
   b       30, 20, 10    2,193.60 x 1,761.48   no            328       n/r       245, 78%     184, 117%    +0.140   +2.578   59.6%
   c       40, 17, 10    2,188.80 x 1,765.26   yes           0         n/r       205, 77%     119, 76%     +0.308   +2.623   60.9%
   d       40, 14, 8     2,241.60 x 1,723.68   yes           166       183       222, 101%    116, 92%     +0.133   +2.624   57.6%
   e       40, 15, 8     2,226.72 x 1,735.02   yes           2         3         207, 88%     123, 98%     +0.472   +2.631   58.3%
   f1      36, 16, 8     2,231.52 x 1,731.24   yes           2         5         204, 81%     166, 132%    +0.393   +2.617   57.5%
   frozen  40, 16, 8     2,212.32 x 1,746.36   yes           0         0         230, 91%     115, 91%     +0.270   +2.622   59.3%
   ======= ============= ===================== ============= ========= ========= ============ ============ ======== ======== ========

n/r: not run. The band's density was 37% to 38% at 40 rows, 41% at 36 rows
and 51% at 30 rows; the through bus (txclk) kept over 2.5 ns of slack in
every attempt, so neither its hop across the die nor the band's cells
limited any outline.

2. Choice
=========

The frozen outline is the smallest stack that both global routes take
without overflow, and the area goal then leaves a center column of
613.20 um, 13.2 um wider than run 6's. Its die of 2,212.32 x 1,746.36 um is
3,863,507 um2 at an aspect ratio of 1.267. Attempt e would have widened the
center column by 14.4 um more, but left overflow at the east row 0 mouth.

The first grid on the new height put the last switched TopMetal2 pair into
the north supply taps, and the router's final check found 67 shorted TopVia2
cuts there. The switched pairs now start at 180 um instead of 200 um, and the
grid stage stops on any TopMetal2 strap within 5 um of a tap (seen to stop
at 200 um). Variants d, e and f1, whose cores are lower, start them at
160 um.

3. Not checked
==============

The attempts were judged at global route with placed timing only; none but
the frozen outline was routed in detail or signed off. The nets per mouth
count every guide on a horizontal layer whose middle lies inside the
channel's height, so a buffer standing just outside a mouth counts its net
on the other side.
