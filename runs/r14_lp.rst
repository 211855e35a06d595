.. ============================================================================
.. r14_lp.rst - low-power respin, release 2.0
.. ============================================================================

=============================================
Run 14: low-power respin, release 2.0
=============================================

Release 2.0 is to lower the peak power of release 1.3 (97.8 mW at the
sign-off's typical corner) with the function, the ports and the outline
unchanged. This record starts with the baseline, which splits release 1.3's
signed-off power by cell group, unit, rail and macro access, and measures
how often each register group loads.

1. Baseline
===========

The baseline reads the whole sign-off of release 1.3 from the clean checkout
of run 12 (build/signoff/sesia_vec_eco3 of that checkout, SO below) and
changes nothing in it. Its power check computed 97.80 mW on the run
``+test=workload +seed=1`` at 8.5106 ns, mode func, corner typ_1p20V_25C,
with the SPEF of that corner and the activity of the final netlist's
zero-delay simulation counted from 244,475.28 to 322,903.44 ns (9,216 clk
cycles, one symbol of 512 tones at 18 cycles each). Every one of the
182,321 pins was annotated (SO/power/unannotated.txt is empty), and glitch
power is left out.

The tables of this section were written by one command::

   python3 scripts/power_breakdown.py --instances SO/power/instances.tsv \
       --activity SO/activity/activity.tcl \
       --macro-lib $KIT_REF/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
       --netlist SO/layout/final.pg.v --report SO/report.json \
       --duty build/lp/duty/run.log

and the load duties and access counts by the simulator run::

   respin/lp/enable_duty.sh build/eco3/src build/lp/duty 244475.28 322903.44 \
       +verilator+seed+1 +test=workload +seed=1 +period_ns=8.5106

which builds the testbench on release 1.3's patched sources (build/eco3/src
as ``make eco3-src`` writes it) with the monitor respin/lp/enable_duty.sv
bound into it, and runs the sign-off's power workload. It passed with the
sign-off's figures (peak_start_ns 244475.280, peak_end_ns 322903.440,
tone_cycles 18, tone_latency 57, symbol_cycles 9243) and counted 9,216
cycles in the window. The kit's Verilog models of the three cells that the
RTL instantiates (the clock gate, the isolation hold flop and and2_1) stall
this test at 4,578 ns in the simulator (stimulus record 5 not taken), so
the run uses functional models of its own (respin/lp/cells.sv).

1.1 Power by group
------------------

A cell belongs to the clock network when the clock ports clk or txclk reach
its data input through buffers, inverters and the clock gate alone. That is
every clkbuf_* cell of the three trees (clk, the gated branch _0088_ and
txclk), the clock gate u_clock_gate.u_cell and ECO 3's spare buffer
eco2_spare_b18_buf, which clocks the isolation hold. No clock net drives
anything but these, flop CLK pins and the macros' A_CLK and A_BIST_CLK.
Registers are the scan flops (sdfrbpq), the macros are the 14 SRAMs, and
every other cell is combinational. These classes reproduce the report's
own split exactly, as the table below shows.

The groups and their shares are given below.

.. table:: Power by group, typical corner (mW)

   ================================================  ======  ======  =====
   group                                              cells      mW      %
   ================================================  ======  ======  =====
   clock                                               1060  13.541   13.8
     clk tree, gated branch                             831  10.404   10.6
     clk tree, ungated                                  134   1.670    1.7
     txclk tree                                          94   1.460    1.5
     clock gate (u_clock_gate)                            1   0.009    0.0
   register                                            6617  37.755   38.6
     flops on clk                                      6103  30.740   31.4
     through bus flops (txclk)                          514   7.016    7.2
   combinational                                     120082  19.878   20.3
     buffers and delay cells (repair, trees, ports)    7523  10.635   10.9
     logic gates                                      35407   9.244    9.5
     fill, tap and antenna cells                      77152   0.000    0.0
   macro                                                 14  26.624   27.2
     SRAM macros                                         14  26.624   27.2
   total                                             127773  97.799  100.0
   ================================================  ======  ======  =====

The same classes against the figures of SO/report.json are given below.

