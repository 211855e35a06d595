.. ============================================================================
.. r11_eco2.rst - ECO 2, spare cells on release 1.1, and release 1.2
.. ============================================================================

============================================
Run 11: ECO 2, spare cell clusters, 1.2
============================================

Releases 1.0 and 1.1 hold no spare cells, so ECO 1 changed the base layers.
ECO 2 adds 120 clusters of spare cells to release 1.1's routed layout, on
fill sites only, without moving, resizing or rewiring a cell of the design
and without touching the clock tree, so that a later functional fix needs
metal masks only. It changes no function: release 1.2's sources are release
1.1's. The plan is Sesia-VEC implementation specification, section 11.

Run 11 was made on a clean checkout of commit 5ebd49f, in a new folder with an
empty build/. ``make eco2-release`` rebuilt releases 1.0 and 1.1 to their
final layouts, ran the ECO's stages and its whole sign-off with the
project's own checks, built and read back the views of the ECO's layout, and
ran the release bars. Each passed, in 48 minutes::

   make eco2-release:  SIGNOFF PASS sesia_vec_eco2: 32 passed; not applicable: rebuilt, levels
                       PASS  drc          3 of 3 items passed, 1518 s
                       PASS  record       21 of 21 items passed, 0 s
                       PASS spares: 18704 checks
                       PASS eco1-equivalence: build/eco2/final.v equal to the patched RTL with scan_mode free
                       PASS eco2-plan: eco/eco2/spares.tsv is what the plan writes
                       eco2-signoff: 0 of 9 steps failed
                       check-views: 0 failed
                       SIGNOFF PASS sesia_vec_eco2: 32 passed; not applicable: rebuilt, levels (--release)
                       note: the kit's extra rules were not run: this is a release of over 10,000 cells
                       eco2-release: 0 of 3 steps failed

The record check compared the figures with those of the first whole
sign-off of ECO 2's configuration, made in the working build before the
release commit (SIGNOFF PASS, 31 passed; eco2-signoff 0 of 9 steps failed;
check-views 0 failed), which wrote them into runs/signoff.csv.

The whole sign-off ran the kit's extra DRC rules; the release bars' run
left them out, as its note says, and neither checked density. On the same
checkout ``make gds eco1-final`` then streamed the GDS of releases 1.0 and
1.1. The final files, by the first 16 digits of their SHA-256, are listed
below; those of releases 1.0 and 1.1 equal runs 9 and 10, and those of
release 1.2 equal the working build's.

.. table:: Final files of the three releases in run 11

   ======= ================ ================ ================
   Release final.def        final.v          sesia_vec.gds
   ======= ================ ================ ================
   1.0     2a236c98057a4456 1ef1c4578b57bcf0 eda4687a87d15ab4
   1.1     80b0796c6615d7a0 4105635f20962d7b 6f4e6e412024ca1d
   1.2     9490f539eb12044d 9fbace90c24fdf0f 172d5e005255972e
   ======= ================ ================ ================

CI (``bash .ci/run``) passed on a fresh clone of 5ebd49f with an empty HOME
in 317 s (7 passed, 0 failed).

1. Plan against layout
======================

The plan was written before the layout run, and its table,
eco/eco2/spares.tsv, was generated from release 1.1's final DEF. The spare
report (make check-spares) measured the final layout against it.

.. table:: Spare figures, plan and layout

   ========================================== =========================== ===========================
   Figure                                     Plan                        Final layout (check-spares)
   ========================================== =========================== ===========================
   Clusters, band and switched                23 and 97                   23 and 97, all complete
   Cells per cluster, band and switched       15 and 13                   15 and 13
   Spares, tie cells                          1,223, 383                  1,223, 383
   Spare area                                 20,842.0 um2, 2.56%         20,842.0 um2, 2.56%
   Worst reach, switched region (150 um)      149.82 um                   149.82 um
   Worst reach, band, x 60 to 2,040 um (150)  149.70 um                   149.70 um
   Worst reach, band west end (220 um)        209.10 um                   209.10 um
   Worst reach, band east end (220 um)        213.96 um                   213.96 um
   Band cells beyond 150 um                   not stated                  504 west, 98 east
   Switched nets into the band not at a clamp 0                           0
   Utilization, with and without spares       52.9% and 51.6%             52.9% and 51.6%
   ========================================== =========================== ===========================

The spares by type and domain are listed below.

.. table:: Spares by type and domain

   ================== ========= ========
   Cell               Band      Switched
   ================== ========= ========
   sg13g2_sdfrbpq_1   23        97
   sg13g2_mux2_1      23        97
   sg13g2_xor2_1      23        97
   sg13g2_a21oi_1     23        97
   sg13g2_o21ai_1     23        97
   sg13g2_buf_2       23        97
   sg13g2_nand2_1     23        97
   sg13g2_nor2_1      23        97
   sg13g2_inv_1       46        194
   sg13g2_and2_1      23        0
   sg13g2_tielo       69        194
   sg13g2_tiehi       23        97
   ================== ========= ========

