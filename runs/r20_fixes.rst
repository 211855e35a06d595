.. ============================================================================
.. r20_fixes.rst - two more fixes of function, releases 2.4 and 3.4
.. ============================================================================

=====================================================================
Run 20: two more fixes of function, new layouts, releases 2.4 and 3.4
=====================================================================

Releases 2.4 and 3.4 mend two faults of function that releases 2.3 and 3.3
show at their ports (Sesia-VEC implementation specification, section 19):
a whole canceller tone right behind one or two tones cut short by a code 1
beat waited past the 64-cycle latency limit, and an isolation pulse without
pc_rst_n during a BIST run made the run report every macro failing. Each
release is a new layout of its patched sources, filled and tested as the
releases before it were. The levels are sesia_vec_lp, sesia_vec_lp_fill and
sesia_vec_lp_test for release 2.4, and the m7 ones for release 3.4.

1. Build
========

The commits of the releases are listed below.

.. table:: Commits of releases 2.4 and 3.4

   ======= ================================================================================
   Commit  Content
   ======= ================================================================================
   c2acc2a Cases of both faults in the runs latency and bist, and the reference model's BIST
           run through an isolation pulse
   f247342 The fixes (respin/lp/rtl_fixes.patch), the derivative's patch after them, the
           proofs' miters on the new ports, 106 clamps in the isolation checks
   d890953 The admission mutant's proof takes beat_admit's term at any alignment
   9194016 Clock trees and routing shares of the new layouts
   0d9e675 The ECO repairs hold in shift too (release commit)
   ======= ================================================================================

The fixes were judged first on copies of the patched sources with the
locked bench and the cases of section 2, and the layout settings of section
3 each in a build folder of its own. The run itself used one clean clone of
the release commit 0d9e675 with an empty build folder. It built release 1.3
and both releases' routed layouts (110 s), their filled databases (24 s)
and their patterns (120 s, 6 threads), then ran the sign-offs of section 4.

2. Faults before and after
==========================

The cases of c2acc2a were run alone at seven lanes, with the bench built by
Verilator from the patched sources, on release 2.3's and 3.3's sources (the
sources of 0202aad with the cases) and on release 2.4's and 3.4's. The new
group of the latency run and the new pulses of the bist run fail on the
earlier sources and pass on the new ones.

.. table:: New cases alone, seven lanes (run 20)

   ================================ ============================================= ====================
   Case                             Releases 2.3 and 3.3                          Releases 2.4 and 3.4
   ================================ ============================================= ====================
   Whole tone behind one or two cut 20 errors, the first tone 591 at 75 cycles    pass, at most 60
   tones (latency run)              (stimulus record 4,699); both releases alike  cycles
   Isolation pulses during BIST     2 errors: status 0x0000000f3fffff19 for       pass
   (bist run)                       0x0000000f0000ff19 after the pulses at 45%
                                    and 92% of the run, every macro failing
   ================================ ============================================= ====================

The same sweep with idle gaps in place of NOP words, at five, seven and
eight lanes, with the bench's lanes58 run (which holds no latency limit),
gave the worst latencies below. The earlier sources give the issue's
figures: 87 cycles at seven lanes, 77 at eight and 122 at five.

.. table:: Worst latency behind cut tones (cycles, run 20)

   ====== ==================== ====================
   Lanes  Releases 2.3 and 3.3 Releases 2.4 and 3.4
   ====== ==================== ====================
   5      122                  81
   7      87                   60
   8      77                   54
   ====== ==================== ====================

At five lanes the slot is 23 cycles and the workload's own tones reach 78
cycles on either release's sources, so the figure there is given, not
judged. The pulses of the
bist run fail in the same way on release 2.3's sources at five and eight
lanes and pass on release 2.4's.

Three forms of the input hold were tried on copies before the one kept:

* Holding the port behind every canceller first beat until it goes in
  mends the cut tones but costs each tone two cycles when the window is
  open: the workload's tones were then taken every 20 cycles against the
  limit of 19.
