.. ============================================================================
.. r16_lp_fill.rst - tapeout database of release 2.0, release 2.1
.. ============================================================================

====================================================
Run 16: tapeout database of release 2.0, release 2.1
====================================================

Release 2.1 is release 2.0's routed layout with metal and front-end fill,
held to the kit's density rules, and signed off with the macros' counted
reads and writes in the power and IR checks (Sesia-VEC implementation
specification, section 16). Cells, wiring, ports, pins, outline and function
are release 2.0's. The level is sesia_vec_lp_fill, whose locked limits are
release 2.0's with the density rules on.

1. Build
========

``make lp-fill-final`` runs the fill stage (flow/fill.tcl) on release 2.0's
routed database from ``make lp-final`` and writes build/lp_fill/. The commits
of the release are listed below.

.. table:: Commits of release 2.1

   ======= ===============================================================
   Commit  Content
   ======= ===============================================================
   9c8fcef Locked limits copied into signoff/
   dfda031 Mutant proofs 20 and 100 run on release 3.0's patched RTL
   b98f849 Plan (specification section 16)
   fc91130 Design review, DR-69 to DR-75, and the plan fixed
   2027154 Fill stage (make lp-fill-final, lp-fill-picture)
   ccf4f5f Sign-off configuration, planted fill fault, recorded figures
   7a90bea Own checks, views, sign-off and release targets, CI
   40811fd Table of tools
   ======= ===============================================================

2. Density before fill
======================

``signoff run signoff/sesia_vec_lp_fill.toml --only drc -D layout=build/lp
-j 8 --out build/signoff/lp_fill_before`` ran the DRC with the density rules on
release 2.0's unfilled GDS (final DEF adf9d844a5666367) in 2,340 s. It failed
with 43 markers, every one a density rule. The other rules, main and extra,
found nothing. Lines from its report:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 2340 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1106.16, 873.18) in sesia_vec
           fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           fail rule/M5Fil.h: 20 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1106.16, 873.18) in sesia_vec

The failing rules were AFil.g, M1.j to M5.j, TM1.c and TM2.c (globally),
M2Fil.h (9 windows), M3Fil.h (4), M4Fil.h (2) and M5Fil.h (all 20). The
deck's density table gave Activ 33.45%, GatPoly 21.12%, Metal1 to Metal5
31.71, 24.36, 29.40, 31.65 and 10.24%, TopMetal1 15.52% and TopMetal2
20.58%. These figures are the plan's starting point (Sesia-VEC
implementation specification, section 16.1).

3. Fill
=======

