.. ============================================================================
.. r17_m7_fill.rst - electromigration, and release 3.0's tapeout database
.. ============================================================================

=====================================================================
Run 17: electromigration, and the derivative's tapeout database 3.1
=====================================================================

Release 3.1 is release 3.0's routed layout with release 2.1's metal and
front-end fill, held to the kit's density rules, and signed off with the
1024x64 macros' counted reads and writes in the power and IR checks
(Sesia-VEC implementation specification, section 17). Cells, wiring, ports,
pins, outline and function are release 3.0's. The level is
sesia_vec_m7_fill, whose locked limits are release 3.0's with the density
rules on. The run also adds the project's electromigration check and runs it
on releases 2.1 and 3.1.

1. Build
========

``make m7-fill-final`` runs the fill stage (flow/fill.tcl) with release
2.1's rules on release 3.0's routed database from ``make m7-final`` and
writes build/m7_fill/. The commits of the release are listed below.

.. table:: Commits of release 3.1

   ======= ===============================================================
   Commit  Content
   ======= ===============================================================
   54c2a49 Locked limits copied into signoff/
   1d8af0f Shift setup slack of releases 2.0 and 2.1 traced (section 8)
   50ea309 Plan (specification section 17)
   925a351 Fill stage of the derivative (make m7-fill-final, m7-fill-picture)
   ce240bd Design review, DR-76 to DR-87, and the plan fixed
   29c74d1 Electromigration check, run on release 2.1 (make lp-fill-em)
   a432e18 Sign-off configuration, own checks, views, release targets, CI
   7544712 Table of tools
   19ae30d Views read the derivative's settings
   ======= ===============================================================

2. Density before fill
======================

The sign-off's DRC with the density rules was run on release 3.0's unfilled
GDS with its own output folder (``signoff run
signoff/sesia_vec_m7_fill.toml --only drc -D layout=build/m7``). It failed
12 rules with 48 markers in 3,052 s: AFil.g, M1.j to M5.j, TM1.c and TM2.c
globally, and M2Fil.h in 12 windows, M3Fil.h and M4Fil.h in 4 each and
M5Fil.h in all 20. Lines from its report:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 3052 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1018.56, 848.61) in sesia_vec
           fail rule/M2Fil.h: 12 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M5Fil.h: 20 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
   Activ      Density % = 33.24%  [Min = 35.00%,  Max = 55.00%]
   Metal5     Density % = 10.84%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 20.01%  [Min = 25.00%,  Max = 70.00%]

The deck's global figures equal the project's density table of the same GDS
to the last digit, and the figures of every layer are given in section 6.

3. Fill
=======

Release 2.1's rules served the derivative without a change: the fill stage
placed 429,902 shapes in 18 s and the GDS step 8,922 Activ filler squares
(82,810 um2). The filled DEF less its FILLS equals release 3.0's final DEF
byte for byte, and the netlist its netlist. The sign-off's DRC with the
density and the kit's extra rules passed on the filled GDS of the working
build in 3,176 s, with Activ the closest global figure to its rule (35.64%
against 35%) and Metal3 the lowest window (26.27%, over the center column).

.. figure:: ../doc/images/m7_fill.png
   :width: 100%

   Release 3.1 (run 17): TopMetal2 straps red, fill squares over the whole
   die, and the seven macros outlined.

4. Electromigration
===================

4.1 Method
----------

``make lp-fill-em`` and ``make m7-fill-em`` solve VDD, VDD_SW and VSS with
the layout tool's power-grid analysis, with the kit's layer resistances, fed
at the sign-off's 14 sources, with each instance's power at the peak window
from the release's sign-off power run and [power] macro_mw added to each
macro. They judge every piece at its drawn width and every via array by its
cuts against the kit's limits (Sesia-VEC implementation specification,
section 17.1), add the cell-rail currents that the solver lumps at grid
nodes, judge the per-resistor currents of the sign-off's IR run in the same
way, and take the worse of the two solutions. The clock and signal nets are
judged by the bound of section 17.3 on the extraction with the fill grounded
at the slow corner. The figures below are ratios of current to limit; 1 is
the limit.

