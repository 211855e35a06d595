.. ============================================================================
.. r10_eco1.rst - ECO 1 on release 1.0 and release 1.1
.. ============================================================================

==========================================
Run 10: ECO 1, clamps in scan mode, 1.1
==========================================

Release 1.0 opened every isolation clamp while scan_mode was high
(iso_n = ~pc_iso_q | scan_mode), so scan_mode high with VDD_SW off passed the
outputs of the unpowered canceller into the band and out of the block
(Sesia-VEC design review, DR-28). ECO 1 makes the clamps follow the pc_iso_en
pin in scan mode and the registered copy outside it, as a patch to a copy of
the sources and a script on release 1.0's routed database. Release 1.0
still builds and signs off from the unchanged sources.

Run 10 was made on a clean checkout of commit c13a43b, in a new folder with
an empty build/. ``make eco1-release`` rebuilt release 1.0's layout to its
final DEF, ran the ECO's stages and its whole sign-off with the project's own
checks, built and read back the views of the ECO's layout, and ran the
release bars. ``make signoff`` then signed off release 1.0 on the same
checkout. Each passed::

   make eco1-release:  SIGNOFF PASS sesia_vec_eco1: 32 passed; not applicable: rebuilt, levels
                       PASS  drc          3 of 3 items passed, 1438 s
                       eco1-signoff: 0 of 7 steps failed
                       check-views: 0 failed
                       SIGNOFF PASS sesia_vec_eco1: 32 passed; not applicable: rebuilt, levels (--release)
                       note: the kit's extra rules were not run: this is a release of over 10,000 cells
                       eco1-release: 0 of 3 steps failed
   make signoff:       SIGNOFF PASS sesia_vec: 30 passed; not applicable: frozen, rebuilt, levels, faults
                       PASS  drc          3 of 3 items passed, 1363 s
                       signoff: 0 of 5 steps failed

The record check compared the ECO's figures with those that its first whole
sign-off wrote into runs/signoff.csv, and release 1.0's with run 8's, and
passed all 21 items in both. The ECO's final DEF, GDS and netlist equal those
of the working build byte for byte. CI (``bash .ci/run``) passed on a fresh
clone of c13a43b with an empty HOME in 266 s.

1. Failing case before the change
=================================

check-iso-scan simulates a final netlist with every clamp input held unknown.
On release 1.0's final netlist it failed in shift and capture with scan_mode
and pc_iso_en high (case A) and at the scan exit (case C)::

   case A  load        322 samples, clamps not at 0 32844, clamp changes 0, unknown outputs 65 (scan_out[17:0] 65)
   case A  capture       1 samples, clamps not at 0 102, clamp changes 0, unknown outputs 1 (scan_out[17:0] 1)
   case A: FAIL scan_mode and pc_iso_en high, switched outputs unknown
   case B: PASS scan_mode high, pc_iso_en low, canceller powered
   case C: FAIL capture, then scan_mode falls with the canceller off
   check-iso-scan: FAIL /work/main/build/flow/final.v (2.6 s, exit 0 and 0, ...)

The band's chains shifted exactly and no band flop or functional output took
an unknown, so release 1.0 failed only at the clamps and at scan_out[0] to
scan_out[17]. The proof of the final netlist against the patched RTL with
scan_en at 0 and scan_mode free (make eco1-equivalence) also failed on
release 1.0's netlist: ``Found difference for PO: sym_in_ready``,
``Verdict: NOT-EQUIVALENT (exit 1)``.

2. Change
=========

One line of u_power_ctrl changes (eco/eco1/rtl.patch)::

   assign iso_n = scan_mode ? ~pc_iso_en : ~pc_iso_q;

In release 1.0's netlist iso_n is driven by the OR gate _3451_ of the flop's
output (the flop of pc_iso_q resets to 1 and holds ~pc_iso_q) and the
buffered scan_mode. The flop's D pin is already ~pc_iso_en, from an inverter
of the pin. The ECO puts one sg13g2_mux2_2 (eco1_iso_mux) in place of the OR
gate: select scan_mode, input 0 the flop's output, input 1 the flop's D net.
No other cell is needed, and the UPF keeps naming iso_n.

In func and func_off the constraints hold scan_mode at 0, so the multiplexer
passes its input 0, and its arc from that input replaces the OR gate's arc
from the flop. Every path through iso_n keeps its start and end points and
changes only that cell's delay, as measured on the layout tool's extraction
in func:

.. table:: Worst paths through iso_n in func (ns)

   ======================= =========== ========
   Path                    Release 1.0 ECO 1
   ======================= =========== ========
   Setup, slow             +1.517      +1.488
   Hold, slow              +1.583      +1.610
   Setup, fast             +5.526      +5.514
   Hold, fast              +0.619      +0.630
   ======================= =========== ========

In shift the constraints hold scan_mode at 1 and pc_iso_en at 0, so iso_n is
1 in both releases and no path runs through it. The change adds the arcs from
pc_iso_en through the inverter and the multiplexer's input 1 to iso_n and the
102 clamps, and keeps the arc from scan_mode to iso_n. Each mode holds one of
their inputs constant, so none of them is timed: no path from pc_iso_en
reaches iso_n in func or shift. The block interface requires pc_iso_en to
stay still while scan_mode is high, which is the only state where the new
arc carries a change (DR-34).

3. ECO stages
=============