The band's two ends miss the intended reach of 150 um: their cells fill the
rows, and within 150 um of the south-west corner lie only 6.24 um of fill.
The plan gives those cells 220 um, and 602 of them lie beyond 150 um. The
spare report fails when a cluster is taken out of the layout (BAD=1 takes
out cluster s00: 20 failures, among them the cells left with no complete
cluster within their reach).

2. ECO stages
=============

The stages start from release 1.1's routed database as ``make eco1-final``
builds it; its final DEF (80b0796c6615d7a0), netlist (4105635f20962d7b) and
GDS (6f4e6e412024ca1d), by the first 16 digits of the SHA-256, are those of
run 10. The plan's table names that DEF's hash, and the spares stage stops
on any other start.

.. table:: ECO 2 stages

   =============== ===========================================================================
   Stage           Result
   =============== ===========================================================================
   spares          1,606 cells placed on their planned sites, 1,995 fill cells taken out, 383
                   tie nets routed with 11,042 nets of the design held; no router marker,
                   no antenna violation; the gaps refilled with new fill cells
   repair_func     Hold under the 0.08 ns margin at tb_in_data[181] and [250] (0.079 and
                   0.080 ns in the layout tool's view), no room for a hold cell; nothing
                   added, the two nets given back their own wires
   repair_func_off The same two ends, the same result
   repair_shift    The same and scan_out[19] and scan_out[20]; nothing added
   =============== ===========================================================================

Every start cell was locked and held against resizing. The first trial
routed the tie nets with the rest of the design free, and the router moved
44 nets of the design, clock nets among them. The stages therefore hold
every signal net with a wire within 5 um of a routed net as fixed copies of
its wires, route, and give the nets their own wires back (eco/eco2/hold.tcl;
tools/README.rst has the router's messages). The first held copies left out
the wires' patches, and nine tie wires crossed a design net's patch; the
copies now take every shape.

3. Review and probes
====================

The plan was reviewed before the layout run against a trial layout of the
same table. The review found nine faults, entered as DR-36 to DR-44 in
Sesia-VEC design review. The plan was then changed: band clusters got an
sg13g2_and2_1 for a new clamp, packing was clipped to the anchor's window,
the held copies took the patches, the goals were set from the final table,
and the hand-off power intent skips fill by master. Two short sign-off runs
on scratch layouts came first: with two clusters, structure, equivalence,
gate-level simulation and frozen passed with only the frozen exception for
the spares; with 119 spare flops, constrained, clocks, exceptions and
electrical passed with the flops' clock pins tied low.

4. Results
==========

The table compares release 1.1 (run 10) with ECO 2 (this run). Slacks are
the sign-off's, on the extracted layout with 5% derates.

.. table:: Release 1.1 and ECO 2

   ======================================= =================== ===================
   Figure                                  ECO 1 (run 10)      ECO 2 (run 11)
   ======================================= =================== ===================
   Setup, slow: func, func_off, shift      +0.768, +1.028,     +0.768, +1.028,
                                           +15.823             +15.823
   Setup, fast: func, func_off, shift      +2.811, +2.811,     +2.803, +2.803,
                                           +17.695             +17.695
   Hold, slow: func, func_off, shift       +0.309, +0.310,     +0.309, +0.310,
                                           +0.310              +0.310
   Hold, fast: func, func_off, shift       +0.091, +0.092,     +0.092, +0.092,
                                           +0.091              +0.092
   Static IR drop: VDD, VDD_SW, VSS        0.54%, 1.17%, 0.89% 0.54%, 1.17%, 0.89%
   Power at the peak window                97.76 mW            97.79 mW
   Leakage in the power run                0.0160 mW           0.0162 mW
   Standard-cell area                      813,871 um2         834,713 um2
   Utilization (floorplan check)           51.6%               52.9%, 51.6% without
                                                               spares
   Signal wire length                      4,682,539 um        4,701,339 um
   ======================================= =================== ===================

The spares change no path of the design; the fast corner's setup slack in
func moved by 7.5 ps through the coupling of the new tie wires. The frozen
figures met the goals that the plan set before the sign-off run:

.. table:: Frozen figures against the goals

   ============== ======= ====== ===============================================
   Figure         Goal    Result Plan
   ============== ======= ====== ===============================================
   cells_added    <= 1606 1,606  The 1,223 spares and 383 tie cells of the table
   cells_removed  <= 0    0      No cell of the design; fill is not counted
   cells_moved    <= 0    0
   cells_resized  <= 0    0
   nets_rerouted  <= 383  383    The tie nets, which the sign-off counts as
                                 routed; no net of the design changed
   ============== ======= ====== ===============================================

The frozen check kept ports, pins, pin order, outline, placement, clock tree
and logic against release 1.1's final DEF, with the spares under its
exception, which the logic and clock-tree items used for the 120 spare
flops.

5. Not done
===========

- The band ends miss the intended reach of 150 um for 602 cells (above).
- No metal-only fix was made with the spares, so the method of the
  integration notes, section 13, is untried; a spare flop needs a clock net
  with a free load under the fanout limit, which most leaf nets lack
  (DR-39).
- A fix that adds a clamp must extend the power intent and the isolation
  checks, which count 102 clamps.
- Release 1.0's and 1.1's sign-offs were not run again; their final DEFs,
  netlists and GDS were compared with runs 9 and 10.