The review of the plan ran its fill rules (1.0 um between squares and from
other metal) on a copy of the routed database and found Metal2 at 33.19% and
Metal3 at 33.95%, with two Metal2 windows at 22.8% (DR-69). The fill stage
that followed keeps 0.42 um between squares on Metal1 to Metal4. On Metal2 a
keep-out of 1 um from wires left the center column's windows at 23.1% and
0.8 um at 24.7%, so Metal2 fill keeps 0.7 um (26.7%). On Metal5, 0.42 um
between squares took the layer to 54.6% and the east column's windows to
65.7%, so Metal5 squares keep 1.5 um. The layout tool's fill command stops on
Activ, which its technology does not hold, and on GatPoly it fills over every
cell and macro, because the technology LEF draws no GatPoly, so the Activ
filler is drawn by scripts/front_end_fill.py in the GDS (tools/README.rst
quotes the tool's message). The fill
command also left each layer's margin from the die edge aside, so the stage
fills one layer at a time on the die less that layer's margin. The fill
by layer is listed below (fill.log and gds.log of build/lp_fill).

.. table:: Fill by layer

   ========= ======= ============ =============
   Layer     Squares Area (um2)   Share of die
   ========= ======= ============ =============
   Activ     12,527  105,383      2.73%
   Metal1    121,481 221,477      5.73%
   Metal2    88,973  534,641      13.84%
   Metal3    43,587  258,175      6.68%
   Metal4    58,261  456,029      11.80%
   Metal5    87,479  1,235,045    31.97%
   TopMetal1 44,298  1,107,450    28.66%
   TopMetal2 37,265  931,625      24.11%
   ========= ======= ============ =============

Two runs of the stage on the same inputs gave byte-equal DEF and GDS. The
DEF less its FILLS equals release 2.0's final DEF byte for byte, and the
netlist equals release 2.0's. ``signoff run ... --only drc`` on the filled
layout (build/signoff/lp_fill_try2) passed in 2,507 s with no marker, the
density deck alone taking 1,009 s.

4. Sign-off
===========

4.1 Checks on the working build
-------------------------------

On the working build of the filled layout, ``--only`` runs passed placement,
macros, grid, routing, antenna, LVS, parasitics, slack and frozen
(build/signoff/lp_fill_layout1), the faults (3 of 3, lp_fill_faults) and the
power and IR checks with [power] macro_mw (lp_fill_power0, on release 2.0's
layout before fill, since the fill carries no current). The recording run
(``--record`` with the checks that give the recorded figures) wrote the
level's 19 figures to runs/signoff.csv and failed one goal: the sign-off
gave nets_rerouted 1 against a goal of 0. Three probes with ``--only
frozen`` showed the cause: a copy of release 2.0's DEF with a comment line
gave 0, the same DEF with its TopMetal2 fill alone gave 1, and the whole
fill gives 1. The sign-off counts the fill as one rerouted net, so the goal
is now 1, and lp-fill-unchanged holds every net's wiring byte for byte.

The slack of the filled layout equals release 2.0's to the last digit
(setup +0.64182 ns, hold +0.058259 ns), so the sign-off's extraction does not
see the fill. The open extractor that reads the DEF was seen to add 0.000 pF
for all fill shapes, and 20.4 pF for the same shapes made part of VSS.

This record first gave the shift setup slack as +16.104, +17.190 and
+17.792 ns (slow, typical, fast) against run 14's +15.700, +16.970 and
+17.675 ns. Those three figures were wrong as the worst setup slack: they
are the sign-off's item setup/shift/CORNER, which judges paths that end at a
register (sym_out_ready to u_out_merge.port_data_q[41], at every corner),
while the worst shift path ends at an output port and stands in the item
output_setup/shift/CORNER (u_power_ctrl.u_iso_hold to scan_out[0]: +15.699,
+16.970 and +17.675 ns). The sign-off's figure setup_slack_shift_CORNER_ns
is the worse of the two, and run 14 recorded that figure. Run 16's own
report gives both items with the same values as run 14's report, and
release 2.0's figures too; see section 8.

4.2 Whole sign-off
------------------

The release run of section 7 ran the whole sign-off on a clean checkout of
40811fd (``-j 8``) in 49 min, and it passed (31 passed; not applicable:
lock, rebuilt, levels). The DRC with the density rules and the kit's extra
rules took 2,868 s of it. Lines from its report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2868 s
   PASS  lvs          10 of 10 items passed, 1292 s
   PASS  routing      6 of 6 items passed, 961 s
   PASS  frozen       8 of 8 items passed, 409 s
   PASS  faults       3 of 3 items passed, 55 s
   PASS  record       21 of 21 items passed, 0 s
   deck  ran 862 KLayout rules, density; markers in build/signoff/sesia_vec_lp_fill/drc
   total     68.11 mW on the run test=workload,seed=1,cases=, mode func, corner typ_1p20V_25C
   drop/VDD_SW  0.76317 % (at most 1.6), 9.16 mV at u_canceller/_25670_ (803.785, 581.785)
   setup/func/slow_1p08V_125C  0.64182 ns (at least 0), u_bypass.write_ptr_q[0]$_DFFE_PP0P_/Q
                               to u_out_merge.port_data_q[23]$_DFFE_PP0P_/D
   hold/func/fast_1p32V_m40C  0.058259 ns (at least 0), tb_in_data[110] to u_through_bus.stage1_data[110]$_DFF_PP0_/D
   nets_rerouted  1 (at most 1)
   lp_fill_tm2_keepout  the command exited with 1 and printed 'um from VDD wire'
   SIGNOFF PASS sesia_vec_lp_fill: 31 passed; not applicable: lock, rebuilt, levels

The lock is not applicable on the clean checkout, since it has no
specification lock beside it, and the working build's runs passed it (make
ci-lp-fill). The record check finds every figure within its tolerance of the
recorded one. The power run's notes say that glitch power is left out and
that the activity is counted from 244,475 to 322,903 ns. The RTL check rests
357 of 23,796 compare points (the lanes' products) on random cycles, and the
mutant check caught 29 of 30 and 18 of 20 control mutants, release 2.0's
survivors 20, 98 and 106 left, each settled by a proof (Sesia-VEC
verification plan, section 7.2).

4.3 Own checks and views
------------------------

``make lp-fill-own`` ran every step on the filled layout in the release run,
and none failed (lp-fill-own: 0 of 5 steps failed in 207 s). Each step was
also run on its bad input on the working build, and each failed (Sesia-VEC
verification plan, section 9). lp-fill-timing runs on the kit's Liberty, as
the layout stages do. Its figures with the sign-off's Liberty come from the
same check with ``LP_FILL_TIMING_LIBERTY=platform`` on the working build
(table of section 5). Lines from the release run's log:

.. code-block:: text

   NETS: 43243 entries equal
   pins against build/eco3/final.def: 710 of 710, 0 missing, 0 added, 0 moved; order of east 325, south 57, west 325
   37265 TopMetal2 fill shapes; fill is at least 5.0 um wide and keeps 3.0 um from other fill and 5.0 um from every other TopMetal2 shape
   narrowest fill: 5.000 um; least gap of fill to fill: 3.000 um, to other shapes: 5.000 um (VDD)
   nominal capacitance of 43243 nets: 795.515 pF without fill, 837.235 pF with the fill grounded, 41.720 pF (5.24%) added
   func      slow     +0.4901   +0.3994   +0.3876   ...   +0.2161   +0.2201   +0.1866
   func      fast     +2.8055   +2.7687   +2.7550   ...   +0.0431   +0.0447   +0.0307
   lp-fill-own: 0 of 5 steps failed in 207 s

``make lp-fill-check-views`` in the release run built the views of the
filled layout and passed the abstract, all nine models, the power intent and
the netlist (check-views: 0 failed). The netlist view and the abstract equal
release 2.0's byte for byte (those of the working build's make lp-views). The parasitics differ, since the layout tool's extraction
takes the fill as floating metal. The largest model difference is that of
rst_n, +43.4 ps of setup at the slow corner against 50 ps. Lines from its
log:

