.. ============================================================================
.. r09_release.rst - release 1.0: sign-off, views and release bars
.. ============================================================================

=================================================
Run 9: release 1.0, sign-off, views, release bars
=================================================

Run 9 was made on a clean checkout of commit 7d3c187, in a new folder with an
empty build/. ``make synth final`` rebuilt every stage to the GDS, the ECO
stage included, and gave a final DEF and GDS equal byte for byte to those of
the working build. The three steps of ``make release`` then ran side by side
on that build: ``make signoff`` (the whole sign-off with the kit's extra DRC
rules, then the project's own checks), ``make views check-views``, and
``signoff run signoff/sesia_vec.toml --release``. Each passed::

   make signoff:   SIGNOFF PASS sesia_vec: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   PASS  drc          3 of 3 items passed, 1559 s
                   signoff: 0 of 5 steps failed
   --release:      SIGNOFF PASS sesia_vec: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   check-views:    check-views: 0 failed

The record check compared the run's figures with runs/signoff.csv, which
holds run 8's, and passed all 21 items. The pending list is empty.

1. Changes since run 8
======================

The routing and ECO stages now extract with the technology LEF's cut
resistances, as the sign-off does, where they took a tenth of them from the
platform's wire settings. The ECO then needed 3 hold buffers instead of 6.
The layout is otherwise that of run 8. The hand-off views gained a typical
corner, the sign-off's extraction scheme, stand-alone constraints, netlists
with supply ports, a power intent of the routed netlist and mended reset arcs,
and ``make check-views`` now holds them to the layout.

2. Results
==========

The worst slack of each mode and corner is listed below, from the release
run's timing of the extracted layout with 5% derates.

.. table:: Worst slack by mode and corner (ns)

   ======== ============ ============ ============ ============
   Mode     Setup, slow  Setup, fast  Hold, slow   Hold, fast
   ======== ============ ============ ============ ============
   func     +0.768       +2.811       +0.271       +0.081
   func_off +1.028       +2.811       +0.240       +0.053
   shift    +15.824      +17.695      +0.292       +0.081
   ======== ============ ============ ============ ============

The worst hold, +0.053 ns in func_off at the fast corner, runs from scan_in[19]
to the scan input of a control counter. The ECO repairs hold with the
constraints of func only, and in func_off this path keeps 28 ps less. The
other figures are listed below.

.. table:: Release figures

   ============================================ ===========================================
   Figure                                       Value
   ============================================ ===========================================
   Die, core                                    2,212.32 x 1,746.36 um, 2,192.16 x 1,723.68 um
   Die area, aspect ratio                       3,863,507 um2 (goal 3,864,000), 1.267 (1.2 to 1.4)
   Cells after synthesis, placed cells          41,612, 48,999
   Standard-cell area, utilization              813,833 um2, 51.6%
   Clock latency (mean), skew, port skew        1.623 ns, 0.172 ns, 0.078 ns (sign-off, slow)
   Clock pin slew, slow and fast                96.8 ps and 42.1 ps (limit 150 ps)
   Router violations, DRC markers, LVS          0, 0 (extra rules included), clean
   Power at the peak window                     97.8 mW (macros 26.6 mW, clock 13.5 mW)
   Static IR drop, VDD, VDD_SW, VSS             0.54%, 1.17%, 0.89% (limit 1.6%)
   tone_cycles, tone_latency, symbol_cycles     18, 57, 9,243
   Coverage, mutants (all, control)             99.0% and 98.0%, 90% and 80%
   ============================================ ===========================================

The project's own checks passed on the final layout and netlist, as listed
below.

.. table:: Own checks of run 9

   =============================================== ============================================
   Check                                           Result
   =============================================== ============================================
   Floorplan, outline goals, scan and domains      136,138 items passed, 0 failed
   TopMetal2 spacing (TM2.bR)                      Least gap 6.000 um, 0 violations
   Clock skew by branch, clock pin slew            Skew 0.133 ns across both clk branches, 0.300
                                                   limit; slew 96.8 ps, 150 ps limit
   Four-state run of the RTL                       No unknown control output after reset
   Scan shift of all 24 chains                     Every chain traced and shifted
   Netlist run, switched outputs unknown,          0 unknown cycles at every output, 102 clamp
   isolation on                                    outputs held, 91 of 91 records matched
   Netlist BIST of all 14 macros                   Busy for 10,245 clk cycles, bist_done 1,
                                                   bist_fail 0000
   Views read back                                 Abstract, 9 models, LEF pins, model arcs
                                                   (worst 29.7 ps on tx_rst_n, slow), power
                                                   intent and netlist equivalence all passed
   =============================================== ============================================

3. Views
========

The views of run 9 equal those of the working build byte for byte where
compared (the LEF, a model and a constraint file). Their hashes are listed
below, by the first 16 digits of the SHA-256.

.. table:: Views of release 1.0

   ============================== ================
   File                           SHA-256 (start)
   ============================== ================
   sesia_vec.gds                  eda4687a87d15ab4
   sesia_vec.lef                  49f4f0f3db75848f
   sesia_vec.v                    1ef1c4578b57bcf0
   sesia_vec_supplies.v           195d273f7085f93a
   sesia_vec.upf                  c677c2ac6dc0a1a3
   sesia_vec.pins                 049030d3139192eb
   sesia_vec_func.sdc             0bb1ea69dfcda7f6
   sesia_vec_func_off.sdc         5791f4b5deab3d18
   sesia_vec_shift.sdc            1d21cc04f109218d
   sesia_vec_slow.spef            496c98df2dbfc083
   sesia_vec_typ.spef             4da211054e71e5b6
   sesia_vec_fast.spef            46a84dba3c25d823
   sesia_vec_slow_func.lib        cdd58e090fdaec9c
   sesia_vec_slow_func_off.lib    a39637a739ee2235
   sesia_vec_slow_shift.lib       b683f3cd8035bae6
   sesia_vec_typ_func.lib         e94bb0dcc1ca02f1
   sesia_vec_typ_func_off.lib     873f87ea3ca457f6
   sesia_vec_typ_shift.lib        c46781e72ed1c85d
   sesia_vec_fast_func.lib        4a9eb2ac13c6365f
   sesia_vec_fast_func_off.lib    4a95549244bc6025
   sesia_vec_fast_shift.lib       136a0893a2ed3b3e
   ============================== ================

No view is committed, so the sign-off's rebuilt check had nothing to compare.

4. Not checked
==============

The DRC deck's density rules were not run, and the TopMetal2 straps cover
20% of the switched region against the technology LEF's minimum density of
25% (design review item DR-27). The release run left out the kit's extra DRC
rules, as the sign-off does for a release of this size; the make signoff run
of the same build ran them and passed. The insides of the SRAM macros are
black boxes to both decks. scan_mode high while VDD_SW is off would pass
unpowered outputs into the band (DR-28), which no check covers.