The ECO starts from release 1.0's routed database as ``make final`` builds
it. In this run's clean checkout the final DEF had the SHA-256 (first 16
digits) 2a236c98057a4456, the final netlist 1ef1c4578b57bcf0 and the GDS
eda4687a87d15ab4, which are run 9's netlist and GDS. Every start
cell is locked and held against resizing, the fill is taken out and put back
under its own name wherever no new cell lands, and the touched nets are
routed incrementally. The stages are listed below.

.. table:: ECO 1 stages

   =============== ============================================================ ======================
   Stage           Result                                                       Nets routed again
   =============== ============================================================ ======================
   change          eco1_iso_mux at the OR gate's site, taking 2 fill cells      _0080_, _3340_,
                                                                                net124976, iso_n
   repair_func     Nothing to repair; the hold repair found no site for         net124773
                   tb_in_data[181] (0.079 ns) and tb_in_data[250] (0.080 ns)
   repair_func_off Hold cells before the scan input of a control counter        net124927, net125026,
                   (scan_in[19], 0.015 ns) and on pc_rst_n (0.041 ns), taking   the new net125051 and
                   one fill cell each                                           net125052, net124773,
                                                                                net124791
   repair_shift    No site found for scan_out[19] (0.047 ns) and scan_out[20]   net124773
                   (0.065 ns)
   =============== ============================================================ ======================

The slacks in the table are the layout tool's, against the ECO's hold margin
of 0.08 ns. Four ends stay under that margin with positive slack, and the
sign-off reads at least +0.091 ns at each of them. The hold repair at first
tried cells on nets of ends above the margin and took them out again, which
left up to 61 nets without wires. The stages now leave only the nets into
the ends under the margin free to change, and route again every net left
without wires. net124773 and net124791 are such nets: routed again with the
same pins, they came back with the same wires, so the sign-off counts only
the eight nets of the new cells.

Release 1.0 holds no spare cells, so the three new cells change the base
layers at their sites: four fill cells were removed there and nothing else
moved. Design repair found nothing to repair in any mode.

4. Review and tests
===================

The change, the power sequence, the scan sections and the requirements were
reviewed before the first layout run. The review found three faults,
entered as DR-33 to DR-35 in Sesia-VEC design review: the scan exit with the
canceller off needs a capture edge first (a rule of the block interface,
section 9, and case C of check-iso-scan), pc_iso_en must stay still in scan
mode, and the sign-off's equivalence with scan_mode at 0 cannot see the ECO
(hence make eco1-equivalence). Mutants 94 and 100 of release 1.0 sat on the
changed line. The patched RTL's draw holds one mutant there, '~pc_iso_q'
stuck at 1, which survives, since the band gates every clamped signal with
power_on in exactly the cycles where it acts (Sesia-VEC verification plan,
section 6). The bench of ECO 1 times power events to an output beat, which
catches clamps that follow the pin outside scan mode; the sign-off plants
that fault and the power run catches it.

5. Results
==========

The ECO's sign-off and release 1.0's were made on the same clean checkout,
and the table below compares release 1.0 (run 9) with ECO 1 (this run).
Slacks are the sign-off's, on the extracted layout with 5% derates.

.. table:: Release 1.0 and ECO 1

   ======================================= =================== ===================
   Figure                                  Release 1.0 (run 9) ECO 1 (run 10)
   ======================================= =================== ===================
   Cells added, removed, resized, moved    0                   3, 1, 0, 0
   Nets routed again                       0                   8
   Setup, slow: func, func_off, shift      +0.768, +1.028,     +0.768, +1.028,
                                           +15.824             +15.823
   Setup, fast: func, func_off, shift      +2.811, +2.811,     +2.811, +2.811,
                                           +17.695             +17.695
   Hold, slow: func, func_off, shift       +0.271, +0.240,     +0.309, +0.310,
                                           +0.292              +0.310
   Hold, fast: func, func_off, shift       +0.081, +0.053,     +0.091, +0.092,
                                           +0.081              +0.091
   Static IR drop: VDD, VDD_SW, VSS        0.54%, 1.17%, 0.89% 0.54%, 1.17%, 0.89%
   Power at the peak window                97.8 mW             97.8 mW
   Mutants caught, all and control         90%, 80%            90%, 85%
   ======================================= =================== ===================

The hold repair in func_off also lifted func and shift at both corners,
because the pc_rst_n input and the scan input of the control counter were the
worst hold ends in all three modes. The frozen figures met the goals that
the plan set before the sign-off run, listed below.

.. table:: Frozen figures against the goals

   ============== ===== ====== ===========================================================
   Figure         Goal  Result Plan
   ============== ===== ====== ===========================================================
   cells_added    <= 7  3      The multiplexer and up to six hold cells, one for each end
                                under the margin on release 1.0 in the three modes
   cells_removed  <= 15 1      The OR gate and up to two fill cells under each new cell
   cells_moved    0     0      Every start cell locked
   nets_rerouted  <= 16 8      Four nets of the multiplexer and two of each hold cell
   ============== ===== ====== ===========================================================

The frozen check keeps ports, pins, pin order, outline, placement and clock
tree, with only _3451_ excepted. It counts no fill, so the four fill cells
under the new cells needed no entry.

6. Not checked
==============

A pulse on pc_iso_en during scan mode was not simulated; the review showed
that it opens every clamp for its length. check-iso-scan is a zero-delay
simulation and does not model a glitch of iso_n at the scan exit, where the
review found a pulse of about 1 to 3 ns at the slow corner when rst_n is held
low across the fall instead of a capture edge. The DRC deck's density rules
were not run. The views of ECO 1 carry the limits of those of release 1.0
(Sesia-VEC integration notes, section 2.1).
