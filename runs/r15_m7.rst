.. ============================================================================
.. r15_m7.rst - seven-macro derivative, release 3.0
.. ============================================================================

=============================================
Run 15: seven-macro derivative, release 3.0
=============================================

Release 3.0 moves release 2.0's coefficient store from fourteen 512x64
macros into seven RM_IHPSG13_1P_1024x64_c2_bm_bist, two coefficient slices
to a macro, and lays the block out anew on an outline sized again for 52%
utilization (Sesia-VEC implementation specification, section 15). The
macros take 12% less area, so the die could shrink, but each macro is now
read twice a tone and its read is 0.86 ns slower at the slow corner. The
capture registers are therefore clocked 0.30 to 0.50 ns late by two delay
cells behind each capture clock gate. Function, ports, pin order, clocks,
throughput, latency and the power and IR limits are release 2.0's, and the
level is sesia_vec_m7 with its own locked limits (die area at most
3,520,000 um2, aspect ratio 1.2 to 1.4).

1. Build
========

The sources are release 2.0's (``make lp-src``) with derivative/m7/rtl.patch
on top, which ``make m7-src`` applies to a copy under build/m7/src. The copy's
model waits 22,000 cycles after a BIST start, so its cases are written again
there. ``make m7-final`` runs synthesis and the release flow with release
2.0's settings and the derivative's (derivative/m7/settings.tcl) to the merged
GDS, and ``make m7-signoff`` runs the whole sign-off and the derivative's own
checks (``make m7-own``). The commits of the derivative before this run are
listed below.

.. table:: Commits of the derivative

   ======= ===============================================================
   Commit  Content
   ======= ===============================================================
   032a0f6 Plan (specification section 15)
   74c272e RTL patch, synthesis (make m7-src, m7-synth)
   e2ce9f8 Design review, DR-66 to DR-68
   cb22695 Layout with the capture clock offset (make m7-final)
   dde377a Benches of the derivative and the store fault
   3f002b9 Capture registers kept off the scan chains' ends (DR-66)
   8042621 Property proof of the write queue (make m7-queue-proof)
   48271ce Sign-off configuration, own checks, release targets and CI
   7e80e82 DR-67's check named, the plan's die area corrected
   96b9550 Port buffers beside their pins and a txclk root (final layout)
   ======= ===============================================================

The derivative's settings reach the flow through variables whose defaults
keep releases 1.0 to 2.0 as they were. A clean checkout of 3f002b9 built the
final files of releases 1.0 to 2.0 in 716 s (``make final eco1-final
eco2-final eco3-final grade133-final lp-final``), and a clean checkout of the
release commit 0373b57 built them again in 646 s. All 18 hashes of both
equal those of runs 9 to 14 (the record of run 14, section 7).

2. Trial layouts
================

Ideas were judged on the trial global route of the placed design, on the
tree stage's estimates and then on the routed and extracted layout. The
problems found and their fixes are listed below in the order in which they
were met.