.. table:: Groups against the sign-off report (mW)

   =============  ==========  ===========
   group          this table  report.json
   =============  ==========  ===========
   total              97.799       97.799
   clock              13.541       13.541
   register           37.755       37.755
   combinational      19.878       19.878
   macro              26.624       26.624
   =============  ==========  ===========

The gated branch alone takes 10.4 mW, more than the 9.2 mW of all logic
gates, and the buffers that the layout stages added (repair, high-fanout
trees and port buffers) take 10.6 mW. The 514 through-bus flops run on
txclk and draw 7.0 mW with their 1.5 mW tree.

1.2 Power by unit
-----------------

Registers and macros go by their names. Synthesis flattened the canceller's
sub-units, so a combinational cell without a unit in its name takes the
unit of the nearest register or macro that it feeds (a cell of u_canceller
only that of a unit of u_canceller), and cells that feed only output ports
form their own row. The clock network is one row.
The lanes g_lane[0] to g_lane[6] are summed in one row.

.. table:: Power by unit (mW)

   =======================  =========  =============  ======  ======
   unit                     registers  combinational  macros   total
   =======================  =========  =============  ======  ======
   u_canceller/u_store          9.508          3.136  26.624  39.268
   u_through_bus                7.016          5.407   0.000  12.423
   u_canceller/g_lane[*]        3.282          6.962   0.000  10.244
   u_canceller/u_tones          5.943          0.506   0.000   6.448
   u_canceller/u_select         2.441          1.239   0.000   3.680
   u_canceller/u_out            2.488          0.511   0.000   2.998
   u_canceller/u_accum          2.029          0.753   0.000   2.782
   u_bypass                     1.534          0.277   0.000   1.811
   u_in_port                    0.911          0.262   0.000   1.173
   u_out_merge                  0.691          0.185   0.000   0.876
   u_ctrl_regs                  0.779          0.031   0.000   0.810
   u_canceller_feed             0.565          0.060   0.000   0.624
   output port buffers          0.000          0.460   0.000   0.460
   u_canceller/u_sched          0.326          0.064   0.000   0.390
   u_path_ctrl                  0.115          0.004   0.000   0.119
   u_cfg_parser                 0.067          0.004   0.000   0.070
   u_power_ctrl                 0.031          0.000   0.000   0.031
   u_iso_* (clamps)             0.000          0.018   0.000   0.018
   u_tx_rst_sync                0.016          0.000   0.000   0.016
   u_rst_sync                   0.010          0.000   0.000   0.010
   spare cells                  0.005          0.000   0.000   0.005
   u_canceller/spare cells      0.000          0.000   0.000   0.000
   (other)                      0.000          0.000   0.000   0.000
   u_scan_gate                  0.000          0.000   0.000   0.000
   clock network                                              13.541
   total                       37.755         19.878  26.624  97.799
   =======================  =========  =============  ======  ======

The coefficient store is 40% of the total, with 26.6 mW in its macros
and 9.5 mW in its registers, 7.5 mW of which in the 1,792 capture and
pass-2 registers. The lanes' 10.2 mW is
mostly their multipliers' logic.

1.3 Power by rail
-----------------

flow/domains.tcl puts the cells of u_canceller and the macros on VDD_SW by
name, and every cell that the layout adds joins the domain of its
neighbours: a cell fed by switched logic, or whose every load is switched,
is switched. The rail is therefore read from each cell's supply pin in the
final netlist with supplies (SO/layout/final.pg.v).

.. table:: Power by rail (mW)

   ======  =====  ======  =========  =============  ======  ======
   rail    cells   clock  registers  combinational  macros   total
   ======  =====  ======  =========  =============  ======  ======
   VDD      7004   3.138     11.739          6.740   0.000  21.617
   VDD_SW  43617  10.404     26.017         13.139  26.624  76.182
   ======  =====  ======  =========  =============  ======  ======

The split by name alone would put 62.7 mW on VDD_SW. The 4,368 cells
outside u_canceller that sit on VDD_SW carry the other 13.4 mW: the gated
clock branch (831 clkbuf cells, 10.4 mW), the high-fanout trees of the
macros' shared nets and of the scan enable (2,217 tree_* cells), and repair
buffers. No cell of u_canceller is on VDD.

