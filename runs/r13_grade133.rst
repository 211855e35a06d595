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

2. Plan and review
==================

The plan (Sesia-VEC implementation specification, section 13) was written
from this baseline before any ECO run, and reviewed before the ECO run by a
reviewer with no part in it (design review, section 10, DR-51 to DR-55).
The review added the capture registers' scan inputs to the hold figures
(the scan-input column above), the port budgets' moved mean arrival, and
the eight capture registers on scan port paths, which the grade's
configuration lists as clocked apart on purpose.

3. Fixes by class
=================

The ECO ran on release 1.3's routed database (build/eco3/eco.odb) as the
stages of eco/grade133/grade133.mk, each on the database of the one before,
with the grade's constraints read after the layout tool's extraction and
the kit's Liberty at the slow and fast corners. Every stage took seconds
(the whole chain 55 s on 8 threads).

.. table:: Fixes by class (run 13)

   ============================== ============================================ ===========================================
   Class                          Fix                                          Result at sign-off (func, slow)
   ============================== ============================================ ===========================================
   Macro capture registers        Clock offset: a delay cell and a buf_4 on    worst captured setup -0.216 -> +0.129 ns;
                                  each of 129 leaf nets (258 cells)            launched 2.135 -> 1.781 ns
   Band to canceller (pc_iso_q    Setup repair's sizing, then the last-path    -0.032 (baseline) -> -0.011 (first sizing)
   to beat_admit)                 stage: nor3_1 -> nor3_2                      -> met
   Lanes and accumulate loop      Setup repair in func: 218 cells sized up     met at both Liberty revisions
                                  (kit's Liberty, margin 0.10 ns)
   Bypass to output merge         Sizing reached none of its cells (a221oi_1,  +0.047 ns (sign-off's Liberty), -0.111 ns
                                  o21ai_1 and a22oi_1 have no larger drive)    (kit's); see section 6
   Ports (sym_out_ready)          Sizing in its cone                           +0.047 ns; -0.012 ns with the kit's
   Capture scan inputs (hold)     10 hold cells in func; func_off and shift    fast hold +0.092 ns (design), +0.097 ns at
                                  needed none                                  the capture scan inputs
   Clamps' scan-out paths         A buf_4 next to ECO 3's and2_1 on iso_n's    the views read back within 4.1 ps
   (views)                        368 um branch
   ============================== ============================================ ===========================================

Four changes to the plan came from reading the runs (specification,
section 13.6): the setup margin of 0.10 ns, the lower shares of the
incremental global route, the last-path stage and the branch buffer. The
first full chain with a margin of 0.05 ns left the sign-off at -0.011 ns
on beat_admit and -0.003 ns on sym_out_ready; 0.10 ns took the second to
+0.047 ns and left the first as it was, since the layout tool read it
+0.10 ns (DR-56). A first try of the branch's fix by the view check alone
(DR-58) showed the models still 107 ps off across the branch (DR-57).

4. Offsets as built
===================

By the project's clock check (OpenROAD's extraction, mode func) and by the
layout tool's check stage:

.. table:: Capture registers' offset (run 13)

   ====== ====================== ====================== ============ ============
   Corner Capture registers, ns  Other switched, ns     Offset (ns), Window (ns)
          min to max (mean)      min to max (mean)      check, tool
   ====== ====================== ====================== ============ ============
   slow   1.977 to 2.079 (2.020) 1.610 to 1.718 (1.661) 0.360, 0.368 0.30 to 0.50
   fast   0.868 to 0.937 (0.901) 0.713 to 0.786 (0.743) 0.158, 0.164 0.12 to 0.22
   ====== ====================== ====================== ============ ============

The plan's Liberty estimate was 0.40 and 0.165 ns. The capture registers'
own skew is 0.102 ns at the slow corner (limit 0.3), and their clock pins'
slew stays under the largest of the design, 96.8 ps at the slow corner.

5. Before and after
===================

Run 12 is release 1.3 at 8.5106 ns, run 13 the grade at 7.5 ns, both from
the sign-off command's whole run (the grade's as make grade133-signoff
SIGNOFF_ARGS=--record in the working build, before the release commit).

.. table:: Release 1.3 and the 133 MHz grade

   =========================================== ================= =================
   Figure                                      Run 12, 8.5106 ns Run 13, 7.5 ns
   =========================================== ================= =================
   Setup WNS func, slow / typical / fast (ns)  +0.768 / 2.224 /  +0.047 / 1.220 /
                                               2.803             1.909
   Setup WNS func_off, slow (ns)               +1.028            +0.048
   Setup WNS shift, slow (ns)                  +15.823           +15.822
   Setup TNS, every mode and corner            0                 0
   Hold WNS, fast, func / func_off / shift     +0.092 / 0.092 /  +0.092 / 0.092 /
   (ns)                                        0.092             0.092
   Hold WNS, slow, every mode (ns)             +0.310            +0.310
   IR drop VDD / VDD_SW / VSS                  0.54 / 1.17 /     0.56 / 1.35 /
                                               0.89%             0.96%
   Power at the peak window                    97.80 mW          110.34 mW
   Clock power                                 13.54 mW          16.43 mW
   Cells added, resized (against the start)    0, 0              269, 219
   Cell area                                   834,713 um2       839,309 um2
   Wire length                                 4,701,597 um      4,705,188 um
   Mean clk arrival, slow (sign-off)           1.624 ns          1.674 ns
   clk skew, slow (sign-off, all registers)    0.184 ns          0.536 ns
   Port register skew (sign-off)               0.107 ns          0.158 ns
   Always-on registers, slow, skew             0.080 ns          0.080 ns
   Switched registers, slow, skew              0.109 ns (all)    0.108 ns (capture
                                                                 aside)
   Capture registers, slow, mean               1.667 ns          2.020 ns
   =========================================== ================= =================

The sign-off's clk skew counts the capture registers' offset, which is
intended; the port-register skew leaves out the eight listed registers.
Lines from the whole sign-off of run 13::

   PASS  slack        57 of 57 items passed, 147 s
   PASS  clocks       24 of 24 items passed, 258 s
           note: 8 listed registers are not held to the mean arrival
   PASS  frozen       5 of 5 items passed, 223 s
   PASS  ir           3 of 3 items passed, 432 s
   PASS  drc          3 of 3 items passed, 1237 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS sesia_vec_133: 31 passed; not applicable: rebuilt, levels, record
   grade133-own: 0 of 7 steps failed
   grade133-signoff: 0 of 2 steps failed

.. table:: Frozen figures against the plan's goals (run 13)

   ================ ======= =====================================================
   Figure           Goal    Run 13
   ================ ======= =====================================================
   cells_added      <= 350  269: 258 offset cells, 10 hold cells, 1 branch buffer
   cells_removed    <= 0    0
   cells_moved      <= 250  94: resized cells that legalization moved
   cells_resized    <= 250  219: 218 by setup repair, 1 by the last-path stage
   nets_rerouted    <= 1500 1,127
   ================ ======= =====================================================

The project's own checks on the grade's layout and netlist (grade133-own):
the floorplan check with ECO 3's plan (299,399 checks, 0 failed), check-tm2,
check-xctrl, check-scan (all 24 chains), check-iso, check-bist (all 14
macros), check-iso-scan (cases A to F), check-spares (18,738 checks; the
reach after ECO 3 reported as before, 34 cells beyond 150 um), the clock
check with the offsets in func and in shift, and the equivalence with
scan_mode free: each passed. The hand-off views (make grade133-check-views)
read back with 0 failures, the models within 29.7 ps (tx_rst_n, slow) and
the shift models within 4.1 ps.

6. Open after the run
=====================

* The plan meant the grade to hold at the kit's newer Liberty too. On the
  sign-off's parasitics with the kit's Liberty (revision 0.1.4), five
  endpoints of the output merge miss 7.5 ns: u_bypass.read_ptr_q into
  port_data_q[52] by 0.111 ns in func and func_off (a221oi_1 of 1.4 ns and
  o21ai_1 of 0.8 ns on long wires, which no larger drive of the library
  can replace), and four from sym_out_ready by up to 0.012 ns. The layout
  tool's own extraction read these paths up to 0.25 ns better, so the
  repair left them. The sign-off, with its Liberty, reads +0.047 ns. A fix
  would buffer the long wires behind those cells.
* Releases 1.0 to 1.3's whole sign-offs were not run again in run 13; their
  final files are compared in the clean checkout's run below.

7. Release 1.4 from a clean checkout
====================================

The release commit is 4408ca0, the first whole sign-off's record. Run 13's
release run was made on a clean checkout of it, in a new folder with an
empty build/. ``make grade133-release`` rebuilt releases 1.0 to 1.3 to
release 1.3's final layout, ran the grade's layout stages, its whole
sign-off with the project's own checks, built and read back its views, and
ran the release bars. Each passed, in 40 minutes::

   make grade133-release: SIGNOFF PASS sesia_vec_133: 32 passed; not applicable: rebuilt, levels
                          grade133-own: 0 of 7 steps failed
                          grade133-signoff: 0 of 2 steps failed
                          check-views: 0 failed
                          SIGNOFF PASS sesia_vec_133: 32 passed; not applicable: rebuilt, levels (--release)
                          note: the kit's extra rules were not run: this is a release of over 10,000 cells
                          grade133-release: 0 of 3 steps failed

The record check compared the figures with runs/signoff.csv. On the same
checkout ``make gds eco1-final eco2-final eco3-final`` streamed the GDS of
releases 1.0 to 1.3. The final files, by the first 16 digits of their
SHA-256, are listed below; those of releases 1.0 to 1.3 equal runs 9 to 12,
and those of release 1.4 equal the working build's.

.. table:: Final files of the five releases in run 13

   ======= ================ ================ ================
   Release final.def        final.v          sesia_vec.gds
   ======= ================ ================ ================
   1.0     2a236c98057a4456 1ef1c4578b57bcf0 eda4687a87d15ab4
   1.1     80b0796c6615d7a0 4105635f20962d7b 6f4e6e412024ca1d
   1.2     9490f539eb12044d 9fbace90c24fdf0f 172d5e005255972e
   1.3     f8011638f996c777 c03abef8e055b190 ee0b0d96ebe46aee
   1.4     7268f96e5b0de37d b7193c7779623555 654f7655a054c4f3
   ======= ================ ================ ================

CI (``bash .ci/run`` on a fresh clone of 1b7474b, outside the project
folder, with an empty HOME) passed 9 of 9 targets in 255 s, ci-grade133
among them. The commits after 4408ca0 change only documents and run
records.