.. table:: Layout problems and fixes

   ==================================================== ======================================================
   Problem, read on the trial layouts                   Fix (setting or hook)
   ==================================================== ======================================================
   With banks 4 to 6 in the east rows 0, 1 and 3, the   Metal3 and Metal5 shares lowered to 0.10 and 0.0
   trial route overflowed by 146 tracks, the east lower (trial route 3 tracks, routing stage 10, at strap via
   mouth at 96% at release 2.0's shares                 stacks in the east lower channel), then bank 5 turned
                                                        to R0 in row 2 and row 1 left empty, so that banks 4
                                                        and 5 read into an open area of 789 x 420 um
   Six clock pins over 150 ps: the txclk root drove     Tree buffers at most 400 um apart, and the first tree
   four buffers up to 900 um away (208 ps), and a       buffer of each of the 58 group gates moved beside it
   pass-2 gate drove 125 um of wire (184 ps)            (worst tree pin 124 ps)
   One vertical Metal2 edge over capacity at bank 5's   Metal2 share 0.25
   east corner in the routing stage
   One delay cell behind a capture gate gave 0.216 ns,  Two sg13g2_dlygate4sd1_1 behind each of the 14
   under the window                                     capture gates. A dlygate4sd2_1 with a buf_4 read
                                                        0.435 ns on the estimate and was not kept
   Twelve capture registers first or last in chains 0,  The stitching keeps the capture pattern off both ends
   1 and 13 to 17, on scan port paths (DR-66)           of every chain (scan_end_exclude), and chain 0 borrows
                                                        its ends from chain 1
   The routing stage stopped on two markers that the    The routing stage clears that marker category before
   tree stage's hold route left in its database         its own global route
   The models of func and shift missed the layout's     Every input port buffer over 200 um from its pin moved
   port timing by up to 58.4 ps at scan_in[14] (limit   to the nearest band site (14, from up to 518.1 um),
   20 ps), and func_off's tx_rst_n arc by 51.7 ps       and txclk got a buf_16 root beside its pin
   (limit 50 ps)                                        (derivative/m7/port_buffers.tcl)
   ==================================================== ======================================================

The chain ends were changed after the review (DR-66), and every stage from the
floorplan ran again. The figures that moved are listed below, on the flow's
own extraction.

.. table:: Layout before and after the chain-end rule

   ============================================== ====================== ======================
   Figure                                         Before                 After (3f002b9)
   ============================================== ====================== ======================
   Capture registers at a chain end               12                     0
   Setup WNS slow, func clk and txclk             +0.449, +1.892 ns      +0.416, +2.036 ns
   Hold WNS fast, func, func_off, shift           +0.080, +0.052, +0.013 +0.081, +0.074, +0.018
   Read setup slow, worst bank                    +0.449 ns (bank 1)     +0.419 ns (bank 3)
   Clock offset slow and fast (read_paths)        0.478, 0.189 ns        0.481, 0.198 ns
   Worst tree pin slew slow (read_paths)          124.0 ps               140.8 ps
   Cell area, utilization                         759,161 um2, 51.8%     760,290 um2, 51.8%
   ============================================== ====================== ======================

The routing stage's global route ends without overflow, the router and the
ECO stage with no violation and no antenna left. The trial route of the placed
design leaves one track on one vertical edge at bank 5's east corner, which
the routing stage's own route does not. A second build from an empty folder
gave the same final files (final DEF f182ea593adbd723, netlist
6219ab3b8e16def2, GDS d07aa59ecd59cfec).

The port buffers are the last change (96b9550). The views' read-back of
section 4.2 failed on the layout above, because the scan_in port buffers stood
in the switched rows above banks 0 and 4, 511 to 518 um from their pins, and
the txclk pin drove two buffers over a 453 um wire. The models carried those
wires as pin loads. The tree stage now moves each such buffer into the band
beside its pin and gives txclk a root of its own there, and the layout was
built again. The figures that moved are listed below, on the flow's own
extraction. Sections 3 to 5 give the final layout, which the clean checkout of
section 7 built again to the same files.

.. table:: Layout before and after the port buffers

   ============================================== ====================== ======================
   Figure                                         Before (3f002b9)       After (96b9550)
   ============================================== ====================== ======================
   Input port buffers over 200 um from their pin  14, up to 518.1 um     0
   txclk root                                     none                   buf_16 beside the pin,
                                                                         loads up to 358.3 um
   Read-back, worst difference, slow_func         -58.4 ps (scan_in[14]) +28.5 ps (rst_n)
   Read-back, worst difference, slow_func_off     +51.7 ps (tx_rst_n)    +28.5 ps (rst_n)
   Models failing the read-back                   7 of 9                 0 of 9
   Setup WNS slow, func clk and txclk             +0.416, +2.036 ns      +0.419, +2.050 ns
   Hold WNS fast, func, func_off, shift           +0.081, +0.074, +0.018 +0.081, +0.071, +0.023
   Worst tree pin slew slow (read_paths)          140.8 ps               132.9 ps
   Cell area, utilization                         760,290 um2, 51.8%     761,057 um2, 51.9%
   ============================================== ====================== ======================

3. Plan and layout
==================

The plan's figures (Sesia-VEC implementation specification, sections 15.2 to
15.6) are given below against the final layout. The offsets come from
the project's clock check, and the read slacks from the sign-off and by bank
from ``make m7-read-paths``. The mouths were counted by ``make m7-mouths`` on
the routing stage's global route.