1.4 Macros by access
--------------------

The power engine charges A_CLK by its Liberty when-conditions and evaluates
each condition from the pin duties as if A_MEN, A_WEN and A_REN were
independent. Per bank A_MEN is high 0.111 of the time, A_REN 0.056 and
A_WEN 0.778, because A_WEN is the shared write_fire of the write queue and
is not gated by the bank's select. The engine's split, recomputed from
SO/activity/activity.tcl and the kit's typical Liberty (which differs from
SO/power/macro0.lib in no power value), is given below and adds up to the
sign-off's macro power.

.. table:: Macro power by pin and A_CLK condition, as signed off (mW)

   ================================  ======
   pin or condition                      mW
   ================================  ======
   A_CLK, A_MEN  & A_WEN  & !A_REN   10.738
   A_CLK, A_MEN  & A_WEN  & A_REN     0.722
   A_CLK, !A_MEN  & A_WEN  & !A_REN   0.595
   A_CLK, A_MEN  & !A_WEN & A_REN     0.156
   A_CLK, !A_MEN & A_WEN  & A_REN     0.134
   A_CLK, !A_MEN & !A_WEN & A_REN     0.006
   A_CLK, !A_MEN  & !A_WEN & !A_REN   0.000
   A_CLK, A_MEN  & !A_WEN & !A_REN    0.000
   A_DIN                              7.231
   A_BM                               6.987
   A_MEN                              0.026
   A_ADDR                             0.006
   A_WEN                              0.001
   A_REN                              0.001
   A_DLY                              0.000
   BIST pins                          0.000
   A_DOUT nets (switching)            0.016
   leakage                            0.006
   total                             26.624
   sign-off macro total              26.624
   ================================  ======

The simulator counted the accesses of every bank in the window: 512
reads (one per tone) and 511 or 512 writes, never both in one cycle. The
writes are the line-join stream of the workload, 14 coefficient terms per
tone, one into each macro. Charged at the typical energies they give the
table below.

.. table:: Macro power from counted accesses (mW)

   ===========================  =====  ==============  =====  ======
   access                       count  per bank-cycle     pJ      mW
   ===========================  =====  ==============  =====  ======
   reads (MEN, REN)              7168          0.0556  68.90   6.297
   writes (MEN, WEN)             7165          0.0555  80.02   7.310
   read and write in one cycle      0          0.0000
   idle with WEN high           93145          0.7219   0.55   0.658
   A_CLK by counts                                            14.265
   other pins, as signed off                                  14.251
   A_DOUT nets and leakage                                     0.022
   total by counts                                            28.537
   ===========================  =====  ==============  =====  ======

