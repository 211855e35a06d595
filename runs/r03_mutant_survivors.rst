.. ============================================================================
.. r03_mutant_survivors.rst - tests for the surviving mutants
.. ============================================================================

==================================
Run 3: tests for surviving mutants
==================================

The mutant check of run 1 passed its bars with nine survivors. Each was read
against the RTL to find a legal input sequence that shows it at a port.

.. table:: Survivors and their outcome

   ========================================== ============================================================
   Mutant                                     Outcome
   ========================================== ============================================================
   out_merge.sv:87, skid type bit stuck at 0  Caught. The backpressure case now starts a symbol at about a
                                              third of its tones, so type-1 beats wait in the skid entry
   cfg_parser.sv:264, started_q without reset Caught. The resets case sends code 0 canceller tones first
                                              after a rst_n, which must take tone index 0
   coef_bank.sv:81, read_q stuck at 1         Not observable. The macro changes A_DOUT only on a read, and
                                              read_q is exactly that condition, so capture_q holds the
                                              same value after the first read in both designs
   power_ctrl.sv:28, pc_clk_en_q stuck at 1   Not observable. pc_clk_en may be low only under isolation,
                                              where every use of a canceller output is gated by power_on,
                                              and power-up holds pc_rst_n with the clock running
   row_accum.sv:237, first_valid without      Not observable. Every legal canceller reset has a gated clock
   reset                                      edge while reset is still asserted, which loads 0
   power_ctrl.sv:57, clamps never clamp (two  Not observable in RTL. The band gates every clamped signal with
   mutants)                                   power_on. The clamps matter only with unknown switched
                                              outputs, which the final-netlist four-state run checks
   slot_sched.sv:243, ~bist_busy stuck at 1   Not observable. BIST starts only with the feed empty, and
   in beat_admit                              cancel_en is held at 0 while ready is clear
   ========================================== ============================================================

.. table:: Mutant check before and after (same draw)

   ======= ================== ==================
   Draw    Before             After
   ======= ================== ==================
   All     26 of 30 (87%)     27 of 30 (90%)
   Control 15 of 20 (75%)     16 of 20 (80%)
   ======= ================== ==================

The bars are 85% and 70%. The bench check took 10.5 s for its twelve runs.
The five survivors that no port shows are listed in the README as a known
weakness of the RTL bench.