.. table:: Plan and layout of release 3.0

   ========================================== ========================= ==========================
   Figure                                     Plan                      Layout
   ========================================== ========================= ==========================
   Die area, aspect ratio                     3,457,441 um2, 1.2003     3,457,441 um2, 1.2003
   Utilization, spares included               51.8%                     51.9%
   West mouths, nets and share of 359 tracks  297 and 292, 83%, 81%     299 and 291, 83%, 81%
   Bank 6's mouth, open area's edge           57%, 59%                  58%, 59%
   Capture offset, slow (window 0.30 to 0.50) 0.40 ns                   0.476 ns
   Capture offset, fast (window 0.12 to 0.22) 0.16 ns                   0.193 ns
   Read setup, slow                           +0.40 to +0.59 ns         +0.419 to +0.569 ns by bank,
                                                                        +0.423 ns at sign-off
   Read hold, fast                            about +2.24 ns            +2.283 to +2.341 ns
   Setup from the capture registers, slow     about +2.2 ns at least    +2.504 ns at least
   Power run, counted total                   about 59, about 73 mW     58.72, 73.24 mW
   VDD_SW drop at the power run               about 0.66%               0.69%
   BIST run                                   20,485 cycles             20,485 cycles
   ========================================== ========================= ==========================

The plan's die area was a slip of arithmetic, and the outline is the planned
one.
The read sits at the low end of the planned range because the earliest
capture register sets it (bank 3's high words at 2.532 ns against the
group's mean of 2.609 ns at the slow corner).

4. Sign-off
===========

4.1 Whole sign-off
------------------

``signoff run signoff/sesia_vec_m7.toml -j 4 --out build/signoff/sesia_vec_m7``
ran on the working build of 3f002b9 in 57 min. Every check passed but the
record, since runs/signoff.csv had no row for sesia_vec_m7 yet (31 passed;
failed: record; not applicable: rebuilt, levels). On the final layout a
recording run (``--record``, with the checks that give the recorded figures)
wrote the level's 19 figures to runs/signoff.csv (power 58.7172 mW, setup
+0.422745 ns, hold +0.086533 ns), and the release commit 0373b57 carries
them. The release run of section 7 then ran the whole sign-off on a clean
checkout of 0373b57 (``-j 8``) in 46 min, and it passed (31 passed; not
applicable: lock, rebuilt, levels). The frozen check holds release 2.0's
ports and pin order, and the pins move with the outline. Lines from the
release run's report:

.. code-block:: text

   PASS  power        4 of 4 items passed, 864 s
   PASS  ir           3 of 3 items passed, 959 s
   PASS  clocks       24 of 24 items passed, 586 s
   PASS  faults       3 of 3 items passed, 38 s
   PASS  record       21 of 21 items passed, 0 s
   total     58.72 mW on the run test=workload,seed=1,cases=, mode func, corner typ_1p20V_25C
   drop/VDD_SW  0.69317 % (at most 1.6), 8.32 mV at u_canceller/_28162_ (819.983, 385.203)
   setup/func/slow_1p08V_125C  0.42274 ns (at least 0), ...g_bank[3].u_bank.u_sram.u_macro/A_DOUT[37]
                               to ...g_bank[3].u_bank.capture_high_q[37]$_DFF_P_/D
   hold/func_off/fast_1p32V_m40C  0.086533 ns (at least 0), scan_in[19] to u_ctrl_regs.counter_q[1][6]$_DFFE_PP0P_/SCD
   port_skew/func/slow_1p08V_125C/clk  0.19292 ns (at most 0.5), ... mean 2.122; 0 of 228 port registers over
   m7_slice_stuck  caught by bench:run/test=workload,seed=1,cases=: BENCH FAIL: 244809.298 ns, edge 28767
   SIGNOFF PASS sesia_vec_m7: 31 passed; not applicable: lock, rebuilt, levels

The lock is not applicable on the clean checkout, since it has no
specification lock beside it, and the working build's run of 3f002b9 passed
it. The record check finds every figure of the release run within its
tolerance of the recorded one, and the recorded figures equal the release
run's. The port skew check passes with no capture register named as clocked
apart, which settles DR-66. The power run's notes say that glitch power is
left out and that the activity is counted from 244,475 to 322,903 ns. The
RTL check rests 356 of 21,759 compare points (the lanes' products) on random
cycles. The mutant check caught 29 of 30 and 18 of 20 control mutants, the
same by the locked bench alone.

4.2 Own checks and views
------------------------

``make m7-own`` ran every step on the same layout and netlist in the
release run, and none failed (m7-own: 0 of 14 steps failed in 593 s). The
14th step, m7-tb, runs the derivative's own benches (Sesia-VEC verification
plan, section 8.3). Each step was also run on its bad input, the layout and
netlist steps on the layout of 3f002b9 and m7-tb's planted faults on the
patched RTL, and each failed (Sesia-VEC verification plan, sections 8.3 and
8.6). Lines from the release run's log:

.. code-block:: text

   pins against build/lp/final.def on its own outline: 710 of 710, 0 missing, 0 added, ...
   clk    offset:capture slow     896    15-15    2.532    2.609    2.692    0.160    0.300
   clk    offset:capture slow                              2.609          offset +0.476 ns, window 0.300 to 0.500 ns
   slow   tree       2621    133.1    150.0  clkbuf_2_0_0_u_canceller__00489_/A
   6476 of 6476 flip-flops in 24 chains, 349 shifts on each clock
   PASS m7-chain-ends: 24 chains traced in build/m7/final.def, 896 chained flops match the pattern, 0 faults
   BIST busy for 20485 clk cycles from cycle 34, records matched 3 of 3
   PASS m7-power: count-based total 73.242 mW (signed off 58.717 mW), 58 gates within their groups' loads, ...
   m7-own: 0 of 14 steps failed in 593 s

On the layout of 3f002b9, ``make check-views`` on views built in a scratch
folder passed the abstract's pins, the power intent and the netlist, and
failed seven of the nine models on the port read-back:

.. code-block:: text

   FAIL sesia_vec_slow_func.lib: 11 faults; 707 ports, 1356 slacks compared, worst difference -58.4 ps (scan_in[14] setup)
   FAIL sesia_vec_slow_func_off.lib: 1 fault; 707 ports, 1316 slacks compared, worst difference +51.7 ps (tx_rst_n setup)

The layout's slacks at scan_in[14], [3], [15], [2] and [1] lay 24 to 58 ps
below the models', and the port buffers of these inputs stood far from their
pins. On the final layout, ``make m7-check-views`` in the release run passed
the abstract, all nine models, the power intent and the netlist. The largest
difference left is that of rst_n, which is held to 50 ps like every reset
arc. Lines from its log:

.. code-block:: text

   PASS lef pins: 5017 checks; 710 pins (VDD, VDD_SW, VSS supplies), 721 shapes, OBS on 7 layers (7 routed), 7 macros
   PASS sesia_vec_slow_func.lib: 707 ports, 1356 slacks compared, worst difference +28.5 ps (rst_n setup), 2 s
   PASS sesia_vec_slow_func_off.lib: 707 ports, 1316 slacks compared, worst difference +28.5 ps (rst_n setup), 2 s
   PASS sesia_vec_slow_shift.lib: 707 ports, 1400 slacks compared, worst difference -7.2 ps (scan_out[5] setup), 2 s
   PASS sesia_vec_fast_func.lib: 707 ports, 1356 slacks compared, worst difference +8.6 ps (rst_n setup), 2 s
   PASS upf regions: 435242 checks; 108699 cells, 217405 supply pins, 102 clamps, domains PD_AON (always_on) and PD_SW (switched), supplies VDD VDD_SW VSS
   PASS netlist view equal to the RTL (log build/m7/views/work/equivalence.log)
   check-views: 0 failed

5. Before and after
===================

The table compares release 2.0 (run 14) with release 3.0. Slacks are the
sign-off's on the extracted layout, by mode in the order func, func_off,
shift, and TNS is 0 in every mode and corner of both. Placed cells were
counted in both final DEFs without fill, tap and antenna cells and macros,
and clock tree buffers as the clkbuf_* cells, the buffer beside
u_clock_gate and, in release 3.0, the txclk root beside its pin.
The power tables were written by scripts/power_breakdown.py (the command of
``make m7-power-tables``) from the release run's sign-off folder and its
duty run of the patched RTL. The mouths of release 2.0 are those of its final layout at its own
shares (0.20 of Metal3, 0.05 of Metal5), by the same script.