.. code-block:: text

   PASS lef pins: 5024 checks; 710 pins (VDD, VDD_SW, VSS supplies), 721 shapes, OBS on 7 layers (7 routed), 14 macros
   PASS sesia_vec_slow_func.lib: 707 ports, 1356 slacks compared, worst difference +43.4 ps (rst_n setup), 3 s
   PASS sesia_vec_fast_func.lib: 707 ports, 1356 slacks compared, worst difference -12.8 ps (tx_rst_n setup), 2 s
   PASS upf regions: 481444 checks; 120246 cells, 240506 supply pins, 102 clamps, domains PD_AON (always_on) and PD_SW (switched), supplies VDD VDD_SW VSS
   PASS netlist view equal to the RTL (log build/lp_fill/views/work/equivalence.log)
   check-views: 0 failed

5. Before and after
===================

The table compares release 2.0 (run 14) with release 2.1. Densities are the
deck's global figures and the lowest of the 20 windows by
scripts/density_table.py, which gives the deck's global figures to the
digit. Slacks are the sign-off's and TNS is 0 in every mode and corner of
both. The timing with the fill is lp-fill-timing's on the sign-off's Liberty
(LP_FILL_TIMING_LIBERTY=platform), without fill, with the fill grounded and
with unfilled early and grounded late parasitics (bounded).