* Letting a first beat in the input register keep an owed pass 2 from
  starting alone, as one in the feed does, delays the tone whose pass 2
  waits: a sweep of a tone P behind tone A and ahead of a tone Q with
  one-cycle gaps inside, at every offset, reached 65 cycles.
* Judging the window unregistered, a cycle ahead, opened the port one cycle
  earlier behind an admitted first beat, and the write-queue proof's
  bounded check found a write in the feed while a tone was marked (step 24).

The kept hold judges each first beat from registers: window_shut for one in
the feed, pass2_alone as well for one in the input register, pass2_waiting
as well for one in the skid entry or at the port, and any canceller first
beat ahead of it. With it the same P, A, Q sweep reaches 64 cycles, as on
release 2.3's sources; 100 seeds of the stress run reach 62 and 200 seeds
of cut-heavy random traffic (tones cut after one to three beats, gaps,
status words, short pauses inside tones) 63 at seven lanes and 57 at eight,
where release 2.3's sources failed 6 and 3 of the 200 seeds (worst 75 and
67 cycles).

3. Layout
=========

The layouts were judged on the project's clock check and, for the kept
ones, on the fill timing check before any sign-off, each attempt a whole
flow of about two minutes in a build folder of its own. The attempts are
listed below, in order.

.. table:: Layout attempts (run 20)

   ======= ========================================= ==============================================
   Release Settings                                  Result
   ======= ========================================= ==============================================
   2.4     Release 2.3's                             global route one Metal2 and one Metal3 edge a
                                                     track over their adjusted capacity, with free
                                                     tracks
   3.4     Release 3.3's                             two tree pins at 160.5 ps (macro 6's clock
                                                     leaves, 416 um from their driver)
   2.4     Metal2 0.20, Metal3 0.15                  a tree pin at 234.2 ps (slow) and 198.5 ps
                                                     (fast), 408 um from its driver; the txclk
                                                     root's two buffers at 157.6 ps
   2.4     Release 2.3's, 200 global route passes    global route over
   2.4     Clock roots within 100 um, a repeater on  global route over
           each tree wire over 300 um, Metal2 0.25
   2.4     The same, Metal2 0.20, Metal3 0.15        66 repeaters; gated skew 0.697 ns, and the
                                                     slew aim moved one repeater's load away
   3.4     A repeater on each tree wire over 300 um  gated skew 0.438 ns
   2.4     Tree wires at most 300 um, clock roots    global route over
           within 100 um, Metal2 0.25
   2.4     The same, Metal2 0.20, Metal3 0.15        clock check passes: gated skew 0.265 ns,
                                                     worst tree pin 120.2 ps (kept)
   3.4     Tree wires at most 300 um                 clock check passes, gated skew 0.299 ns
   3.4     Tree wires at most 350 um                 clock check passes: gated skew 0.230 ns,
                                                     offset +0.416/+0.162 ns, worst tree pin
                                                     142.4 ps (kept)
   ======= ========================================= ==============================================

The repeaters went in after the tree builder had balanced the tree, so each
one added its delay to one branch; the builder's own buffer distance keeps
the balance. On the kept layouts the fill timing check read the scan
outputs' hold in shift at the fast corner at -0.027 ns (release 2.4,
scan_out[21]) and -0.026 ns (release 3.4, scan_out[19]) on the kit's
Liberty with the fill bounded, where the sign-off's Liberty read +0.0001 ns
and more, so the ECO stage now also repairs hold in shift (0d9e675); both
then read +0.065 ns. Release 2.4's bypass-to-output-merge path reads
-0.025 ns of setup on the kit's Liberty with the fill bounded (-0.011 ns
grounded, +0.104 ns without fill) and +0.131 ns on the sign-off's: a
nand3_1 drives a 446 um wire at 1.68 ns of slew. A setup margin of 0.3 ns
in the ECO left that path alone, an ECO that repaired every net to 1.5 ns of
slew (226 cells) or 1 ns (3,050 cells) overflowed the incremental global
route, and buffering every wire over 300 or 400 um at placement overflowed
the routing stage's global route, so the miss stands open (section 8). The
working build's final DEFs equal the trial folders' and the clean clone's
byte for byte.