4.2 Supply nets by layer
------------------------

Each net's worst piece of each layer and worst array of each cut layer is
listed below for both releases, as the worse of the two solutions. Via1 to
Via4 are the two-cut arrays of the cell-rail stacks, whose figures are the
same on the four layers.

.. table:: Worst ratio by layer and net (current in mA)

   ========== ================= ================= ================= ================= ================= =================
   Layer      2.1 VDD           2.1 VDD_SW        2.1 VSS           3.1 VDD           3.1 VDD_SW        3.1 VSS
   ========== ================= ================= ================= ================= ================= =================
   Metal1     0.448 (0.197)     0.342 (0.151)     0.426 (0.187)     0.328 (0.144)     0.243 (0.107)     0.428 (0.188)
   Metal4     none              0.056 (0.314)     0.049 (0.275)     none              0.101 (0.570)     0.058 (0.326)
   Metal5     none              0.148 (0.592)     0.131 (0.525)     none              0.366 (1.463)     0.226 (0.904)
   TopMetal1  0.067 (6.03)      0.110 (9.89)      0.119 (10.72)     0.060 (5.36)      0.122 (11.02)     0.131 (11.83)
   TopMetal2  0.016 (2.50)      0.019 (3.06)      0.022 (3.48)      0.016 (2.54)      0.019 (2.96)      0.025 (3.95)
   Via1-Via4  0.125 (0.100)     0.086 (0.069)     0.140 (0.112)     0.121 (0.097)     0.086 (0.069)     0.135 (0.108)
   TopVia1    0.036 (0.100)     0.129 (1.08)      0.126 (1.06)      0.034 (0.097)     0.285 (2.39)      0.222 (1.86)
   TopVia2    0.041 (6.08)      0.066 (9.92)      0.072 (10.76)     0.036 (5.40)      0.074 (11.10)     0.079 (11.89)
   Net worst  0.448             0.342             0.426             0.328             0.366             0.428
   ========== ================= ================= ================= ================= ================= =================

The cell rails (Metal1, 0.44 um) are the worst item of every net but
release 3.1's VDD_SW, where a Metal5 strap beside bank 6's VDD_SW join
(1,240 to 1,248 um, 1,655.68 um) carries 1.463 mA of its 4 mA in the
sign-off IR run's solution. Release 3.1's 1024x64 macros draw 2.36 mA each on
VDD_SW, 2.7 times a 512x64 of release 2.1 (0.89 mA), through Metal5 pairs of
the same width, so its Metal5 and TopVia1 ratios are 2.2 to 2.5 times
release 2.1's. No piece of either release is above 0.45 of its limit.

4.3 Macro and block supply pins
-------------------------------

Each macro's current enters through its VDD! and VDDARRAY! pins and leaves
through VSS!, and the check balances every macro against its power over 1.2
V within 0.04%.

.. table:: Macro supply pins

   ===================== ==================== ===================== ======================
   Figure                Release 2.1 (512x64) Release 3.1 (1024x64) Note
   ===================== ==================== ===================== ======================
   VDD! and VDDARRAY!    0.444 to 0.446 mA    1.181 to 1.185 mA     each pin, all macros
   A macro on VDD_SW     0.887 to 0.892 mA    2.361 to 2.369 mA     as on VSS!
   Joins to the grid     72 and 64            80 and 192            VDD!, VDDARRAY!
   Worst piece beside    Metal5, 0.148        Metal5, 0.366         the net's Metal5 worst
   ===================== ==================== ===================== ======================

The block's supply pins are its TopMetal2 taps on the north (VDD_SW, VSS) and
south (VDD, VSS) edges. The current through each is listed below, the
larger of the two solutions. Each tap is limited by the 6 um TopMetal1 strap
under it (90 mA) and its 15-cut TopVia2 array (150 mA).