.. table:: Release 2.0 and release 2.1

   ============================================= ========================== ==========================
   Figure                                        Release 2.0 (run 14)       Release 2.1 (run 16)
   ============================================= ========================== ==========================
   Activ, global and lowest window               33.45%, 32.51%             36.18%, 35.49%
   GatPoly, global                               21.12%                     21.12%
   Metal1, global and lowest window              31.71%, 28.72%             37.45%, 34.98%
   Metal2                                        24.36%, 14.11%             38.20%, 26.72%
   Metal3                                        29.40%, 19.42%             36.08%, 26.40%
   Metal4                                        31.65%, 20.70%             43.45%, 30.29%
   Metal5                                        10.24%, 7.50%              42.21%, 29.03%
   TopMetal1, global                             15.52%                     44.19%
   TopMetal2, global and lowest window           20.58%, 19.75%             44.69%, 44.17%
   Density markers, other DRC markers            43, 0                      0, 0
   LVS, router violations, antennas              clean, 0, 0                clean, 0, 0
   DRC run time with the density rules           2,340 s                    2,507 s (working build)
   Setup WNS, slow: func, func_off, shift (ns)   +0.642, +0.642, +15.700    +0.642, +0.642, +15.699
   Setup WNS, typical: func, func_off, shift     +2.395, +2.414, +16.97     +2.395, +2.414, +16.970
   Setup WNS, fast: func, func_off, shift        +2.821, +2.821, +17.68     +2.821, +2.821, +17.675
   Hold WNS, slow, typical, fast (every mode)    +0.240, +0.127, +0.058     +0.240, +0.127, +0.058
   Setup, func, slow: unfilled, grounded,        +0.598 (no fill)           +0.598, +0.507, +0.495
   bounded (lp-fill-timing)
   Hold, func, fast: unfilled, grounded,         +0.059 (no fill)           +0.059, +0.060, +0.046
   bounded (lp-fill-timing)
   Net capacitance, layout tool's extraction     795.5 pF                   837.2 pF with the fill
                                                                            grounded (+5.2%)
   Power at the peak window                      56.06 mW                   68.11 mW
   Clock, registers, combinational, macros       8.42, 26.65, 18.10, 2.89   8.42, 26.65, 18.10, 14.94
   VDD, VDD_SW                                   21.74, 34.32 mW            21.74, 46.37 mW
   IR drop, VDD, VDD_SW, VSS                     0.51%, 0.61%, 0.69%        0.51%, 0.76%, 0.75%
   VDD_SW share of the 2% at 1.25 x peak         38%                        48% (12.55 mV left)
   ============================================= ========================== ==========================

The timing check's figures for every mode and corner are listed below, on
the sign-off's Liberty (``LP_FILL_TIMING_LIBERTY=platform``, working build,
the same layout as the release run's), without fill, with the fill grounded
and bounded. Setup TNS is 0 in every case, and hold is the same in every
mode, since its worst ends are the through bus's first stage.

.. table:: Slack with the fill's capacitance (ns), without / grounded / bounded

   ===== ====== ========================== ========================== ==========================
   Check Corner func                       func_off                   shift
   ===== ====== ========================== ========================== ==========================
   Setup slow   +0.598 / +0.507 / +0.495   +0.598 / +0.507 / +0.495   +15.502 / +15.410 / +15.373
   Setup typ    +2.391 / +2.368 / +2.349   +2.405 / +2.391 / +2.373   +16.846 / +16.795 / +16.771
   Setup fast   +2.820 / +2.783 / +2.769   +2.820 / +2.783 / +2.769   +17.592 / +17.563 / +17.550
   Hold  slow   +0.240 / +0.244 / +0.209   the same                   the same
   Hold  typ    +0.127 / +0.129 / +0.110   the same                   the same
   Hold  fast   +0.059 / +0.060 / +0.046   the same                   the same
   ===== ====== ========================== ========================== ==========================

On the kit's Liberty, as lp-fill-own runs the check, the bounded worst are
+0.388 ns of setup (func, slow) and +0.031 ns of hold (fast), and the
grounded fill adds 41.72 pF of 795.52 pF (46.73 pF at the slow corner's
scaling).

The rails of release 2.1 are release 2.0's rail figures (Sesia-VEC
integration notes, section 15.3) with the 12.05 mW of macro_mw on VDD_SW,
where the macros are. The timing check's unfilled setup at the slow corner
(+0.598 ns) lies 44 ps under the sign-off's, since its extraction is the
layout tool's, and its hold within 1 ps.

6. Not run or open
==================

Nothing of the release is open. The sign-off's extraction does not see the
fill, so the signed-off slack is release 2.0's and the fill's effect rests on
the project's own check, on the layout tool's extraction, with grounded fill
as the bound on capacitance and the bounded case for slack. Crosstalk
through the fill is not analysed. Activ filler exists in the GDS only and no
extraction models it. Release 2.0's own checks that read only the netlist
(scan, isolation, BIST, four-state, hold screen, spares, clocks,
equivalence) were not run again on release 2.1, since its netlist and DEF
are held to release 2.0's. The release bars leave out the kit's extra DRC
rules, and the whole sign-off ran them. The shift figure's difference from
run 14's record (section 4.1) was a misread item, traced in section 8.

