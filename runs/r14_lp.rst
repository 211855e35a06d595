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
made here. The two commands above were run at commit 35ddbc1; the monitor
has since been moved to the respin's names (section 4).

2. Fixes
========

The plan (Sesia-VEC implementation specification, section 14) puts one fix
at each cause of section 1. The RTL changes are one patch,
respin/lp/rtl.patch, on release 1.3's sources.

.. table:: Causes and fixes by group

   ============= ================================================ ====================================================
   Group         Cause in release 1.3                             Fix in release 2.0
   ============= ================================================ ====================================================
   Registers     3,584 capture, pass-2, tone and output-row flops 58 kit clock gates (sg13g2_slgcp_1) through the
                 clocked in every cycle, loading in at most 5.6%  clock_gate wrapper, with the enables that the RTL
                 of them through enable multiplexers              knows; the enable multiplexers go
   Clock network The gated branch's 831 buffers toggle in every   The trees behind the gates toggle at their groups'
                 cycle down to every leaf                         load duty
   Macros        A_DIN and A_BM shared by all 14 macros, toggling Each bank's write select drives its A_WEN and
                 in 83% and 81% of cycles; A_WEN the shared       gates its data and slot bits to zero before they
                 write_fire                                       spread over A_DIN and A_BM
   Combinational Enable multiplexers and the buffers that drive   Synthesis without the multiplexers: 34,177 cells
                 them                                             against 41,609
   ============= ================================================ ====================================================

ECO 3's isolation select also became the kit's multiplexer
(u_power_ctrl.u_iso_select), since synthesis had merged it with the hold's
AND into terms that kept a path from the pc_iso_en pin into the write
queue.

3. Layout
=========

The layout is the release flow (flow/) on the respin's netlist with the
settings of respin/lp/settings.tcl, which reach the flow through variables
that are unset for every other release. ``make lp-final`` builds it from
synthesis to GDS in about 4 minutes with 8 threads, saving a database after
each stage. Ideas were judged on the placement and on the tree stage's
estimates, and then on the routed and extracted layout. Each problem found
and its fix are given below.

.. table:: Layout problems and fixes

   ================================================ ======================================================
   Problem, read on the trial layouts               Fix (setting or hook)
   ================================================ ======================================================
   The spare planner covered the cells at global    The planner covers every site of each domain's rows
   placement: 145 clusters, 3.28% of the cell area, with the fewest clusters of a greedy cover, a middle
   and 58 buffers added later beyond 150 um         row and lattices of diamonds (spare_script)
   u_clock_gate drove the wire across the band to   A buffer of its own beside it (gate_buffer,
   the switched branch alone: 261 ps of slew        sg13g2_buf_8)
   Tree nets between the builder's own buffers at   Drivers of nets over 110 ps on the placement
   up to 180 ps                                     estimate go one size up (clock_net_slew)
   Macro clock leaves of g_bank[1], [4] and [10]    A slow load of a largest buffer moves to the
   hung on level-8 buffers in the next channel:     same-level buffer whose loads stand nearest to it
   169 ps at their inputs                           (clock_net_slew)
   Hold at the SRAM inputs repaired on placement    Hold repair in the tree stage on a trial global
   estimates that read up to 0.31 ns optimistic     route's wires (cts_hold_parasitics), SRAM margin
                                                    0.15 ns
   One Metal4 edge over its adjusted capacity at    No Metal4 capacity held back (route_layer_adjustment)
   the west end of the channel of rows 1 and 2
   Port buffers pushed out of the band's hold       Hold columns 10 sites wider (port_hold_column)
   columns by the ends' spare clusters
   ================================================ ======================================================

Two runs of ``make lp-final`` into two folders gave equal final files. The
global route of the routing stage ends with no overflow, the router with no
violation and no antenna left. With the respin's flow edits in place,
releases 1.0 to 1.4 rebuild to final files equal to runs 9 to 13.

4. Sign-off
===========

