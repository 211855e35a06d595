.. ============================================================================
.. integration.rst - what chip integration needs from the block
.. ============================================================================

===========================
Sesia-VEC integration notes
===========================

1. Block
========

Sesia-VEC is a flat hard macro in IHP SG13G2. Its frozen outline is a die of
2,212.32 x 1,746.36 um around a core of 2,192.16 x 1,723.68 um, as in the LEF
view. The block holds 14 SRAM macros and two power
domains, with the canceller on the switched supply VDD_SW and the rest on the
always-on supply VDD. The block uses Metal1 to Metal5 for signals and Metal5,
TopMetal1 and TopMetal2 for its grid, so the chip routes no signal across it.
Everything seen at the ports is specified in Sesia-VEC block interface, and
the design in Sesia-VEC implementation specification.

2. Hand-off views
=================

The hand-off views are built by ``make views`` from the routed layout, after
``make final``, and written under build/views/. ``make check-views`` reads the
LEF and each Liberty model back. They are listed below. Liberty models exist for
each corner and mode. The slow corner is 1.08 V and 125 C. The fast corner is
1.32 V and -40 C for the standard cells, with the SRAM macros' fast model,
which is characterized at -55 C.

.. table:: Hand-off views in build/views/

   ============================== ===============================================
   File                           Content
   ============================== ===============================================
   sesia_vec.gds                  Layout, with the kit's cells and macros merged
   sesia_vec.lef                  Abstract with pins, supply pins and
                                  obstructions
   sesia_vec_slow_func.lib        Timing model, slow corner, mode func
   sesia_vec_slow_func_off.lib    Timing model, slow corner, mode func_off
   sesia_vec_slow_shift.lib       Timing model, slow corner, mode shift
   sesia_vec_fast_func.lib        Timing model, fast corner, mode func
   sesia_vec_fast_func_off.lib    Timing model, fast corner, mode func_off
   sesia_vec_fast_shift.lib       Timing model, fast corner, mode shift
   sesia_vec.v                    Routed netlist with the scan chains stitched
   sesia_vec_slow.spef            Parasitics, slow corner, maximum RC
   sesia_vec_fast.spef            Parasitics, fast corner, minimum RC
   sesia_vec_func.sdc             Block constraints, mode func
   sesia_vec_func_off.sdc         Block constraints, mode func_off
   sesia_vec_shift.sdc            Block constraints, mode shift
   sesia_vec.upf                  Power intent of both domains and the clamps
   sesia_vec.pins                 Copy of the pin order written by the
                                  floorplan stage
   ============================== ===============================================

The parasitics of the views come from the layout tool's own extraction with
the platform's nominal rules, scaled by 1.12 for the slow corner and 0.88 for
the fast one. They agree with the sign-off's extraction in total capacitance
(822.1 against 819.0 pF) but not in resistance, so timing on them differs from
the sign-off's: the worst fast-corner hold reads +0.07 ns there against
+0.091 ns at sign-off, and the worst slow setup 0.65 ns against 0.768 ns
(run 8). The timing models inherit that difference. Each model is written in
a session of its own with one corner loaded. The SPEF files use the divider ``|``, because
the flat instance names contain ``/``. The SDC views still source the sign-off
command's helper for the mean clock arrival.

The modes are defined in Sesia-VEC implementation specification, section 6.
func_off is the mode with the canceller isolated and its clock stopped, in
which the through bus and the bypass keep running.

3. Supplies
===========

Supply enters on TopMetal2 at the die edge. The nets and taps are listed
below. Both supplies are nominally 1.2 V, and the block has no level shifter,
so VDD_SW must be at the voltage of VDD whenever it is on.

.. table:: Supply nets

   ====== =========== ====================== =================================
   Net    Domain      Taps                   Use
   ====== =========== ====================== =================================
   VDD    always-on   4 on the south edge    Band logic, clamps, through bus
   VDD_SW switched    4 on the north edge    Canceller and the 14 macros, from
                                             its own board regulator
   VSS    both        3 on the north edge,   Ground of both domains
                      3 on the south edge
   ====== =========== ====================== =================================

