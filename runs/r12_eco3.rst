.. ============================================================================
.. r12_eco3.rst - ECO 3, the isolation hold from spare cells, and release 1.3
.. ============================================================================

=============================================
Run 12: ECO 3, isolation hold, release 1.3
=============================================

In releases 1.1 and 1.2 the registered pc_iso_en sits in chain 20, so after
a shift with VDD_SW off the clamps can open when scan_mode falls without a
capture edge, and holding rst_n low across the fall leaves a pulse (design
review, DR-33). ECO 3 adds a copy of the registered pc_iso_en outside every
scan chain, which keeps the clamps closed while it holds isolation on, and
makes the change on release 1.2's routed layout with three of its spare
cells and new metal only. The requirement and plan are Sesia-VEC
implementation specification, section 12.

Run 12 was made on a clean checkout of commit c202f3a, in a new folder with
an empty build/. ``make eco3-release`` rebuilt releases 1.0, 1.1 and 1.2 to
their final layouts, ran the ECO's stages and its whole sign-off with the
project's own checks, built and read back the views of the ECO's layout,
and ran the release bars. Each passed, in 37 minutes::

   make eco3-release:  SIGNOFF PASS sesia_vec_eco3: 32 passed; not applicable: rebuilt, levels
                       PASS  drc          3 of 3 items passed, 1279 s
                       PASS  record       21 of 21 items passed, 0 s
                       MISS spares reach after the fix: 34 cells beyond their limit (reported, not judged)
                       PASS spares: 18738 checks
                       check-clocks: PASS
                       sim-checks: 0 of 4 failed
                       check-iso-scan: PASS build/eco3/final.v
                       PASS eco3-equivalence: build/eco3/final.v equal to the patched RTL with scan_mode free
                       eco3-signoff: 0 of 8 steps failed
                       check-views: 0 failed
                       SIGNOFF PASS sesia_vec_eco3: 32 passed; not applicable: rebuilt, levels (--release)
                       note: the kit's extra rules were not run: this is a release of over 10,000 cells
                       eco3-release: 0 of 3 steps failed

The record check compared the figures with those of the first whole
sign-off of ECO 3's configuration, made in the working build before the
release commit (SIGNOFF PASS, 31 passed; eco3-signoff 0 of 8 steps failed),
which wrote them into runs/signoff.csv. The whole sign-off ran the kit's
extra DRC rules; the release bars' run left them out, as its note says, and
neither checked density. On the same checkout ``make gds eco1-final
eco2-final`` then streamed the GDS of releases 1.0, 1.1 and 1.2. The final
files, by the first 16 digits of their SHA-256, are listed below; those of
releases 1.0, 1.1 and 1.2 equal runs 9, 10 and 11, and those of release 1.3
equal the working build's.

.. table:: Final files of the four releases in run 12

   ======= ================ ================ ================
   Release final.def        final.v          sesia_vec.gds
   ======= ================ ================ ================
   1.0     2a236c98057a4456 1ef1c4578b57bcf0 eda4687a87d15ab4
   1.1     80b0796c6615d7a0 4105635f20962d7b 6f4e6e412024ca1d
   1.2     9490f539eb12044d 9fbace90c24fdf0f 172d5e005255972e
   1.3     f8011638f996c777 c03abef8e055b190 ee0b0d96ebe46aee
   ======= ================ ================ ================

CI (``bash .ci/run``) passed on fresh clones of 8e372c4 with an empty HOME,
one beside the project's folder and one elsewhere, in 227 and 229 s (8
passed, 0 failed each). On c202f3a a clone outside the project's folder
failed ci-eco2, whose lock check alone judged nothing there; 38371bd adds
the description check to it.

On the same checkout check-iso-scan with the listed miss gave, on the final
netlists of releases 1.2 and 1.1, "MISS cases D, E and F fail as listed for
this netlist (DR-33, DR-34); cases A to C pass".

1. Change
=========

The hold is band cluster b18's spare flop. Its D takes _3340_, the inverted
pc_iso_en at pc_iso_q's own D pin, its reset is pc_iso_q's reset net
tree_49_net, and the cluster's buffer, hung on clknet_10_7__f_clk one level
above the leaves, clocks it. The cluster's AND gate takes the multiplexer's
output and the flop's output and drives iso_n. The scan enable and scan
input stay on their ties, and every unused spare input stays on its tie.
The sources carry the same change as eco/eco3/rtl.patch, with the flop as
an instance of sg13g2_sdfrbpq_2, which the layout's scan stitching leaves
alone.

