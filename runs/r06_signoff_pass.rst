.. ============================================================================
.. r06_signoff_pass.rst - whole sign-off of the routed layout
.. ============================================================================

==========================================
Run 6: whole sign-off of the routed layout
==========================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout from synthesis
(the stages were unchanged, so the stamps held), ran the sign-off command in
every mode and corner, and then the project's own checks of the final
layout and netlist. The run was made on commit 50f7109 with the pending list
holding only the outline row, and it wrote runs/signoff.csv. The verdict and
the check lines of the report were::

   PASS  slack        57 of 57 items passed, 146 s
   PASS  gatesim      24 of 24 items passed, 336 s
   PASS  routing      6 of 6 items passed, 347 s
   PASS  power        4 of 4 items passed, 359 s
   PASS  ir           3 of 3 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 480 s
   PASS  lvs          10 of 10 items passed, 537 s
   PASS  rtl          7 of 7 items passed, 558 s
   PASS  drc          3 of 3 items passed, 1306 s
   SIGNOFF PASS sesia_vec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slack of each mode and corner is listed below, from the sign-off
command's timing of the extracted layout with 5% derates.

.. table:: Worst slack by mode and corner (ns)

   ======== ============ ============ ============ ============
   Mode     Setup, slow  Setup, fast  Hold, slow   Hold, fast
   ======== ============ ============ ============ ============
   func     +0.748       +2.792       +0.228       +0.058
   func_off +0.970       +2.792       +0.148       +0.028
   shift    +15.719      +17.732      +0.228       +0.058
   ======== ============ ============ ============ ============

The worst path of each check is listed below.

.. table:: Worst paths

   ======== ============ ========== ===================================================================
   Mode     Corner, kind Slack (ns) Path
   ======== ============ ========== ===================================================================
   func     slow, setup  +0.748     g_bank[6] macro A_DOUT to its capture_q[7]
   func     fast, hold   +0.058     pc_rst_n port to u_power_ctrl.pc_rst_q
   func_off slow, setup  +0.970     u_in_port.head_data_q[62] to u_bypass.data_q[2][1]
   func_off fast, hold   +0.028     pc_rst_n port to u_power_ctrl.pc_rst_q
   shift    slow, setup  +15.719    sym_in_valid port to u_in_port.ready_q
   shift    fast, hold   +0.058     pc_rst_n port to u_power_ctrl.pc_rst_q
   ======== ============ ========== ===================================================================

The other figures of the run are listed below.

.. table:: Sign-off figures

   ============================================ ===========================================
   Figure                                       Value
   ============================================ ===========================================
   Cells after synthesis (logic cells)          41,612 (38,917)
   Placed cells without fill, registers         49,808, 6,497
   Die, core                                    2,199.36 x 1,799.28 um, 2,179.20 x 1,776.60 um
   Clock latency, skew, port skew               1.739 ns, 0.210 ns, 0.117 ns
   Largest clock-pin slew at typical            60 ps
   Router violations, DRC markers               0, 0
   Power at the peak window                     98.8 mW (macros 26.6 mW)
   Static IR drop, VDD, VDD_SW, VSS             0.55%, 1.28%, 0.92% (limit 1.6%)
   Coverage, lines and branches                 99.0%, 98.0%
   Mutants caught, all and control              90%, 80%
   tone_cycles, tone_latency, symbol_cycles     18, 57, 9,243
   ============================================ ===========================================

The project's own checks then passed on the final layout and netlist: the
floorplan check, TopMetal2 spacing (least gap 6.0 um), clock skew by branch,
the four-state run of the RTL, the scan shift of all 24 chains, the netlist
run with every switched output unknown and isolation on, and the netlist
BIST run of all 14 macros.

Not checked: the DRC deck's density rules (the sign-off's default leaves them
out), and the inside of the SRAM macros, which both decks take as black
boxes. The outline stays open: it is 49.1% utilized at 1.23 to 1, against
the specification's 52% at about 1.3 to 1, which cannot hold the macro
stack with routable channels (runs/r04_channels.rst).