``make lp-release SIGNOFF_ARGS=--record`` on the working build of d5f27c0
(final DEF adf9d844a5666367) ran the whole sign-off, the own checks, the
views with their read-back checks and the release bars. Every check of the
sign-off passed but faults: the copy in which the gates' fault is planted
held no final netlist, so check-scan failed without the fault as well. The
configuration now names that file as needed (decb1e7), and the faults
check then passed both faults. The own checks passed (lp-own: 0 of 13
steps failed), the views were read back (check-views: 0 failed), and the
release bars, which ran with the corrected configuration, gave SIGNOFF
PASS (32 passed; not applicable: rebuilt, levels). The run's figures are
in runs/signoff.csv.

.. code-block:: text

   PASS  power        4 of 4 items passed, 807 s
   PASS  ir           3 of 3 items passed, 902 s
   PASS  drc          3 of 3 items passed, 2656 s
   PASS  goals        7 of 7 items passed, 0 s
   total     56.06 mW on the run test=workload,seed=1,cases=, mode func, corner typ_1p20V_25C
   drop/VDD_SW  0.61242 % (at most 1.6), 7.35 mV at u_canceller/_25670_ (803.785, 581.785)
   frozen ports, pins, pin_order, outline: 0 changes
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  faults       2 of 2 items passed, 68 s