.. table:: Nets of ECO 3

   ================== ============================================ ===========
   Net                Change                                       Loads after
   ================== ============================================ ===========
   eco3_iso_sel       New: the multiplexer to the AND gate         1
   eco3_iso_hold_n    New: the flop to the AND gate                1
   eco3_hold_clk      New: the buffer to the flop's clock          1
   _3340_             Gains the flop's D                           3
   tree_49_net        Gains the flop's reset                       6
   clknet_10_7__f_clk Gains the buffer's input                     7
   iso_n              Driven by the AND gate, not the multiplexer  2
   eco2_spare_b18_lo0 Loses the flop's D and clock, the gate's A   3
   eco2_spare_b18_lo1 Loses the buffer's input and the gate's B    4
   eco2_spare_b18_hi0 Loses the flop's reset                       7
   ================== ============================================ ===========

The stages start from release 1.2's routed database as ``make eco2-final``
builds it (final DEF 9490f539eb12044d, netlist 9fbace90c24fdf0f, GDS
172d5e005255972e, run 11's). The change stage moved the plan's ten pins
and routed the ten nets with 1,654 nearby nets held as fixed copies, by ECO
2's method, in 3 s, with no router marker and no antenna violation. The
check stages then read the layout tool's extraction in func, func_off and
shift and found no violation. The four ends under the layout tool's hold
margin of 0.08 ns are release 1.2's (two through-bus inputs, scan_out[19]
and scan_out[20]).

A first trial of the plan took cluster b08, whose distance to u_power_ctrl
had been read with coordinates at half their value. It lay 620 um away, the
routed nets reached 770 um, and func missed setup by 0.514 ns at 26 ends,
so the check stage stopped the ECO. The plan was then written with cluster
b18, 77 um from pc_iso_q.

2. Hold flop
============

The flop's clock arrives 62 ps ahead of pc_iso_q's at the slow corner
(1.579 against 1.641 ns) and 11 ps at the fast corner. check-clocks puts it
0.061 ns ahead of the 48 flops on the tree net's other leaves at the slow
corner and 0.027 ns at the fast corner, and the band's skew rose from 0.065
to 0.080 ns (limit 0.3 ns). The worst slacks of the paths that it launches
and captures, on the layout tool's extraction, are listed below. In func_off
case analysis holds its D and the clamps' enable pins constant, so it has
no timed path.

.. table:: Hold flop slack by mode and corner (ns, eco3-final check stages)

   ======== ====== ============== =============== ============= ==============
   Mode     Corner Setup, launch  Setup, capture  Hold, launch  Hold, capture
   ======== ====== ============== =============== ============= ==============
   func     slow   +1.395         +2.991          +1.497        +0.419
   func     fast   +5.482         +3.546          +0.574        +0.153
   func_off both   no path        no path         no path       no path
   shift    slow   +16.266        no path         +1.211        no path
   shift    fast   +17.789        no path         +0.413        no path
   ======== ====== ============== =============== ============= ==============

The sign-off's recovery and removal checks at the flop's reset read 6.39 and
1.56 ns at the slow corner.

3. Scan exit
============

check-iso-scan now judges the fall of scan_mode without a capture edge,
with clk stopped for eight periods after it and rst_n high (case D) or low
across it (case E), and low pulses on pc_iso_en in shift that contain no
clk edge (case F). Release 1.3 passes every case, and releases 1.1 and 1.2
fail D, E and F:

.. code-block:: text

   Release 1.3:  case D  fall_stop     9 samples, clamps not at 0 0, clamp changes 0, unknown outputs 0, iso_n open 0.0 ns in 0 pulses
                 case E  reset_stop    9 samples, clamps not at 0 0, clamp changes 0, unknown outputs 0, iso_n open 0.0 ns in 0 pulses
                 case F  pulse         4 samples, clamps not at 0 0, clamp changes 0, unknown outputs 0, iso_n open 0.0 ns in 0 pulses
                 case F  pulse_edge 10.0 ns pulse with 1 rising clk edge: iso_n open 5.0 ns in 1 pulse (reported, not judged)
                 check-iso-scan: PASS build/eco3/final.v
   Release 1.2:  case D  fall_stop     9 samples, clamps not at 0 918, clamp changes 102, unknown outputs 0, iso_n open 321.0 ns in 1 pulse
                 case E  reset_stop    9 samples, clamps not at 0 0, clamp changes 204, unknown outputs 0, iso_n open 0.0 ns in 1 pulse
                 case F  pulse         4 samples, clamps not at 0 0, clamp changes 408, unknown outputs 0, iso_n open 37.0 ns in 2 pulses
                 check-iso-scan: MISS cases D, E and F fail as listed for this netlist (DR-33, DR-34); cases A to C pass