.. table:: Release 2.0 and release 3.0

   ============================================= ========================== ==========================
   Figure                                        Release 2.0 (run 14)       Release 3.0 (run 15)
   ============================================= ========================== ==========================
   Die area                                      3,863,507 um2              3,457,441 um2
   Die, aspect ratio                             2,212.32 x 1,746.36 um,    2,037.12 x 1,697.22 um,
                                                 1.267                      1.2003
   Macro area                                    2,101,434 um2              1,847,623 um2
   Utilization, with and without spares          49.5%, 48.2%               51.9%, 50.8%
   Cells after synthesis, macros aside           34,177                     33,158
   Placed cells, spares aside                    41,628                     40,376
   Standard-cell area                            780,292 um2                761,057 um2
   Power at the peak window, as signed off       56.06 mW                   58.72 mW
   Clock network, registers (mW)                 8.42, 26.65                9.18, 27.49
   Combinational, macros as signed off (mW)      18.10, 2.89                16.72, 5.33
   Macros by counted accesses                    14.93 mW                   19.86 mW
   Power with counted macro accesses             68.11 mW                   73.24 mW
   VDD and VDD_SW, as signed off (mW)            21.74, 34.32               21.76, 36.96
   Static IR drop: VDD, VDD_SW, VSS              0.51%, 0.61%, 0.69%        0.50%, 0.69%, 0.72%
   VDD_SW share of the 2% at 1.25 x peak         38% (14.81 mV left)        43% (13.60 mV left)
   Setup, slow (ns)                              +0.642, +0.642, +15.700    +0.423, +0.781, +16.028
   Setup, typical (ns)                           +2.395, +2.414, +16.970    +2.369, +2.456, +17.164
   Setup, fast (ns)                              +2.821, +2.821, +17.675    +2.739, +2.739, +17.774
   Hold, slow (ns)                               +0.240, +0.240, +0.240     +0.288, +0.274, +0.288
   Hold, typical (ns)                            +0.127, +0.127, +0.127     +0.169, +0.150, +0.169
   Hold, fast (ns)                               +0.058, +0.058, +0.058     +0.091, +0.087, +0.091
   Read into the capture registers, setup slow   +1.032 ns                  +0.423 ns
   Read into the capture registers, hold fast    +2.160 ns                  +2.283 ns
   Channel mouths, share of usable tracks        72% to 91%                 58% to 83%
   Signal wire length                            4,513,882 um               4,026,570 um
   Clock gates                                   59                         59
   Clock tree buffers                            1,177                      1,279
   Offset delay cells                            0                          28
   Mean clk arrival, slow and fast               1.883, 0.830 ns            2.202, 0.958 ns
   Worst tree pin slew, slow                     139.6 ps                   133.1 ps
   Clock sink pin slew, slow and fast            108.2, 48.0 ps             104.2, 46.7 ps
   Spare clusters, band and switched             25 and 87                  24 and 64
   Spare area                                    2.56%                      2.07%
   Worst spare reach, band and switched          146.76 and 146.94 um       144.66 and 146.94 um
   ============================================= ========================== ==========================

The die is 10.5% smaller. Power rises by 2.7 mW as signed off and by 5.1 mW
counted. The window holds the same 7,168 reads and 7,165 writes as in release
2.0, and each access of a 1024x64 costs more (91.83 pJ a read and 110.92 pJ a
write against 68.90 and 80.02 pJ). VDD_SW carries the rise. The setup slack
of func at the slow corner moved from the output merge to the macros' read,
and the least hold slack is a scan port path (scan_in[19] into a counter
register) in func_off at the fast corner. The clk tree arrives 0.25 ns later
than release 2.0's before the offset (2.129 ns at the slow corner without the
capture registers), and the offset moves the mean that the port budgets count
from by another 0.072 ns. The models carry both (Sesia-VEC integration notes,
section 16).

6. Not run or open
==================

The outline stands at an aspect ratio of 1.2003, against a rectangle about
1.3 times as wide as tall. At 52% and 1.3 the die would be about 1,631 um
tall, which leaves about 2 x 12.7 rows for the two west channels against the
2 x 19 rows that their 291 to 299 nets need at the derivative's shares. One
site less of width fails the locked minimum of 1.2. This is the release's
open item.

