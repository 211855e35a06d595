.. ============================================================================
.. runs.rst - table of runs
.. ============================================================================

==============
Sesia-VEC runs
==============

Every run that decided something is listed below. Slack is the worst setup
slack at the slow corner, with ideal clocks up to run 4 and from the
sign-off command's extracted timing from run 5 on. Hold is the worst hold
slack at the fast corner, overflow that of the routing stage's global route
(of the trial route up to run 4), DRC the sign-off deck's markers, and area
the standard-cell area without fill.

The RTL was frozen at commit 0730546, after run 5. From then on an RTL
change needs a reason from a report, a review or a failing test, recorded
here. Runs 7 and 8 changed the outline and the flow, not the RTL. Run 10
changed one line of the RTL by a patch of ECO 1 (DR-28), on release 1.0's
layout. Run 11 added spare cells to release 1.1's layout and changed no
source; its area includes the 20,842 um2 of spares. Run 12 rewired three of
those spares on metal only for the isolation hold of ECO 3, whose sources
carry its patch (DR-33). Run 13 closed release 1.3's layout at 7.5 ns, the
133 MHz grade, with no change of function; its WNS is at that period. Run 14
laid out release 1.3's sources anew with clock gates and per-bank write
pins, release 2.0 at 56.1 mW; its area includes 19,510 um2 of spares. Run 15
laid release 2.0's sources out anew with seven 1024x64 macros on a smaller
outline, release 3.0, at 58.7 mW. Its row gives the release run on a clean
checkout of 0373b57, and its area includes 15,401 um2 of spares. Run 16
filled release 2.0's routed layout, release 2.1, signed off with the kit's
density rules and the macros' counted power (68.1 mW); its slack is release
2.0's, since the sign-off's extraction does not see the fill. Run 17
filled release 3.0's routed layout, release 3.1, in the same way (73.2 mW),
and added the electromigration check, which releases 2.1 and 3.1 pass with
every item under 0.45 of the kit's limit. Run 18 signed off releases 3.1 and
2.1 again with scan capture as releases 3.2 and 2.2, with the project's own
stuck-at patterns at 96.47% and 95.61% test coverage; its row gives release
3.2's figures, and release 2.2's are release 2.1's. Run 19 mended four
faults of function in releases 2.3 and 3.3, new layouts of the patched
sources with their group gates moved to their registers, filled and tested
as before; its row gives release 3.3's figures, and release 2.3 reads
+0.595 ns, +0.132 ns and 795,017 um2. Run 20 laid out the sources of releases 3.4
and 2.4 anew, with two more fixes of function, tree wires of at most 350
and 300 um and the ECO's hold repair in shift too; its row gives release
3.4's figures, and release 2.4 reads +0.337 ns, +0.088 ns and 793,731 um2. Run
21 laid out the sources of releases 3.5 and 2.5 anew, with a tone that
stalls at the first cycle its source pauses, and no Metal3 held back in
release 3.5's routing stage; its row gives release 3.5's figures, and
release 2.5 reads +0.508 ns, +0.119 ns and 799,506 um2. Run 7's
slack is the placed timing of the frozen outline at the trial global route,
with ideal clocks.

.. table:: Runs

   === =============================== ============== ======== ======== ========= ======== === ========== ========================
   Run Change                          Stage reached  WNS (ns) TNS (ns) Hold (ns) Overflow DRC Area (um2) Record
   === =============================== ============== ======== ======== ========= ======== === ========== ========================
   1   Mutation reading of x1 rows     bench, mutants                                                     r01_mutant_reading.rst
   2   First floorplan and trial route global route   +0.045   0        n/r       6,537    n/r 783,139    r02_first_placement.rst
   3   Tests for mutant survivors      bench, mutants                                                     r03_mutant_survivors.rst
   4   Platform views, channel heights global route   -0.189   -0.338   n/r       1,121    n/r 786,196    r04_channels.rst
   5   Clock trees, routing, GDS       sign-off, FAIL +0.674   0        +0.027    0        0   816,300    r05_first_routed.rst
   6   Port buffers, scan output gates sign-off, PASS +0.748   0        +0.028    0        0   819,818    r06_signoff_pass.rst
   7   Outline attempts at the goal    global route   +0.270   0        n/r       0        n/r 791,468    r07_outline.rst
   8   Outline at the goal, ECO stage  sign-off, PASS +0.768   0        +0.091    0        0   813,882    r08_closure.rst
   9   Release 1.0 and its views       release, PASS  +0.768   0        +0.053    0        0   813,833    r09_release.rst
   10  ECO 1, release 1.1              release, PASS  +0.768   0        +0.091    0        0   813,871    r10_eco1.rst
   11  ECO 2 spare cells, release 1.2  release, PASS  +0.768   0        +0.092    0        0   834,713    r11_eco2.rst
   12  ECO 3 isolation hold, 1.3       release, PASS  +0.768   0        +0.092    0        0   834,713    r12_eco3.rst
   13  133 MHz grade, release 1.4      release, PASS  +0.047   0        +0.092    0        0   839,309    r13_grade133.rst
   14  Low-power respin, release 2.0   release, PASS  +0.642   0        +0.058    0        0   780,292    r14_lp.rst
   15  Seven macros, release 3.0       release, PASS  +0.423   0        +0.087    0        0   761,057    r15_m7.rst
   16  Fill of release 2.0, 2.1        release, PASS  +0.642   0        +0.058    0        0   780,292    r16_lp_fill.rst
   17  Fill of release 3.0, 3.1; EM    release, PASS  +0.423   0        +0.087    0        0   761,057    r17_m7_fill.rst
   18  Stuck-at test, 3.2 and 2.2      release, PASS  +0.423   0        +0.087    0        0   761,057    r18_test.rst
   19  Fixes of function, 3.3 and 2.3  release, PASS  +0.445   0        +0.083    0        0   754,747    r19_fixes.rst
   20  Two more fixes, 3.4 and 2.4     release, PASS  +0.403   0        +0.091    0        0   761,241    r20_fixes.rst
   21  Pausing source, 3.5 and 2.5     release, PASS  +0.462   0        +0.043    0        0   759,998    r21_fixes.rst
   === =============================== ============== ======== ======== ========= ======== === ========== ========================

n/r: not run.