.. table:: Current at each tap (mA)

   ======= ====== ========================================== ==========================================
   Net     Edge   Release 2.1, west to east                  Release 3.1, west to east
   ======= ====== ========================================== ==========================================
   VDD     south  6.08, 4.71, 3.53, 3.91 (18.12 in all)      5.40, 4.68, 3.85, 4.31 (18.13 in all)
   VDD_SW  north  9.68, 9.92, 9.83, 9.56 (38.64 in all)      10.81, 10.53, 10.63, 11.10 (42.91 in all)
   VSS     north  8.78, 9.07, 8.83                           9.00, 8.21, 9.29
   VSS     south  10.76, 10.25, 9.68 (56.76 in all)          11.89, 11.78, 11.67 (61.04 in all)
   ======= ====== ========================================== ==========================================

.. figure:: ../doc/images/em_vdd_sw_m7_fill.png
   :width: 100%

   Release 3.1's VDD_SW (run 17): the highest ratio of current to limit in
   each 10 um bin, both solutions, with the worst piece (Metal5 beside bank
   6, 0.366) boxed.

4.4 Clock and signal nets
-------------------------

Every routed net was judged: 43,243 nets, 451,757 wire pieces and 379,878
vias of release 2.1, and 41,470 nets, 429,991 pieces and 364,003 vias of
release 3.1. No net has a Metal1 wire, so each net's worst item is a single
cut on its route.

.. table:: Worst clock and signal nets (average current bound, 1.32 V)

   ======= ======================= ============= ======== =========== ======
   Release Net                     Item          Current  Limit       Ratio
   ======= ======================= ============= ======== =========== ======
   2.1     clknet_0_txclk (root)   Via4, 1 cut   0.119 mA 0.4 mA      0.296
   2.1     clknet_3_4__f_txclk     Via4, 1 cut   0.091 mA 0.4 mA      0.227
   2.1     clknet_0_txclk          Metal5 0.2 um 0.119 mA 0.6 mA      0.197
   2.1     clknet_7_7_0__0088_     Via4, 1 cut   0.070 mA 0.4 mA      0.174
   3.1     clknet_7_6_0__00081_    Via4, 1 cut   0.058 mA 0.4 mA      0.144
   3.1     clknet_9_15__f__00081_  Via4, 1 cut   0.050 mA 0.4 mA      0.125
   3.1     net106411 (data)        Via4, 1 cut   0.040 mA 0.4 mA      0.101
   ======= ======================= ============= ======== =========== ======

The txclk root of release 2.1 loads 0.299 pF with the fill grounded; release
3.1's is 0.081 pF, and its worst clock nets are branches of the gated clk
tree.

4.5 Failing on a bad input
--------------------------

``make lp-fill-em BAD=1`` necks one TopMetal2-fed TopMetal1 strap of VDD_SW
to 0.3 um over 2 um and judges against 0.55 of the kit's limits, under which
the good layout still passes at 0.45. It failed at the neck only:

.. code-block:: text

   FAIL over the limit (signoff): VDD_SW  wire  TopMetal1  0.300 um  9.5780 mA  2.475 mA  3.870  (861.680, 1693.300) to (861.680, 1730.020)
   FAIL over the limit (solver): VDD_SW   wire  TopMetal1  0.300 um  3.1550 mA  2.475 mA  1.275  (861.680, 1706.858) to (861.680, 1728.120)
   check-em: FAIL

The grid around a neck takes most of its current (0.70 of the full limit is
left at 0.3 um, and 0.87 at 0.1 um), so no single narrowing fails at the full
limits. ``make m7-fill-em BAD=1`` judges release 3.1 against a quarter of the
limits and failed (worst ratio 1.710). The signal part, run by hand, was
seen to fail on a copy of the DEF with one clk wire at half the least width
of its layer (the width has no limit), at a hundredth of the limits (2,951
items over), on an activity file without the txclk root's driver, and on a
SPEF without one net.