4. Sign-off
===========

Each level's ``signoff run`` had its own ``--out`` and ``--record``, with
``-j 3``. The routed and test levels ran side by side first, with the
filled level of release 2.4 beside them until the machine's memory ran
short (it was stopped after 707 s and ran again from the start), then the
filled levels and the release bars of both test levels. The verdicts are
listed below. The lock check is not applicable beside a clean clone; in the
working build it passes for all six levels.

.. table:: Sign-off verdicts (run 20, one clean checkout of 0d9e675)

   ============================= ====================================================== ========
   Level                         Verdict                                                Time
   ============================= ====================================================== ========
   sesia_vec_m7                  SIGNOFF PASS, 30 passed; not applicable: lock,          2,314 s
                                 rebuilt, levels, record
   sesia_vec_m7_fill             SIGNOFF PASS, 30 passed; not applicable as above       2,607 s
   sesia_vec_m7_test             SIGNOFF PASS, 30 passed; not applicable as above       2,573 s
   sesia_vec_lp                  SIGNOFF PASS, 30 passed; not applicable as above       2,164 s
   sesia_vec_lp_fill             SIGNOFF PASS, 30 passed; not applicable as above       2,486 s
   sesia_vec_lp_test             SIGNOFF PASS, 30 passed; not applicable as above       2,484 s
   sesia_vec_m7_test, release    SIGNOFF PASS, 31 passed; not applicable: lock,          1,902 s
                                 rebuilt, levels
   sesia_vec_lp_test, release    SIGNOFF PASS, 31 passed; not applicable as above       1,789 s
   ============================= ====================================================== ========

The release bars left the kit's extra DRC rules out for a release of over
10,000 cells, as in runs 18 and 19. The timing of every level is listed
below (ns, slow corner for setup, fast corner for hold, where each mode's
worst hold lies).

.. table:: Slack (run 20, ns)

   ========================= ============ ============
   Check                     Release 3.4  Release 2.4
   ========================= ============ ============
   Setup, func               +0.403       +0.337
   Setup, func_off           +0.461       +0.349
   Setup, shift              +14.611      +14.936
   Setup, capture            +14.611      +14.936
   Hold, func                +0.091       +0.088
   Hold, func_off            +0.093       +0.088
   Hold, shift               +0.091       +0.088
   Hold, capture             +0.091       +0.088
   ========================= ============ ============

Lines from the reports, release 3.4's levels, then release 2.4's:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 1083 s
   PASS  clocks       24 of 24 items passed, 1365 s
   PASS  drc          3 of 3 items passed, 2059 s
   SIGNOFF PASS sesia_vec_m7: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS  slack        72 of 72 items passed, 1396 s
   PASS  drc          3 of 3 items passed, 2258 s
   SIGNOFF PASS sesia_vec_m7_test: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS sesia_vec_m7_test: 31 passed; not applicable: lock, rebuilt, levels

   PASS  slack        57 of 57 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1864 s
   SIGNOFF PASS sesia_vec_lp: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 2344 s
   SIGNOFF PASS sesia_vec_lp_fill: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS  slack        72 of 72 items passed, 959 s
   PASS  drc          3 of 3 items passed, 2354 s
   SIGNOFF PASS sesia_vec_lp_test: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS sesia_vec_lp_test: 31 passed; not applicable: lock, rebuilt, levels

5. Own checks
=============

The own checks ran on the clean checkout after the routed and test levels'
sign-offs, one at a time beside the second batch of sign-offs, with the
verdicts below.

