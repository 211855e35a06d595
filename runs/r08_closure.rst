.. ============================================================================
.. r08_closure.rst - sign-off of the outline at the area goal
.. ============================================================================

==========================================
Run 8: sign-off of the outline at the goal
==========================================

The frozen outline of run 7 (die 2,212.32 x 1,746.36 um, 3,863,507 um2,
aspect 1.267) was laid out from the frozen netlist through every stage, the
new ECO stage included, and signed off with
``make signoff SIGNOFF_ARGS=--record`` on commit 5f703b5. The pending list is
empty. The verdict and the check lines of the report were::

   PASS  slack        57 of 57 items passed, 265 s
   PASS  electrical   28 of 28 items passed, 265 s
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           3 of 3 items passed, 546 s
   PASS  lvs          10 of 10 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 628 s
   PASS  drc          3 of 3 items passed, 1484 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sesia_vec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

1. Violations burned down
=========================

The first whole sign-off of the new outline, before the ECO stage existed,
passed every check but two: goals, because the pending row on the die area
had nothing left to hold, and record, because runs/signoff.csv still held
run 6's figures. Its hold margin was +0.033 ns at the fast corner.

The ECO stage then repaired hold on the routed database to 0.08 ns at both
corners on the layout tool's own extraction (6 buffers, 5 of them resized).
The next sign-off failed electrical on two capture register outputs::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
   u_canceller/u_store.g_bank[5].u_bank.capture_q[15]$_DFFE_PP_/Q 305 fF
   (at most 300), ...g_bank[4].u_bank.capture_q[60]$_DFFE_PP_/Q 301 fF

The layout tool's nominal extraction read them at 274 and 269 fF, and
sign-off's slow corner takes 1.12 times the nominal capacitance. The ECO now
runs design repair with 15% margins first, which put 7 buffers on 4 nets and
took the two outputs to 76 and 132 fF. That run is this record. No setup,
slew, fanout, antenna, DRC, LVS or drop violation appeared in any of the
three runs.

.. table:: Before and after the ECO (sign-off figures)

   ======================================== ================ ================
   Figure                                   Routing stage    ECO stage
                                            only             (this run)
   ======================================== ================ ================
   Setup, worst, slow corner                +0.777 ns        +0.768 ns
   Hold, worst, fast corner                 +0.033 ns        +0.091 ns
   Capacitance over the limit               0 pins           0 pins
   ======================================== ================ ================

2. Results
==========

The worst slack of each mode and corner is listed below, from the sign-off
command's timing of the extracted layout with 5% derates.

.. table:: Worst slack by mode and corner (ns)

   ======== ============ ============ ============ ============
   Mode     Setup, slow  Setup, fast  Hold, slow   Hold, fast
   ======== ============ ============ ============ ============
   func     +0.768       +2.774       +0.312       +0.091
   func_off +1.028       +2.774       +0.312       +0.091
   shift    +15.824      +17.695      +0.312       +0.091
   ======== ============ ============ ============ ============

The worst setup path runs from g_bank[5]'s A_DOUT[60] to its capture
register, and the worst fast hold paths from scan_in[8] and tb_in_data[159]
to their first registers. The other figures are listed below.

.. table:: Sign-off figures

   ============================================ ===========================================
   Figure                                       Value
   ============================================ ===========================================
   Die, core                                    2,212.32 x 1,746.36 um, 2,192.16 x 1,723.68 um
   Die area, aspect ratio                       3,863,507 um2 (goal 3,864,000), 1.267 (1.2 to 1.4)
   Standard-cell area, utilization              813,882 um2, 51.6%
   Placed cells without fill, registers         49,016, 6,497
   Synthesis buffers removed before placement   2,693
   Clock latency, skew (both clk branches)      1.658 ns mean, 0.133 ns (slow corner)
   Macro clock pins, registers                  1.645 to 1.698 ns, 1.589 to 1.721 ns
   Router violations, DRC markers               0, 0
   Power at the peak window                     97.8 mW
   Static IR drop, VDD, VDD_SW, VSS             0.54%, 1.17%, 0.89% (limit 1.6%)
   Wire length                                  4.68 m
   tone_cycles, tone_latency, symbol_cycles     18, 57, 9,243
   Coverage, mutants (all, control)             99.0% and 98.0%, 90% and 80%
   ============================================ ===========================================

The project's own checks then passed on the final layout and netlist: the
floorplan check with the outline goals, TopMetal2 spacing (least gap
6.0 um), clock skew by branch, the four-state run of the RTL, the scan shift
of all 24 chains, the netlist run with every switched output unknown and
isolation on, and the netlist BIST run of all 14 macros. The hand-off views
were rebuilt from this layout and read back by ``make check-views``.

3. Not checked
==============

The DRC deck's density rules were not run (the sign-off's default leaves
them out); the TopMetal2 straps cover 20% of the switched region against the
technology LEF's minimum density of 25% (design review item DR-27). The
insides of the SRAM macros are black boxes to both decks. The GDS of this
run carried KLayout's header dates; the merge now writes none, so a rebuild
gives the same bytes.