5. Sign-off
===========

5.1 Checks on the working build
-------------------------------

The working build ran every group of the whole sign-off in parts before the
release run: the DRC with density and extra rules (m7_fill_drc1, 3,176 s),
the layout, power, IR, timing, frozen and fault groups (m7_fill_layout1),
and the function and logic groups with the frozen and macro checks
(m7_fill_func1). Each group passed, and the goals that need the bench's
figures passed in the recording run (``--record``), which wrote the level's
19 figures to runs/signoff.csv. The power and IR checks read:

.. code-block:: text

   power_mw pass 73.242 (at most 85)
   drop/VDD pass 0.49742 % (at most 1.6), 5.97 mV at input109104 (11.01, 136.247)
   drop/VDD_SW pass 0.89042 % (at most 1.6), 10.7 mV at u_canceller/_28134_ (822.383, 385.203)
   drop/VSS pass 0.79517 % (at most 1.6), 9.54 mV at input109105 (11.005, 132.512)
   PASS  faults       4 of 4 items passed, 117 s

The frozen check passed with the cells, placement, base layers, clock tree,
ports, pins, pin order and outline of release 3.0 (8 of 8 items), and the
slack equals release 3.0's to the last digit, since the sign-off's
extraction does not see the fill.

5.2 Release run
---------------

The release run cloned main at 19ae30d into a clean folder with an empty
build folder. It first built releases 1.0 to 3.0, 2.1 and 3.1 to their final
files (``make final eco1-final eco2-final eco3-final grade133-final lp-final
m7-final lp-fill-final m7-fill-final``, 918 s), then ran ``make
lp-fill-release`` and, four minutes later, ``make m7-fill-release`` side by
side (``-j 8`` each). Both passed, in 6,005 s and 5,955 s.

For release 3.1 the whole sign-off passed (31 passed; not applicable: lock,
rebuilt, levels), with the DRC with the density and extra rules in 3,067 s.
The lock is not applicable beside a clean clone, and the working build's
ci-m7-fill passed it. m7-fill-own ran every step, the electromigration check
among them, and none failed; the views of the filled layout were built and
read back (the abstract, all nine models, the power intent and the netlist;
check-views: 0 failed), and the release bars passed with the DRC in 2,136 s,
the kit's extra rules left out for a release of over 10,000 cells. The
electromigration and timing figures of its own checks equal those of the
working build given in sections 4 and 6. For release 2.1 the same run gave
the same verdicts, lp-fill-own with lp-fill-em among its six steps. Lines
from the logs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3067 s
   PASS  faults       4 of 4 items passed, 54 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sesia_vec_m7_fill: 31 passed; not applicable: lock, rebuilt, levels
   m7-fill-unchanged  PASS    13 s
   m7-fill-floorplan  PASS   227 s
   m7-fill-tm2        PASS    25 s
   m7-fill-lef-pins   PASS    18 s
   m7-fill-timing     PASS    48 s
   m7-fill-em         PASS    51 s
   m7-fill-own: 0 of 6 steps failed in 382 s
   check-views: 0 failed
   PASS  drc          3 of 3 items passed, 2136 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS sesia_vec_m7_fill: 31 passed; not applicable: lock, rebuilt, levels
   m7-fill-release: 0 of 3 steps failed
   SIGNOFF PASS sesia_vec_lp_fill: 31 passed; not applicable: lock, rebuilt, levels
   lp-fill-own: 0 of 6 steps failed in 260 s
   lp-fill-release: 0 of 3 steps failed

6. Before and after
===================

The table compares release 3.0 (run 15) with release 3.1. Slacks are the
sign-off's figures, the worse of the paths into registers and to output
ports; TNS is 0 in every mode and corner of both. The slacks with the fill's
capacitance are those of the project's timing check on the layout tool's
extraction (m7-fill-timing) with the sign-off's Liberty, on the working
build.