.. table:: Own checks (run 20, clean checkout)

   ==================== ======= ============================================== =======
   Target               Commit  Verdict                                        Time
   ==================== ======= ============================================== =======
   lp-own               0d9e675 1 of 13 steps failed: lp-spare-clock could     235 s
                                not apply its good table (tree nets of
                                release 2.3's layout)
   m7-own               0d9e675 1 of 14 steps failed: m7-tb, one capture load  333 s
                                too many on macro 0 in every run
   lp-own               f2db945 0 of 13 steps failed                           246 s
   m7-own               f2db945 0 of 14 steps failed                           298 s
   lp-test-own          0d9e675 1 of 6 steps failed: lp-fill-timing (section   827 s
                                3); lp-fill-own 1 of 6
   m7-test-own          0d9e675 0 of 6 steps failed, m7-fill-own 0 of 6        518 s
   lp-test-check-views  0d9e675 check-views: 0 failed, stil-read PASS          147 s
   m7-test-check-views  0d9e675 check-views: 0 failed, stil-read PASS          125 s
   lp-latency-stress,   0d9e675 0 of 100 seeds failed in each, worst latency   62 s
   m7-latency-stress            62 cycles
   ==================== ======= ============================================== =======

b1ac970 gave lp-spare-clock tables on the new layout's tree nets (good: one
level above the switched branch's leaves, 6 loads, 19 um; bad: behind
u_tones.u_pass2_gate, 111 um). In the working build, whose layout equals
the clean checkout's, the good table passes and BAD=1 fails on that gate.
f2db945 starts the pin bench's count of capture loads at the first falling
macro clock edge: the bank's read register is now on the BIST's reset, low
from time zero in the bench, and its random start value opened the capture
gate at the first rising edge. The bench then passes at seeds 11, 2 and 13;
seeds 1 and 12 still fail, as on releases 3.2 and 3.3. make m7-tb-bad:
every planted fault still fails.

The fill timing check, with the fill bounded, reads on the sign-off's
Liberty setup +0.279 ns and hold +0.087 ns (release 3.4), +0.132 and +0.085
ns (release 2.4); on the kit's Liberty +0.103 and +0.065 ns (release 3.4),
and -0.025 ns of setup and +0.065 ns of hold (release 2.4), the miss of
section 3. The supply's worst items stand at 0.368 (release 3.4, a VDD_SW
strap on Metal5, from the sign-off's solution) and 0.474 (release 2.4, a VSS
rail on Metal1) of the kit's limits at 105 C, and the worst signal item at
0.133 and 0.131 (a Via4 each). The clock check passes in every mode: release
3.4's capture offset +0.416 and +0.162 ns, gated skew 0.230 ns, worst tree
pin 142.4 ps (slow) and 60.1 ps (fast); release 2.4's gated skew 0.265 ns,
worst tree pin 120.2 and 57.1 ps.

Outside the sign-off and the own checks, in the working build: the mutant
proofs (``make lp-mutant-proofs``: 0 of 3 failed, in 62 s, 6 s and 273 s;
``make m7-mutant-proofs``: 0 of 2 failed, in 12 s and 387 s; with BAD=1
every bad task fails as it must), the write-queue proof on release 3.4's
sources (``make m7-queue-proof``: PASS, 8 covers; BAD=1 fails as it must)
and the status-take bench (``make lp-status-take`` and ``m7-status-take``:
BENCH PASS, 41 offsets, 31 with three answers waiting, 11 of them with B
back to back; BAD=1 on mutant 97 fails with 19 faults). The sign-off's
mutant draws hold the survivors of run 19 (release 2.4: 20, 97 and 100;
release 3.4: 20, 97, 98 and 102).

6. Manufacturing test
=====================

The ATPG ran on each filled level's final netlist with 6 threads (106 s
for release 3.4, 115 s for release 2.4). Both meet the coverage target.

.. table:: Patterns and coverage (run 20)

   ============================ ======================== ========================
   Figure                       Release 3.4              Release 2.4
   ============================ ======================== ========================
   Chains, scan flops           24, 6,483, longest 286   24, 6,504, longest 287
   Patterns                     1,046                    1,836
   Chain tests, random          2, 142                   2, 63
   Deterministic, reset         875, 13                  1,743, 16
   Isolated set                 1 + 5 + 8                1 + 4 + 7
   Test cycles, time at 25 MHz  301,356, 12.05 ms        529,929, 21.20 ms
   Faults                       206,757 / 299,790        213,745 / 312,184
   Test coverage                96.473% / 96.515%        95.613% / 95.335%
   Fault coverage               91.049% / 92.346%        89.577% / 90.698%
   ============================ ======================== ========================