The chip's TopMetal2 connections to the taps must keep 5 um from any TopMetal2
line of the block where one of them is wider than 5 um and they run side by
side for over 50 um (rule TM2.bR).

4. Power sequence
=================

The power sequencer drives pc_iso_en, pc_clk_en and pc_rst_n on clk, and the
sequences are specified in Sesia-VEC block interface, section 6.3. VDD_SW may
be removed only after pc_rst_n is asserted, and pc_clk_en must be high
whenever pc_iso_en is low. The host reloads the coefficients after each
power-up, BIST run and rst_n before it sets cancel_en. VDD stays on whenever
the chip runs, because the link and the through bus depend on it.

5. Clocks and port budgets
==========================

clk (117.5 MHz) and txclk (150 MHz) enter on the south edge and are
asynchronous to each other. In scan shift both run at 25 MHz. A budget is the
time that the chip may spend outside the block, before an input pin or after
an output pin. It is counted from the mean clock arrival at the block's
registers, so the chip must deliver its clock to the neighbouring registers at
that mean arrival, and any difference comes out of the budget. The Liberty
models carry the block's insertion delay. The budgets are listed below.

.. table:: Port budgets

   ============== ============================================== ===== ==================
   Interface      Ports                                          Clock Budget
   ============== ============================================== ===== ==================
   Symbol input   sym_in_valid, sym_in_type, sym_in_data in,     clk   3.4 ns each way
                  sym_in_ready out
   Symbol output  sym_out_valid, sym_out_type, sym_out_data out, clk   4.25 ns each way
                  sym_out_ready in
   Through bus    tb_in_valid, tb_in_data in, tb_out_valid,      txclk 3.0 ns each way
                  tb_out_data out
   Power control  pc_iso_en, pc_clk_en, pc_rst_n                 clk   4.2553 ns (half
                                                                       the period)
   Scan           scan_in and scan_out of chains 0 to 21         clk   half the period
   Scan           scan_in and scan_out of chains 22 and 23       txclk half the period
   Scan controls  scan_en, scan_mode                             both  half the period
   ============== ============================================== ===== ==================

The scan rows apply in func and func_off. In shift all ports have half the
40 ns period each way. The block is timed with its inputs driven by
sg13g2_buf_4 and its outputs loaded with 20 fF. rst_n and tx_rst_n are
asynchronous, and their release is resynchronized inside the block.

6. Scan
=======

The block has 24 scan chains, and chain n shifts from scan_in[n] to
scan_out[n]. Chains 0 to 17 are in the switched domain on the gated clk,
chains 18 to 21 in the always-on clk logic and chains 22 and 23 on txclk. Each
chain holds at most about 300 flops, and the netlist view gives the stitched
order. During scan test, VDD_SW must be on and pc_iso_en low, because the
canceller's chains leave through the isolation clamps. scan_mode forces the
canceller's clock gate on and holds the internal resets inactive. In
functional mode the chip holds scan_en and scan_mode low.

7. Pins
=======

The west and east edges carry 325 signal pins each, all within the always-on
band along the south edge. The west edge holds the symbol input and the
through-bus input, and the east edge the symbol output and the through-bus
output. These pins take turns on Metal3 and Metal5, 0.42 um apart, with the
through bus lowest, and bit i of tb_in_data and of tb_out_data sit at the same
height. The south edge carries the power-control inputs, the clocks, the
resets and the scan pins on Metal2 and Metal4, 57 in all. The positions are
given by the pin order written by the floorplan stage, which the LEF view
follows.

8. IR drop share
================

The block's static IR limit is 1.6% on each rail at its peak workload power,
which is 2% (24 mV) at 1.25 times that power. It is measured from the
TopMetal2 taps with the taps held at the supply, and it covers the drop inside
the block only. The drop of the chip's grid from the pads to the taps adds to
it, and the chip's limit must cover both.