The power run's notes say that glitch power is left out and that the
activity is counted from 244,475 to 322,903 ns. The RTL check's note says
that 357 of 23,796 compare points (the lanes' products) rest on 20,000
random cycles; the project's own equivalence (lp-equivalence) proves the
final netlist against the patched RTL in full.

4.1 Power
---------

The power run gives 56.06 mW at the peak window, against 97.80 mW for
release 1.3. The power run charges the macros' A_CLK from independent pin
duties, which with a write select per bank credits the writes with 0.77 mW
against 7.31 mW by count. By the counted accesses of the duty run (``make
lp-power-duty``, the simulator on the patched RTL, 7,168 reads and 7,165
writes in the window) the macros draw 14.93 mW and the total is 68.11 mW.
Both meet 85 mW; ``make lp-power`` holds the counted total to the limit.

.. table:: Power by group before and after (typical corner, peak window, mW)

   ============================================== =========== =========== ============
   Group                                          Release 1.3 Release 2.0 Plan
   ============================================== =========== =========== ============
   Clock network                                  13.54       8.42        about 9
   Registers                                      37.76       26.65       about 24
   Combinational                                  19.88       18.10       about 17
   Macros, as signed off                          26.62       2.89        about 3
   Total, as signed off                           97.80       56.06       about 53
   Macros, by counted accesses                    28.54       14.93       about 15
   Total, by counted accesses                     99.71       68.11       about 65
   ============================================== =========== =========== ============

The registers miss the plan by 2.6 mW. The gated output rows and tone
lines still draw 1.25 and 0.68 mW at load duties of 0.028 and 0.056,
because their data inputs see the shared row and line buses toggle in
every cycle. The clock network's gated branch above the gates takes 4.24
mW, the 665 buffers behind the gates 0.49 mW and the 58 gates 0.13 mW.

.. table:: Power by rail (mW)

   ====== =========== ===========
   Rail   Release 1.3 Release 2.0
   ====== =========== ===========
   VDD    21.62       21.74
   VDD_SW 76.18       34.32
   ====== =========== ===========

.. table:: The 58 gates by kind

   ======================================== ===== =========== ============ ============
   Gates                                    Count Enable duty Tree buffers Flops behind
   ======================================== ===== =========== ============ ============
   u_out.g_tag[*].g_row[*].u_gate           16    0.0277      105          512
   u_store.g_bank[*].u_bank.u_capture_gate  14    0.0556      173          896
   u_store.g_bank[*].u_bank.u_pass2_gate    14    0.0554      167          896
   u_tones.g_beat[*].u_gate                 4     0.0556      48           256
   u_tones.g_line[*].u_gate                 8     0.0556      52           256
   u_tones.u_pass1_gate                     1     0.0556      40           256
   u_tones.u_pass2_gate                     1     0.0554      80           512
   ======================================== ===== =========== ============ ============

Every gate's GCLK pulses in the sign-off's activity equal its group's loads
in the duty run, and every macro's A_WEN and busiest A_DIN and A_BM bits
toggle at most twice a write (640 to 768, 430 to 482 and 256 toggles for
511 or 512 writes). The tables of this section were written by ``make
lp-power-tables`` from the sign-off folder and the duty run.

5. Before and after
===================

The table compares release 1.3 (run 12) with release 2.0. Slacks are the
sign-off's, on the extracted layout; TNS is 0 in every mode and corner of
both, since every slack is positive.

.. table:: Release 1.3 and release 2.0

   ========================================= ======================== ========================
   Figure                                    Release 1.3 (run 12)     Release 2.0 (run 14)
   ========================================= ======================== ========================
   Power at the peak window, as signed off   97.80 mW                 56.06 mW
   Power, by counted macro accesses          99.71 mW                 68.11 mW
   Static IR drop: VDD, VDD_SW, VSS          0.54%, 1.17%, 0.89%      0.51%, 0.61%, 0.69%
   VDD_SW share of the 2% at 1.25 x peak     73% (6.45 mV left)       38% (14.81 mV left)
   Setup, slow: func, func_off, shift (ns)   +0.768, +1.028, +15.823  +0.642, +0.642, +15.700
   Setup, typical (ns)                       +2.224, +2.273, +17.019  +2.395, +2.414, +16.970
   Setup, fast (ns)                          +2.803, +2.803, +17.695  +2.821, +2.821, +17.675
   Hold, slow (ns)                           +0.310, +0.310, +0.310   +0.240, +0.240, +0.240
   Hold, typical (ns)                        +0.174, +0.174, +0.174   +0.127, +0.127, +0.127
   Hold, fast (ns)                           +0.092, +0.092, +0.092   +0.058, +0.058, +0.058
   Cells after synthesis                     41,609                   34,177
   Placed cells, spares aside                49,000                   41,628
   Standard-cell area                        834,713 um2              780,292 um2
   Utilization, with and without spares      52.9%, 51.6%             49.5%, 48.2%
   Clock gates                               1                        59
   Clock tree buffers                        1,059                    1,177
   Signal wire length                        4,701,597 um             4,513,882 um
   Spare clusters, band and switched         22 and 97 complete       25 and 87
   Spare area                                2.56%                    2.56%
   Worst spare reach, band and switched      158.34 and 149.82 um     146.76 and 146.94 um
   Clock pin slew, slow and fast             102.7 and 45.6 ps        108.2 and 48.0 ps
   Worst tree pin slew, slow                 202.4 ps (not judged)    139.6 ps (limit 150)
   Mean clk arrival, slow and fast           1.673 and 0.745 ns       1.883 and 0.830 ns
   ========================================= ======================== ========================

Placed cells and tree buffers were counted in both final DEFs by the same
rule (no fill, tap or decap cell, no macro); release 1.3's band reach is
after ECO 3 used cluster b18, and its ends were held to 220 um by plan.
The clock figures of both columns are the project's clock check of today
on each final layout (mode func, extracted). Run 12 read release 1.3's
clock pin slew as 96.8 and 42.1 ps, before the check read the canceller's
flat net names with their wires, and did not judge the tree's own pins;
its worst, 202.4 ps, is the clock gate's output wire (design review,
DR-61).
The setup slack of func at the slow corner moved from the macros' reads to
the output merge (u_bypass.write_ptr_q to u_out_merge.port_data_q[23]).
The least hold slack is a through-bus input at the fast corner. The clock
arrives later than in release 1.3 (mean 1.883 against 1.673 ns at the slow
corner), since the gated branch is one gate and up to two buffer levels
deeper; the port budgets count from the mean arrival, and the models carry
it (integration notes, section 15).

The shift setup slacks in the table are the sign-off's figure
setup_slack_shift_CORNER_ns, the worse of its items setup/shift/CORNER
(paths into registers: +16.104, +17.190 and +17.792 ns, sym_out_ready to
u_out_merge.port_data_q[41]) and output_setup/shift/CORNER (paths to output
ports: +15.699, +16.970 and +17.675 ns, u_power_ctrl.u_iso_hold to
scan_out[0]). The slow figure, 15.699467 ns, was rounded twice to +15.700;
to three places it is +15.699 ns. Run 16 (its section 8) compared both
runs' reports, which agree to the last digit.