.. table:: Release 3.0 and release 3.1

   ============================================= ========================== ==========================
   Figure                                        Release 3.0 (run 15)       Release 3.1 (run 17)
   ============================================= ========================== ==========================
   Activ, global and lowest window               33.24%, 31.69%             35.64%, 34.15%
   GatPoly, global                               21.45%                     21.45%
   Metal1, global and lowest window              31.86%, 30.23%             37.14%, 35.36%
   Metal2                                        24.39%, 14.71%             38.55%, 26.44%
   Metal3                                        29.56%, 21.46%             37.34%, 26.27%
   Metal4                                        30.73%, 19.44%             43.60%, 29.62%
   Metal5                                        10.84%, 7.55%              43.54%, 30.65%
   TopMetal1, global                             15.69%                     44.24%
   TopMetal2, global and lowest window           20.01%, 18.69%             44.44%, 43.74%
   Fill, Activ and Metal1 to Metal5 (um2)        none                       82,810; 182,761, 489,559,
                                                                            269,007, 445,216, 1,130,387
   Fill, TopMetal1 and TopMetal2 (um2)           none                       987,125, 844,850
   TopMetal2 fill beside the straps              none                       5.000 um, 3.000 um apart
   Density markers, other DRC markers            48, 0                      0, 0
   LVS, router violations, antennas              clean, 0, 0                clean, 0, 0
   Setup WNS, slow: func, func_off, shift (ns)   +0.423, +0.781, +16.028    +0.423, +0.781, +16.028
   Setup WNS, typical: func, func_off, shift     +2.369, +2.456, +17.164    +2.369, +2.456, +17.164
   Setup WNS, fast: func, func_off, shift        +2.739, +2.739, +17.774    +2.739, +2.739, +17.774
   Hold WNS, slow: func, func_off, shift         +0.288, +0.274, +0.288     +0.288, +0.274, +0.288
   Hold WNS, typical                             +0.169, +0.150, +0.169     +0.169, +0.150, +0.169
   Hold WNS, fast                                +0.091, +0.087, +0.091     +0.091, +0.087, +0.091
   Setup, slow, with the fill: func, func_off,   +0.433, +0.726, +15.865    +0.431, +0.632, +15.558
   shift, unfilled and grounded                  (no fill)                  grounded
   Setup, slow, bounded: func, func_off, shift   not run                    +0.412, +0.623, +15.491
   Hold, fast, bounded: func, func_off, shift    +0.091, +0.088, +0.053     +0.084, +0.082, +0.039
                                                 (no fill)
   Net capacitance, layout tool's extraction     719.9 pF                   755.1 pF with the fill
                                                                            grounded (+4.9%)
   Power at the peak window                      58.72 mW                   73.24 mW
   Clock, registers, combinational, macros       9.18, 27.49, 16.72, 5.33   9.18, 27.49, 16.72, 19.86
   VDD, VDD_SW (mW)                              21.76, 36.96               21.76, 51.49
   IR drop, VDD, VDD_SW, VSS                     0.50%, 0.69%, 0.72%        0.50%, 0.89%, 0.80%
   VDD_SW share of the 2% at 1.25 x peak         43% (13.60 mV left)        56% (10.64 mV left)
   Electromigration, worst supply, signal        not run                    0.428 (VSS rail), 0.144
   ============================================= ========================== ==========================

The project's timing check gave the slacks below on the sign-off's Liberty
(``make m7-fill-timing LP_FILL_TIMING_LIBERTY=platform``, working build),
without the fill, with every fill shape grounded, and bounded by unfilled
early and grounded late parasitics. TNS is 0 in every case.

