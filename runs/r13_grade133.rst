.. ============================================================================
.. r13_grade133.rst - the 133 MHz grade, release 1.4
.. ============================================================================

=============================================
Run 13: the 133 MHz grade, release 1.4
=============================================

The 133 MHz grade is release 1.3's block with clk at 7.5 ns and every other
limit of the specification as it is, closed by a timing ECO on release
1.3's routed layout. Its requirement and plan are Sesia-VEC implementation
specification, section 13. This record starts with the baseline, which was
timed before any change.

1. Baseline
===========

``make eco3-final`` in the working build rebuilt nothing but the synthesis
of release 1.0 (7.6 s, the same netlist), and its final files equal run
12's: final.def f8011638f996c777, final.v c03abef8e055b190, sesia_vec.gds
ee0b0d96ebe46aee (first 16 digits of SHA-256).

``make grade133-baseline`` then ran the sign-off command's slack, clocks
and electrical checks on that layout with the grade's configuration
(``-D layout=build/eco3``, so that it reads release 1.3's files), and timed
each mode and corner in a session of its own on the sign-off's parasitics
(eco/grade133/timing.tcl), once with the sign-off's Liberty (the open flow
platform's, revision 0.1.3) and once with the kit's (revision 0.1.4), which
the layout stages read. eco/grade133/classify.py sorted the endpoints into
the plan's classes. The sign-off's verdict::

   FAIL  slack        56 of 57 items passed, 88 s
           fail setup/func/slow_1p08V_125C: -0.21239 ns (at least 0),
           u_canceller/u_store.g_bank[5].u_bank.u_sram.u_macro/A_DOUT[60] to
           u_canceller/u_store.g_bank[5].u_bank.capture_q[60]$_DFFE_PP_/D;
           873 of 16018 endpoints miss, by 62.97 ns in all
   PASS  electrical   28 of 28 items passed, 88 s
   PASS  clocks       24 of 24 items passed, 174 s
   figures: period_ns=7.5 setup_slack_ns=-0.21239 hold_slack_ns=0.091622

The project's own timing with the sign-off's Liberty read -0.216 ns and 874
endpoints at the slow corner in func, within 4 ps of the sign-off's; the
one endpoint more is u_sched.beat_admit, which the sign-off puts just above
zero.

.. table:: Failing endpoints by class, func at the slow corner (baseline)

   ============================== ========= ======= ========= ========= =======
   Class                          Liberty   Count   WNS (ns)  TNS (ns)  Note
   ============================== ========= ======= ========= ========= =======
   Macro capture registers        sign-off  873     -0.216    -64.006   a
   Band and through bus           sign-off  1       -0.032    -0.032    b
   Macro capture registers        kit       887     -0.239    -76.229   a
   Lanes and the accumulate loop  kit       43      -0.249    -4.386    c
   Band and through bus           kit       2       -0.183    -0.295    b, d
   Ports (sym_out)                kit       1       -0.022    -0.022    e
   ============================== ========= ======= ========= ========= =======

a. From A_DOUT through the capture enable's a22oi_1 and an inv_2 to the
   capture register's D pin: the macro's output at 8.525 ns (the macro's
   clock and its access with the late derate), two cells of 0.28 ns
   together, and a required time of 8.59 ns.
   Every one of the 896 capture registers is within 0.04 ns of failing.
b. pc_iso_q to u_canceller/u_sched.beat_admit: ECO 1's multiplexer, ECO 3's
   spare and2_1 (0.54 ns into the iso_n tree of two buf_8), the clamp of
   beat_admit and 16 cells of the scheduler's admission logic, of which
   nand3b_1, nor2b_1 and nor3_1 take 0.67, 0.42 and 0.53 ns.
c. lane_coef in u_select to product_re and product_im of the lanes, and
   the accumulate stage's lower_re_s3 and lower_im_s3: multiplier cones of
   about 30 cells. With the sign-off's Liberty their worst is +0.079 ns.
d. u_bypass.read_ptr_q to u_out_merge.port_data_q: a221oi_1 of 1.41 ns on
   the output multiplexer (sign-off's Liberty +0.047 ns).
e. sym_out_ready to u_out_merge.port_type_q (sign-off's Liberty +0.047 ns).

No other class fails at either Liberty: the pass-2 registers, the x and
operand fan-out, the write path into the store, the sym_in, tb, pc and scan
ports, the clock gate's enable and the through bus keep positive setup
slack in func, and func_off (sign-off +0.048 ns, the bypass path of note d)
and shift (+15.823 ns) meet setup. No hold check fails in any mode at
either corner; the worst is +0.092 ns at the fast corner (sign-off), and
with the sign-off's Liberty 26 endpoints in func, 24 in func_off and 27 in
shift lie under 0.1 ns, on the through bus's inputs and the scan inputs.

The register groups of the plan, from the same runs (sign-off's Liberty):

.. table:: Capture and pass-2 registers (baseline, ns)

   =========== ====== ============== ============== ============= ============= ============= =============
   Group       Corner Setup launched Setup at D     Hold launched Hold at D     Hold at scan  Clock
                                                                                input
   =========== ====== ============== ============== ============= ============= ============= =============
   capture_q   slow   2.135 - 4.524  -0.216 - 0.040 0.517 - 1.848 0.689 - 2.110 0.365 - 2.050 1.661 - 1.786
   capture_q   fast   5.477 - 6.258  4.488 - 4.606  0.177 - 0.622 0.251 - 0.702 0.113 - 0.662 0.705 - 0.777
   pass2_q     slow   4.581 - 5.987  1.433 - 4.427  0.423 - 0.749 0.690 - 0.944 0.423 - 1.382 1.664 - 1.763
   pass2_q     fast   6.331 - 6.765  5.206 - 6.197  0.142 - 0.250 0.253 - 0.331 0.138 - 0.428 0.712 - 0.755
   =========== ====== ============== ============== ============= ============= ============= =============

The scan-input column was added after the review (DR-52); with the kit's
Liberty it reads 0.327 ns at the slow corner and 0.087 ns at the fast one.

The worst paths with all their stages are in build/grade133/baseline/
classes.txt, and the sign-off's reports in build/grade133/baseline/signoff/.