6. Own checks
=============

``make lp-own`` ran every step on the final layout and netlist in 488 s,
and none failed (lp-own: 0 of 13 steps failed). Lines from its log:

.. code-block:: text

   pins against build/eco3/final.def: 710 of 710, 0 missing, 0 added, 0 moved; order of east 325, south 57, west 325
   outside every chain by exception: u_power_ctrl.u_iso_hold sg13g2_sdfrbpq_1, isolation hold, kept out of the chains ...
   6497 of 6497 flip-flops in 24 chains, 351 shifts on each clock
   slow   tree       2368    139.6    150.0  clkbuf_1_0_0_txclk/A
   clk    gated          slow    3584     9-11    1.818    1.892    1.978    0.160    0.300
   spare area: 19510.2 um2, 2.56% of the design's 760781.5 um2 of standard cells (limit 3.0%)
   worst reach switched elsewhere: 146.94 um over 35328 cells (limit 150 um)
   PASS lp-equivalence: build/lp/final.v equal to the respin's patched RTL with scan_mode free
   pin_fallen            00000        0  ok, pc_iso_en low, the hold keeps the clamps closed
   PASS lp-power: count-based total 68.106 mW (signed off 56.057 mW), 58 gates within their groups' loads, ...

Each new or changed check was seen to fail on its bad input (Sesia-VEC
verification plan, section 7.3). The views of the layout were built and
read back by ``make lp-check-views``: the abstract's pins and the nine
models agree with the layout, the power intent with the regions and the
netlist view with the patched RTL. The abstract's pins equal release 1.3's
shape for shape; only their antenna figures differ, since they follow the
routing inside.

7. Clean checkout
=================

A clean checkout of decb1e7, with an empty build folder, built releases
1.0 to 1.4 to their final files (``make final eco1-final eco2-final
eco3-final grade133-final``) and then ran ``make lp-release`` in 5,833 s in
all. The whole sign-off gave SIGNOFF PASS (31 passed; not applicable:
lock, rebuilt, levels), lp-own passed all 13 steps in 620 s, check-views
failed none, and the release bars gave SIGNOFF PASS (lp-release: 0 of 3
steps failed). The lock is not applicable there, since the checkout has
no specification lock beside it; the working build's run passed it. The
figures equal the working build's (power 56.0575 mW, setup +0.6418 ns,
hold +0.0583 ns). The final files are given below (first 16 hex digits of
their SHA-256).

.. table:: Final files from the clean checkout of decb1e7

   ======= === ================ ================ ================
   Release Run final.def        final.v          sesia_vec.gds
   ======= === ================ ================ ================
   1.0     9   2a236c98057a4456 1ef1c4578b57bcf0 eda4687a87d15ab4
   1.1     10  80b0796c6615d7a0 4105635f20962d7b 6f4e6e412024ca1d
   1.2     11  9490f539eb12044d 9fbace90c24fdf0f 172d5e005255972e
   1.3     12  f8011638f996c777 c03abef8e055b190 ee0b0d96ebe46aee
   1.4     13  7268f96e5b0de37d b7193c7779623555 654f7655a054c4f3
   2.0     14  adf9d844a5666367 eaa9d84b214253e7 613cebe545509d26
   ======= === ================ ================ ================

Releases 1.0 to 1.4 equal runs 9 to 13, and release 2.0 equals the working
build of this record. ``bash .ci/run`` on a fresh clone of 49472d7 with an
empty HOME passed in 11 min 22 s (ci: 10 passed, 0 failed, ci-lp among
them).

8. Not run or open
==================

Glitch power is left out of both power figures. The sign-off's RTL check
rests 357 compare points on random cycles, which the own equivalence
covers. Mutants 20, 98 and 106 survive the locked bench and the extra
bench; no port sequence shows them (verification plan, section 7.2), and a
property proof of mutant 106 on the scheduler and write queue
(``make lp-mark-proof``) was added after the release commit. The DRC deck's density rules were not run, as in every
release.