.. table:: Slack with the fill's capacitance, sign-off's Liberty (ns): without / grounded / bounded

   ======== ======= ============================ ============================
   Mode     Corner  Setup WNS                    Hold WNS
   ======== ======= ============================ ============================
   func     slow    +0.433 / +0.431 / +0.412     +0.288 / +0.284 / +0.269
   func     typ     +2.358 / +2.332 / +2.317     +0.169 / +0.167 / +0.154
   func     fast    +2.739 / +2.732 / +2.725     +0.091 / +0.092 / +0.084
   func_off slow    +0.726 / +0.632 / +0.623     +0.288 / +0.306 / +0.260
   func_off typ     +2.438 / +2.427 / +2.411     +0.157 / +0.167 / +0.141
   func_off fast    +2.739 / +2.732 / +2.725     +0.088 / +0.092 / +0.082
   shift    slow    +15.865 / +15.558 / +15.491  +0.273 / +0.253 / +0.224
   shift    typ     +17.073 / +16.896 / +16.909  +0.127 / +0.117 / +0.103
   shift    fast    +17.739 / +17.674 / +17.641  +0.053 / +0.047 / +0.039
   ======== ======= ============================ ============================

The grounded fill adds 35.122 pF at nominal RC (39.336 pF at the slow
corner's maximum). The check's extraction without fill reads a little
differently from the sign-off's (func setup +0.433 against +0.423 ns).

On the kit's Liberty, as the layout stages and m7-fill-own run it, the
bounded slack is +0.135 ns of setup (func, slow) and +0.010 ns of hold
(shift, fast, at scan_out[19]), against +0.307 and +0.026 ns without fill.
The 0.17 ns of setup that the grounded fill costs on the kit's Liberty is
more than release 2.1's 0.10 ns; the path is u_canceller/u_accum.lower_re_s3
at the slow corner.

7. Not run or open
==================

The sign-off's extraction does not see the fill, so the signed-off slack is
release 3.0's, and the fill's effect rests on the project's own check on the
layout tool's extraction, as in release 2.1. Crosstalk through the fill is
not analysed. The electromigration limits are the kit's for 105 C, and the
slow corner is at 125 C, for which the kit gives no figure (Sesia-VEC
implementation specification, section 17.1). The check judges parallel
pieces of one strap one by one, not summed over its cross-section (DR-79);
the worst strap stands at 0.13 of its limit. The signal part bounds the
downstream capacitance by the whole net's, and leaves out peak and rms
current, self-heating and the cells' own wires. The bad input of the supply
check needs a limit scale, since no single narrowing of the grid fails at
full limits. Release 3.0's own checks that read only the netlist were not
run again on release 3.1, whose netlist and DEF are held to release 3.0's.

8. Clean checkout
=================

The release run's clean checkout of 19ae30d built every release to the
final files listed below (first 16 hex digits of their SHA-256). Those of
releases 1.0 to 3.0 equal runs 9 to 15 and those of release 2.1 equal run
16; release 3.1's equal the working build's, whose pictures the release
notes show. Release 3.1's netlist is release 3.0's.

.. table:: Final files by release

   ======= ================ ================ ================
   Release final.def        final.v          sesia_vec.gds
   ======= ================ ================ ================
   1.0     2a236c98057a4456 1ef1c4578b57bcf0 eda4687a87d15ab4
   1.1     80b0796c6615d7a0 4105635f20962d7b 6f4e6e412024ca1d
   1.2     9490f539eb12044d 9fbace90c24fdf0f 172d5e005255972e
   1.3     f8011638f996c777 c03abef8e055b190 ee0b0d96ebe46aee
   1.4     7268f96e5b0de37d b7193c7779623555 654f7655a054c4f3
   2.0     adf9d844a5666367 eaa9d84b214253e7 613cebe545509d26
   3.0     aea80178ac457cef 89b40aa9ef5741c0 60598a23edafac97
   2.1     254c4ccf26ba9864 eaa9d84b214253e7 37c2dc559b3681ee
   3.1     e64485a5bc3a77bc 89b40aa9ef5741c0 5cd0b96c803ab45f
   ======= ================ ================ ================

CI, ``bash .ci/run`` on a fresh clone of 19ae30d with an empty HOME, passed
in 871 s (ci: 13 passed, 0 failed, ci-m7-fill among them).