One read of every macro per tone is 6.3 mW at the typical corner (5.1 mW
at the slow corner's 56 pJ). The 26.6 mW signed off is made of three other
parts. The shared write data and byte mask (A_DIN and A_BM, built from the
queue head's 16-bit term and slot) reach all 14 macros and change in 83%
and 81% of cycles, and every bit toggle costs 0.16 pJ in every macro
whether or not it is enabled: 14.2 mW. The writes cost 7.3 mW by count.
The independent-duty evaluation credits reads with only 0.16 mW (duty
0.0014 against 0.056 counted), writes with 10.7 mW (duty 0.082 against
0.056) and simultaneous read and write, which never occurs, with 0.7 mW.
Counted, the macros draw 28.5 mW, 1.9 mW above the sign-off, so the
sign-off total is low by about that much for this workload.

1.5 Registers
-------------

Registers are grouped by name with bit indices and generate indices
removed. Q toggles are per flop and clk cycle over the window (the through
bus toggles on txclk). The load duty is the fraction of clk cycles in which
the group's enable is true, weighted by the share of its bits that it
loads (a two-port row write loads 1 of the 16 rows of u_out.rows, and the
bypass loads 1 of its 4 entries). Groups that synthesis mapped without an
enable load on every edge and are marked "none".

.. table:: Registers by group, top 40 (mW)

   ==============================================  =====  ======  =========  =========
   register group                                  flops      mW  Q toggles  load duty
   ==============================================  =====  ======  =========  =========
   u_through_bus.stage1_data                         256   4.159      0.639   1 (none)
   u_canceller/u_store.g_bank[*].u_bank.capture_q    896   3.889      0.028      0.056
   u_canceller/u_store.g_bank[*].u_bank.pass2_q      896   3.659      0.028      0.055
   u_through_bus.stage2_data                         256   2.835      0.639   1 (none)
   u_canceller/u_out.rows                            512   2.034      0.014      0.028
   u_canceller/g_lane[*].u_lane.product_im           175   1.642      0.466   1 (none)
   u_canceller/g_lane[*].u_lane.product_re           175   1.639      0.466   1 (none)
   u_canceller/u_store.u_queue.entry_q               264   1.426      0.036   1 (none)
   u_bypass.data_q                                   256   1.385      0.065      0.250
   u_canceller/u_select.lane_x                       224   1.281      0.139   1 (none)
   u_canceller/u_tones.x1_read                       256   1.076      0.028      0.055
   u_canceller/u_tones.z_pass1                       256   1.070      0.028      0.056
   u_canceller/u_tones.x1_write                      256   1.065      0.028      0.056
   u_canceller/u_tones.z_pass2                       256   1.062      0.028      0.055
   u_canceller/u_tones.z_in                          256   1.047      0.028      0.056
   u_canceller/u_select.lane_coef                    112   0.932      0.470   1 (none)
   u_canceller_feed.data_q                            64   0.466      0.260      1.000
   u_in_port.head_data_q                              64   0.466      0.260      1.000
   u_ctrl_regs.counter_q                              80   0.416      0.000      0.000
   u_in_port.skid_data_q                              64   0.404      0.260      1.000
   u_canceller/u_accum.lower_re_s3                    27   0.384      0.473   1 (none)
   u_canceller/u_accum.lower_im_s3                    27   0.365      0.474   1 (none)
   u_canceller/u_out.out_data                         64   0.332      0.111      0.221
   u_out_merge.port_data_q                            64   0.328      0.111      0.221
   u_out_merge.skid_data_q                            64   0.325      0.111      1.000
   u_canceller/u_tones.term_on_pass2                  56   0.291      0.000      0.055
   u_canceller/u_tones.term_on_pass1                  56   0.290      0.000      0.056
   u_canceller/u_accum.first_z                        32   0.259      0.472   1 (none)
   u_canceller/u_accum.z_lower_s3                     32   0.258      0.472   1 (none)
   u_canceller/u_accum.z_lower_s2                     32   0.236      0.472   1 (none)
   u_canceller/u_accum.first_re                       27   0.232      0.473   1 (none)
   u_canceller/u_select.z_lower                       32   0.228      0.472   1 (none)
   u_canceller/u_accum.first_im                       27   0.209      0.474   1 (none)
   u_canceller/u_store.u_queue.mark_tone_q            18   0.093      0.028   1 (none)
   u_canceller/u_sched.cycle_sel                      16   0.092      0.111   1 (none)
   u_canceller/u_store.g_bank[*].u_bank.read_q        14   0.083      0.111   1 (none)
   u_canceller/u_out.row_ready                        16   0.082      0.048      0.443
   u_ctrl_regs.zero_completed_q                       16   0.081      0.000   1 (none)
   u_bypass.tag_q                                     16   0.077      0.007      0.250
   u_ctrl_regs.clear_bits_q                           10   0.071      0.499   1 (none)
   102 other groups                                  397   1.486      0.038
   total                                            6617  37.755
   ==============================================  =====  ======  =========  =========

Registers are 38.6% of the total, and most of their power is clock-pin
energy: the capture, pass-2, tone and output-row registers load in at most
5.6% of cycles and draw 15.5 mW, yet their Q pins toggle at 0.03 per cycle
or less. The input port, the feed and the bypass load on nearly every
edge because the input link carries a beat in every cycle of the window
(four tone beats and the write packets of the join per tone). The output
skid register u_out_merge.skid_data_q loads whenever it is empty, in every
cycle, while the output register beside it loads in 22% of them. The
lanes' products and the accumulate stages have no enable.

Nothing in this section was changed or re-run on the layout: the power and
activity are the sign-off's, and only the simulator run of the workload was
made here.