The sign-off charges the macros from independent pin duties (5.33 mW), 14.5 mW
below their counted accesses, so the signed-off 58.72 mW is lower than the
counted 73.24 mW. Both meet 85 mW, and m7-power holds the counted total. The
IR run takes the power run's currents. VDD_SW's drop at the counted power
(about 51.5 mW on the rail) was estimated in proportion to the current at
about 0.97% at peak and 1.21% at 1.25 times peak, which leaves the chip's grid
about 9.5 mV. That estimate was not run. Glitch power is left out of both
figures.

The DRC deck's density rules were not run, as in every release.

The write-queue proof found that a pulse on pc_iso_en alone, outside the
power sequences of the specification, can leave a partly received tone in
the canceller, after which later first beats wait in the feed. A cover of
the proof reaches that state, and liveness was not proved.

Three mutants of the sign-off's draw survive the locked and extra benches
(Sesia-VEC verification plan, section 8.4). Mutants 20 and 100 are release
2.0's survivors 20 and 98 on files that the derivative does not change, and
their proofs (``make lp-first-valid-proof`` and ``make lp-admit-proof``) ran
on release 2.0's RTL, not on the derivative's. Mutant 96 loads the high
capture words in every cycle but the right one. No port shows it, and the
pin bench m7_pins_tb fails on the same change (fault capture_every_cycle),
but that bench is not in the sign-off command's checks. The BIST fault that
DR-67 asks for also runs only in the pin bench, which m7-own runs as its step
m7-tb. No sign-off bench makes a macro fail, so a bist_fail bit of one
slice stuck at 0 passes them, as the design review's hand-drawn mutants 28 and
29 did.

The flow repairs hold in func only. Shift hold reads +0.023 ns at the fast
corner on the flow's extraction, where scan_out[19] is the worst end, and that
port reads +0.140 ns at sign-off. The capture offset stands 24 ps under its
window's top at the slow corner and 27 ps at the fast one.
derivative/m7/read_paths.tcl and mouths.py report and judge nothing.

7. Clean checkout
=================

A clean checkout of the release commit 0373b57, with an empty build folder,
ran ``make m7-release`` in 5,204 s. It built release 2.0's final files and
the derivative's from synthesis on, ran the whole sign-off, m7-own, the views
with their read-back checks and the release bars. The whole sign-off gave
SIGNOFF PASS (31 passed; not applicable: lock, rebuilt, levels), m7-own
passed all 14 steps in 593 s, check-views failed none, and the release bars
gave SIGNOFF PASS (m7-release: 0 of 3 steps failed). The lock is not
applicable there, since the checkout has no specification lock beside it,
and the release bars leave out the kit's extra DRC rules for a block of over
10,000 cells, which the whole sign-off ran.
The figures equal the recording run's on the working build (power 58.7172
mW, setup +0.422745 ns, hold +0.086533 ns), and the record check passed all
21 items. A second clean checkout of 0373b57 built releases 1.0 to 2.0 to
their final files (``make final eco1-final eco2-final eco3-final
grade133-final lp-final``) in 646 s. The final files are given below (first
16 hex digits of their SHA-256).

.. table:: Final files from the clean checkouts of 0373b57

   ======= === ================ ================ ================
   Release Run final.def        final.v          sesia_vec.gds
   ======= === ================ ================ ================
   1.0     9   2a236c98057a4456 1ef1c4578b57bcf0 eda4687a87d15ab4
   1.1     10  80b0796c6615d7a0 4105635f20962d7b 6f4e6e412024ca1d
   1.2     11  9490f539eb12044d 9fbace90c24fdf0f 172d5e005255972e
   1.3     12  f8011638f996c777 c03abef8e055b190 ee0b0d96ebe46aee
   1.4     13  7268f96e5b0de37d b7193c7779623555 654f7655a054c4f3
   2.0     14  adf9d844a5666367 eaa9d84b214253e7 613cebe545509d26
   3.0     15  aea80178ac457cef 89b40aa9ef5741c0 60598a23edafac97
   ======= === ================ ================ ================

Releases 1.0 to 2.0 equal runs 9 to 14, and release 2.0 came out the same in
both checkouts. Release 3.0 equals the working build's final layout, on
which the recording run and the picture were made. ``bash .ci/run`` on a
fresh clone of 0373b57 with an empty HOME, run beside the release run,
passed in 14 min 22 s (ci: 11 passed, 0 failed, ci-m7 among them).