The undetected faults fall in the classes of runs 18 and 19: observed only
at macro inputs (2,375 and 4,244 collapsed), behind unknown macro read data
or a flop in no chain (2,797 and 2,833 AU, 28 PD each), on the scan path and
possibly detected by the chain test (1,204 and 1,200), held by the test
constraints (446 and 453), and five collapsed faults on the scan path in
each release that no chain test detects (section 8).

.. table:: Checks of the patterns (run 20)

   ========================================= ============================= =============================
   Check                                     Release 3.4                   Release 2.4
   ========================================= ============================= =============================
   Pattern simulation, every cycle           6,622,513 compares, 0         11,711,509 compares, 0
                                             miscompares                   miscompares
   The same with slow and fast delays        133,566 compares at each      134,135 at each corner, 0
   (chain tests and 20 patterns)             corner, 0
   Fault injection, 200 detected faults      200 detected, 0 escapes       200 detected, 0 escapes
   Redundancy proofs, 30 drawn faults        30 of 30 proved               30 of 30 proved
   Capture setup, slow; hold, fast (ns)      +14.611; +0.091               +14.936; +0.088
   ========================================= ============================= =============================

7. Final files
==============

The final layout files, the same in the working build and the clean
checkout, are listed below by the first 16 hex digits of their SHA-256.
Release 1.3's equal runs 12 to 19. The filled levels' netlists equal the
routed ones.

.. table:: Final files (run 20)

   ============ ============== ================ ================ ================
   Release      Folder         Final DEF        Netlist          GDS
   ============ ============== ================ ================ ================
   1.3          build/eco3     f8011638f996c777 c03abef8e055b190 ee0b0d96ebe46aee
   2.4, routed  build/lp       2b81ea797ccc4ca7 5c780cd7d860e4de 05701cda4e98db37
   2.4, filled  build/lp_fill  0bc9588f4c46ad75 5c780cd7d860e4de 48ed483d9878fd38
   3.4, routed  build/m7       af0dceacf66f9c2d 3d0389825cd15517 511ca13820f4d4a7
   3.4, filled  build/m7_fill  7ce5a58ee17d90b1 3d0389825cd15517 7ac42bcce6556dbf
   ============ ============== ================ ================ ================

The pattern files of both releases, written on the clean checkout, are
listed below.

.. table:: Pattern files (run 20)

   ================ ================== ==================
   File             Release 3.4        Release 2.4
   ================ ================== ==================
   patterns.json    a6ab8be770d3ae9b   594d8613018739bd
   faults.tsv       5cf050598679ad18   424d7ebdf978f427
   chains.rpt       0f2f16cf7cc7635d   a093a1d96bdd5c5b
   sesia_vec.stil   82b900c0868cd6e1   d146e20faf36f7f7
   ================ ================== ==================

8. Not run or open
==================

Release 2.4's filled level misses setup on the kit's Liberty with the fill
grounded or bounded (section 3), which the README's pending list carries;
the sign-off's Liberty and the sign-off meet it. The chain-test target stays
pending in both releases: five collapsed faults in each that can change
shifting are detected by neither flush nor by the patterns' loads, and
which five was not traced. The macros stay black boxes to the ATPG. Mutant
97 of both draws is caught only by the status-take bench, and mutant 98 of
release 3.4's only by the pin bench, both outside the sign-off. The pin
bench fails at seeds 1 and 12 (section 5), on the earlier sources too, and
that was not traced. At five lanes the latency behind cut tones is 81
cycles, where the workload's tones reach 78. The channel mouths' track use was
not measured. The stress run and the status-take bench check latency and
take edges, not the throughput of disturbed traffic, in which two tones
sent back to back can be taken up to 19 cycles apart.