7. Clean checkout
=================

The release run (``make lp-fill-release`` on a clean checkout of the release
commit 40811fd, with an empty build folder) took 5,929 s. It built releases
1.0 to 1.3 and 2.0 to their final files, filled release 2.0's layout, and ran
the whole sign-off of section 4.2 (SIGNOFF PASS), the own checks (0 of 5
steps failed), the views of the filled layout with their read-back checks
(none failed), and the release bars, ``signoff run
signoff/sesia_vec_lp_fill.toml --release``, which gave SIGNOFF PASS with the
kit's extra DRC rules left out for a block of over 10,000 cells (DRC 2,045
s). Its last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2045 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS sesia_vec_lp_fill: 31 passed; not applicable: lock, rebuilt, levels
   lp-fill-release: 0 of 3 steps failed

A second clean checkout of 40811fd built releases 1.0 to 3.0 (``make final
eco1-final eco2-final eco3-final grade133-final lp-final m7-final``) in 805
s. The final files of every release are listed below (first 16 hex digits
of their SHA-256). Those of releases 1.0 to 3.0 equal runs 9 to 15, and
release 2.1's equal the working build's, whose pictures the release notes
show.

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
   ======= ================ ================ ================

CI, ``bash .ci/run`` on a fresh clone of 40811fd with an empty HOME, passed
in 792 s (ci: 12 passed, 0 failed, ci-lp-fill among them).

8. Shift setup slack against run 14
===================================

Run 14 recorded release 2.0's shift setup slack as +15.700, +16.970 and
+17.675 ns, and this record first gave +16.104, +17.190 and +17.792 ns for
the same layout. The reports of both runs were read side by side: run 14's
clean checkout of decb1e7 (sign-off sesia_vec_lp) and run 16's clean
checkout of 40811fd (sign-off sesia_vec_lp_fill). Both reports name the
sign-off command as version 1.6d, both read the same committed SDC, and
their effective SDC and timing scripts differ only in the checkout's path.
The port budgets of at_mean_arrival take the same reference pins in both
(slow corner: u_canceller/u_accum.z_lower_s2[1]$_DFF_P_/CLK on 371 clk
port delays, u_through_bus.stage1_data[169]$_DFF_PP0_/CLK on 1,041 txclk
ones), and the mean clock arrivals are equal (clk 1.8213 ns, txclk
0.7862 ns at the slow corner). The shift corners' setup path reports are
equal byte for byte.

.. table:: Shift setup slack in the reports of runs 14 and 16 (equal in both)

   ================= ============================= ===============================
   Corner            Item setup/shift/CORNER       Item output_setup/shift/CORNER
                     (paths into registers)        (paths to output ports)
   ================= ============================= ===============================
   slow_1p08V_125C   +16.104 ns                    +15.699 ns
   typ_1p20V_25C     +17.190 ns                    +16.970 ns
   fast_1p32V_m40C   +17.792 ns                    +17.675 ns
   Path              sym_out_ready to              u_power_ctrl.u_iso_hold/Q to
                     u_out_merge.port_data_q[41]/D scan_out[0]
   ================= ============================= ===============================

The sign-off's figure setup_slack_shift_CORNER_ns (15.699467, 16.970425 and
17.675371 ns) is the worse of the two items. In func and func_off the worst
path ends at a register, so the item and the figure agree there; in shift
the worst path is the scan output from u_power_ctrl.u_iso_hold, which the
40 ns shift budget leaves about 15.7 ns.

Cause: nothing changed between the runs. Run 14 recorded the figure, and
this record first took the item setup/shift/CORNER, which leaves out the
output ports. Its three shift figures were wrong as worst setup slack and
are now the figure of run 16's own report: +15.699, +16.970 and +17.675 ns.
Run 14's +15.700 ns is 15.699467 rounded twice (to the report's 15.6995,
then to three places); to three places it is +15.699 ns. The sentence of
section 4.1 that the working build's sign-off of release 2.0 "reads
+16.104 ns too" was the same item, and true of it.