Release 1.1's netlist gives the same lines as release 1.2's. The simulation
has no cell delays, so case E on release 1.2 shows the reset race as a
change of zero width, not the pulse of 1 to 3 ns that the review estimated.
With the hold input of the AND gate tied high (``BAD_HOLD=1``), release
1.3's netlist fails D, E and F. The sign-off cannot see the hold's removal,
since its equivalence, gate-level simulation and bench run with scan_mode
at 0, where the hold changes nothing. eco3-equivalence, with scan_mode free,
proves release 1.3's netlist equal to the patched sources, and on release
1.2's netlist ends without a proof after 9 minutes (exit 2), which counts as
a failure but gives no counterexample.

4. Results
==========

The table compares release 1.2 (run 11) with release 1.3 (this run).
Slacks are the sign-off's, on the extracted layout with 5% derates.

.. table:: Release 1.2 and release 1.3

   ======================================= =================== ===================
   Figure                                  ECO 2 (run 11)      ECO 3 (run 12)
   ======================================= =================== ===================
   Setup, slow: func, func_off, shift      +0.768, +1.028,     +0.768, +1.028,
                                           +15.823             +15.823
   Setup, typical: func, func_off, shift   +2.224, +2.274,     +2.224, +2.273,
                                           +17.019             +17.019
   Setup, fast: func, func_off, shift      +2.803, +2.803,     +2.803, +2.803,
                                           +17.695             +17.695
   Hold, slow: func, func_off, shift       +0.309, +0.310,     +0.310, +0.310,
                                           +0.310              +0.310
   Hold, typical: func, func_off, shift    +0.174, +0.174,     +0.174, +0.174,
                                           +0.174              +0.174
   Hold, fast: func, func_off, shift       +0.092, +0.092,     +0.092, +0.092,
                                           +0.092              +0.092
   Static IR drop: VDD, VDD_SW, VSS        0.54%, 1.17%, 0.89% 0.54%, 1.17%, 0.89%
   Power at the peak window                97.79 mW            97.80 mW
   Standard-cell area                      834,713 um2         834,713 um2
   Signal wire length                      4,701,339 um        4,701,597 um
   Clock pin slew, slow and fast           96.8 and 42.1 ps    96.8 and 42.1 ps
   Complete spare clusters, band, switched 23, 97              22, 97
   Worst band reach, x 60 to 2,040 um      149.70 um           158.34 um (34 cells
                                                               beyond 150 um)
   ======================================= =================== ===================

The frozen figures met the goals that the plan set before the sign-off run:

.. table:: Frozen figures against the goals

   ============== ===== ====== ==================================================
   Figure         Goal  Result Plan
   ============== ===== ====== ==================================================
   cells_added    <= 0  0      Three spares of release 1.2 rewired
   cells_removed  <= 0  0
   cells_moved    <= 0  0
   cells_resized  <= 0  0
   nets_rerouted  <= 10 10     Three new nets, four nets of the design, three tie
                               nets of cluster b18
   ============== ===== ====== ==================================================

The frozen check kept ports, pins, pin order, outline, placement, base
layers and clock tree against release 1.2's final DEF, with the spare flop
and the spare buffer under its exception, both of which the clock-tree item
used; every item read 0 changes.

5. Review
=========

One review of the plan against its trial layout found six faults, DR-45 to
DR-50 in Sesia-VEC design review. Four were corrected in the documents, the
plan's table and the check stage. Two stand: the hold is not screened by
scan or by a functional test (DR-45), and an implementation from the
patched sources would fail the project's floorplan and scan checks
(DR-46).

6. Not done
===========

- Releases 1.1's and 1.2's whole sign-offs and own checks were not run
  again; their final DEFs, netlists and GDS were compared with runs 10 and
  11, and check-iso-scan was run on their final netlists.
- No layout was built from the patched sources (DR-46).
- The pulse of 1 to 3 ns of DR-33 was not simulated with cell delays; with
  the hold the AND gate's input is a steady 0 across the fall, which masks
  any such pulse whatever the delays.
- The density rules of the DRC deck were not run, as before (DR-27).
