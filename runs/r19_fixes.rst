.. ============================================================================
.. r19_fixes.rst - fixes of function, releases 2.3 and 3.3
.. ============================================================================

============================================================
Run 19: fixes of function, new layouts, releases 2.3 and 3.3
============================================================

Releases 2.3 and 3.3 mend four faults of function that releases 2.2 and 3.2
show at their ports (Sesia-VEC implementation specification, section 19):
a STATUS word right behind a BIST_START read the previous run's result, an
isolation pulse without pc_rst_n left the canceller's state behind, tones
waited past the 64-cycle latency limit behind status words or a cut tone,
and a complete tone waited for the next one. Each release is a new layout of
its patched sources, filled and tested as the releases before it were. The
levels are sesia_vec_lp, sesia_vec_lp_fill and sesia_vec_lp_test for release
2.3, and the m7 ones for release 3.3.

1. Build
========

The commits of the releases are listed below.

.. table:: Commits of releases 2.3 and 3.3

   ======= ================================================================================
   Commit  Content
   ======= ================================================================================
   cb80fcf Cases of the four faults in the runs bist, power and latency, and the stress run
   0beb86b The fixes (respin/lp/rtl_fixes.patch), the derivative's patch after them, 104
           clamps in the isolation checks, mutants renumbered
   fd019e6 Routing shares of the new layouts
   0fe172a The stress run counts a failing seed once
   9660c19 Input hold decided from registers
   81b898b The isolation scan check counts 104 clamps
   bbd6df3 Clock trees: group gates at their registers
   15436cd Spare-clock tables on the new layout
   84e5530 Case of a pulse behind a whole tone with a short reload (release commit)
   f54b433 The admission mutant's miter follows the feed's ports
   789f1db Write-queue proof of release 3.3, with the input port in the proof
   d18af53 The pin bench's reset check starts after the first clock edge
   3ec037d Mutant numbers of the proofs follow run 19's draws
   341772c Status-take bench, which catches mutant 97
   6fdc4d9 Sign-off configurations name their levels, not releases 2.0 to 3.1 (the filled
           levels' sign-off ran on this commit)
   ======= ================================================================================

The cases of cb80fcf and the fixes of 0beb86b were judged first in the
working build and on commit cb80fcf's sources (section 2). The layout
attempts of section 3 each ran in a build folder of their own.

The run itself used one clean clone with an empty build folder. It was
cloned at 15436cd and built release 1.3 and both releases' routed layouts
(181 s), their filled databases (34 s) and their patterns (184 s, 6 threads).
It then moved to the release commit 84e5530, which changes only the bench's
cases, so make rebuilt only the patched copies of the sources, and the six
sign-offs ran side by side on it (``-j 3`` for the routed and test levels,
``-j 2`` and every check but DRC and LVS for the filled ones, which later ran
whole on 6fdc4d9 with ``-j 3``). The kernel
stopped the first sign-off of the level sesia_vec_lp_test after 1,132 s for
want of memory, while further checks ran on the machine; it ran again from
the start on its own folder. The own checks then ran on the same checkout at
later commits, whose sign-off inputs equal 84e5530's (the diff of the
configurations is in comments and reason strings only, 6fdc4d9): the pin
bench's reset check (d18af53) made m7-own pass, which had failed at
84e5530's bench (section 5).

2. Faults before and after
==========================

Each fault's cases fail on release 2.2's sources and pass on release 2.3's,
and the runs that hold them fail on release 3.2's sources and pass on
release 3.3's (Sesia-VEC verification plan, section 12). On
commit cb80fcf, the earlier sources with the cases, the sign-off's bench of
sesia_vec_lp and sesia_vec_m7 passed 13 of 16 items each: the bist run read
0x0000_0001_0000_ff1c for 0x0000_0001_0000_ff14 (bist_done behind the
start), the power run stopped at stimulus record 12,789, which the input
never took, and the latency run had 17 tones over 64 cycles (65 to 164). The
stress run on the same sources failed 100 of 100 seeds in each release, the
worst latency 138 cycles.

Each group of cases was then run alone at seven lanes on release 2.2's and
release 2.3's sources (the other cases of its run left out, the run's own
cases in), with the verdicts below. The group of pulses behind a whole tone
with a whole reload passed on the earlier sources too, since the cut tone's
result leaves the canceller while no tone is tracked and is dropped, so
84e5530 added the group with a short reload, which fails there.

.. table:: Groups of cases alone, seven lanes (run 19)

   ============================== =================================================== ==============
   Group                          Release 2.2's sources                               Release 2.3's
   ============================== =================================================== ==============
   Status behind BIST_START       1 error, edge 24,471: output record 168 reads       pass
                                  0x0000000f0000ff1c for 0x0000000f0000ff14
   Pulses inside a tone           edge 28,218: stimulus record 12,789 not taken       pass
                                  within 512 cycles
   Pulses behind a whole tone,    20 errors, the first at edge 27,538: record 1,610   pass
   short reload                   reads 1322fd281900f577 for e467f8d2eb6ef1d2
   Pulses behind a whole tone,    pass                                                pass
   whole reload
   Status words between tones     6 errors, latency up to 80 cycles, the first a      pass, at most
                                  pace miss (tone 134 taken 41 cycles after tone 133) 57 cycles
   Tones cut by a code 1 beat     6 errors, latency up to 72 cycles (tone 98)         pass, at most
                                                                                      60 cycles
   Whole tone ahead of a stall    10 errors, latency up to 164 cycles                 pass, at most
                                                                                      58 cycles
   ============================== =================================================== ==============

On the release commit the sign-off's bench passes 16 of 16 items in every
level of both releases (section 4), and ``make lp-latency-stress`` and
``m7-latency-stress`` on the clean checkout (6fdc4d9): 0 of 100 seeds failed
in each, the worst latency 62 cycles (119 s for both).

3. Layout
=========

The layouts were judged on the project's clock check (check_clocks,
extracted, every mode) and the fill timing check before any sign-off, each
attempt a whole flow of about three minutes in a build folder of its own.
The attempts are listed below, in order.

.. table:: Layout attempts (run 19)

   ======= ======================================== ==============================================
   Release Settings                                 Result
   ======= ======================================== ==============================================
   2.3     Release 2.0's, routing shares of fd019e6 txclk root driving a buffer across the band at
                                                    205 ps, group gates driving their first
                                                    buffers at up to 190 ps (slow corner)
   2.3     Tree wires at most 400 um, each gate's   gated skew 0.369 ns; 197.3 ps at
           first buffer beside it                   clkbuf_5_0_0_u_canceller__00941_/A, on bank
                                                    0's capture branch, 420 um from its driver
   2.3     The same, tree aim 90 ps                 global route one Metal2 track over
   2.3     Tree aim 90 ps alone                     global route one Metal2 track over
   2.3     Tree wires at most 200 um                incremental route of the ECO stage over; the
                                                    routed layout: skew 0.303 ns, a tree pin
                                                    195.3 ps
   2.3     Tree wires at most 300 um                global route one Metal2 track over
   2.3     Group gates at their registers, 400 um   global route one Metal2 track over at the
                                                    die's west edge (y = 1,087 um)
   2.3     Group gates at their registers alone     global route one track over at x = 1,411 um
   2.3     Gates at their registers, 400 um,        every mode passes: gated skew 0.249 ns,
           Metal2 share 0.25                        worst tree pin 140.3 ps (kept)
   2.3     Gates at their registers alone, Metal2   gated skew 0.348 ns, a gate's clock pin 308 ps
           share 0.25
   3.3     Release 3.0's, Metal2 share 0.15         capture offset +0.528 ns against 0.30 to
                                                    0.50, a tree pin 157 ps; fill timing on the
                                                    kit's Liberty missed setup at
                                                    u_in_port.ready_q
   3.3     Tree aim 90 ps                           every mode passes: offset +0.492 ns, gated
                                                    skew 0.211 ns
   3.3     Tree aim 100 ps                          offset +0.523 ns
   3.3     Gates at their registers, tree aim 90 ps every mode passes: offset +0.419 ns, gated
                                                    skew 0.281 ns, worst tree pin 140.7 ps (kept)
   ======= ======================================== ==============================================

The global placer had left the store's capture gates in the centre of the
die, up to 900 um from their registers beside the macros, so each gate's
branch ran across the die behind it. Moving each of the 58 register group
gates to the median of its registers' places ahead of the tree builder (up
to 1,554 um) puts the long run ahead of the gate, where the tree builder
balances it, and the gate's enable, a register output with the whole cycle,
takes the long wire. Release 3.3 takes the same move, so that both releases
share one set of settings, and its capture offset then stands 81 ps under
the window's top, against 8 ps with the tree aim alone. The setup miss at u_in_port.ready_q came from the
input hold's decode of the next cycle's state, and the hold is now decided
from registers (9660c19). Both kept layouts were built again in the working
build from the committed settings, byte for byte equal to the attempts'.
Release 2.3 holds back 0.25 of Metal2 in the routing stage's global route,
since 0.30 left single edges a track over with free tracks; the detailed
route stayed clean.

4. Sign-off
===========

Each level's ``signoff run`` had its own ``--out`` and ``--record``. The
verdicts are listed below. The lock check is not applicable beside a clean
clone; in the working build it passes for all six levels (3 of 3 items
each).

.. table:: Sign-off verdicts (run 19, one clean checkout)

   ================= ======= ====================================================== ========
   Level             Commit  Verdict                                                Time
   ================= ======= ====================================================== ========
   sesia_vec_m7      84e5530 SIGNOFF PASS, 30 passed; not applicable: lock,          3,618 s
                             rebuilt, levels, record
   sesia_vec_m7_fill 6fdc4d9 SIGNOFF PASS, 30 passed; not applicable as above       3,449 s
   sesia_vec_m7_test 84e5530 SIGNOFF PASS, 30 passed; not applicable as above       4,005 s
   sesia_vec_lp      84e5530 SIGNOFF PASS, 30 passed; not applicable as above       3,628 s
   sesia_vec_lp_fill 6fdc4d9 SIGNOFF PASS, 30 passed; not applicable as above       3,490 s
   sesia_vec_lp_test 84e5530 SIGNOFF PASS, 30 passed; not applicable as above       3,683 s
   ================= ======= ====================================================== ========

The filled levels first ran on 84e5530 with every check but DRC and LVS
(SIGNOFF PARTIAL, 28 passed, 2,526 s and 2,316 s), then whole on 6fdc4d9.
The first sign-off of sesia_vec_lp_test on 84e5530 was stopped by the kernel
after 1,132 s; the one listed ran from the start.The release bars of both test
levels (``signoff run --release``, on 6fdc4d9) passed: SIGNOFF PASS, 31
passed; not applicable: lock, rebuilt, levels, in 2,316 s for
sesia_vec_lp_test and 1,973 s for sesia_vec_m7_test, with the kit's extra
DRC rules left out for a release of over 10,000 cells. The release of
sesia_vec_m7_test was stopped once after 10 of its items to leave memory to
the filled levels' sign-offs, and ran again from the start.

The timing of every level
is listed below (ns, slow corner for setup, worst corner for hold).

.. table:: Slack (run 19, ns)

   ========================= ============ ============
   Check                     Release 3.3  Release 2.3
   ========================= ============ ============
   Setup, func               +0.445       +0.595
   Setup, func_off           +0.692       +0.595
   Setup, shift              +14.584      +15.324
   Setup, capture            +14.584      +15.324
   Hold, func                +0.090       +0.132
   Hold, func_off            +0.083       +0.146
   Hold, shift               +0.090       +0.132
   Hold, capture (fast)      +0.090       +0.132
   ========================= ============ ============

Lines from the reports, the whole sign-off of release 3.3's levels, then
release 2.3's:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 2386 s
   PASS  drc          3 of 3 items passed, 3164 s
   PASS  clocks       24 of 24 items passed, 3310 s
   SIGNOFF PASS sesia_vec_m7: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 3085 s
   SIGNOFF PASS sesia_vec_m7_fill: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS  slack        72 of 72 items passed, 2525 s
   PASS  drc          3 of 3 items passed, 3406 s
   SIGNOFF PASS sesia_vec_m7_test: 30 passed; not applicable: lock, rebuilt, levels, record

   PASS  drc          3 of 3 items passed, 3452 s
   SIGNOFF PASS sesia_vec_lp: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 3266 s
   SIGNOFF PASS sesia_vec_lp_fill: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS  slack        72 of 72 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 3525 s
   SIGNOFF PASS sesia_vec_lp_test: 30 passed; not applicable: lock, rebuilt, levels, record

5. Own checks
=============

The own checks of each level ran on the clean checkout after its
sign-off, with the verdicts below.

.. table:: Own checks (run 19, clean checkout)

   ==================== ============================================== =======
   Target               Verdict                                        Time
   ==================== ============================================== =======
   lp-own               0 of 13 steps failed                           419 s
   m7-own               0 of 14 steps failed (second run, d18af53)     499 s
   m7-test-own          0 of 6 steps failed, m7-fill-own 0 of 6        950 s
   lp-test-own          0 of 6 steps failed, lp-fill-own 0 of 6        1,031 s
   m7-test-check-views  check-views: 0 failed, stil-read PASS          211 s
   lp-test-check-views  check-views: 0 failed, stil-read PASS          244 s
   ==================== ============================================== =======

The first m7-own, on 789f1db, whose pin bench is 84e5530's, failed its pin bench (m7-tb) in every run at
cycle 9 with "macros 1111111 enabled while the canceller is in reset". The
BIST controller's new reset, bist_rst_n, starts low from time zero in the
bench's random initial values at seed 11 and never falls, so the simulated
flops keep their random values until the first clock edge, where the check
read them; in silicon the reset level holds them. Release 3.2's sources fail
the same check at seeds 2 and 13. d18af53 starts the check at the second
macro clock edge; every planted fault of m7-tb-bad still fails, the one on
the pending high read on this check at cycle 10. At other seeds the bench
also fails on capture loads (seeds 1, 2 and 13) and on out_buf's assertion
(seed 12), on both releases' sources; those were not traced.

Outside the sign-off and the own checks, in the working build: the mutant
proofs (``make lp-mutant-proofs``: 0 of 3 failed, ``make m7-mutant-proofs``:
0 of 2 failed, every bad task failing as it must), the write-queue proof on
release 3.3's sources (``make m7-queue-proof``: PASS, 8 covers; BAD=1 fails
as it must), the status-take bench (``make lp-status-take`` and
``m7-status-take``: BENCH PASS, 41 offsets; BAD=1 on mutant 97 fails with 21
faults). The spare-clock check's bad table
(``make lp-spare-clock BAD=1``) fails on the gate u_tones.u_pass2_gate as it
must.

6. Manufacturing test
=====================

The ATPG ran on each filled level's final netlist with 6 threads (136 s for
release 3.3, 177 s for release 2.3). Both meet the coverage target; the
patterns and fault classes are listed below, collapsed and uncollapsed.

.. table:: Patterns and coverage (run 19)

   ============================ ======================== ========================
   Figure                       Release 3.3              Release 2.3
   ============================ ======================== ========================
   Chains, scan flops           24, 6,481, longest 286   24, 6,502, longest 287
   Patterns                     1,032                    1,856
   Chain tests, random          2, 167                   2, 68
   Deterministic, reset         840, 12                  1,762, 14
   Isolated set                 1 + 3 + 7                1 + 2 + 7
   Test cycles, time at 25 MHz  297,337, 11.89 ms        535,687, 21.43 ms
   Faults                       206,030 / 296,928        213,421 / 313,610
   DT                           133,502 / 215,029        136,895 / 222,943
   DI                           54,063 / 59,396          54,312 / 61,706
   PD                           1,334 / 1,474            1,259 / 1,422
   UD.TI, UD.UU                 6,187 / 6,252, 5,242 /   6,644 / 6,706, 6,582 /
                                6,520                    8,184
   UD.BL, UD.RE                 1 / 1, 180 / 189         1 / 1, 189 / 199
   AU, ND                       5,514 / 8,060, 7 / 7     7,531 / 12,441, 8 / 8
   Test coverage                96.474% / 96.640%        95.601% / 95.353%
   Fault coverage               91.038% / 92.421%        89.591% / 90.765%
   ============================ ======================== ========================

The undetected faults fall in the classes of run 18: observed only at macro
inputs (2,260 and 4,231 collapsed), behind unknown macro read data or a
flop in no chain (2,792 and 2,833 AU, 28 PD each), on the scan path and
possibly detected by the chain test (1,306 and 1,231), held by the test
constraints (437 and 442), and five collapsed faults on the scan path in
each release that no chain test detects (section 8). The ND faults are 6
and 7 redundancy proofs aborted and one SAT call aborted in each release.

The checks of the patterns passed in both releases, on the clean checkout:

.. table:: Checks of the patterns (run 19)

   ========================================= ============================= =============================
   Check                                     Release 3.3                   Release 2.3
   ========================================= ============================= =============================
   Pattern simulation, every cycle           6,543,952 compares, 0         11,843,317 compares, 0
                                             miscompares                   miscompares
   The same with slow and fast delays        134,548 compares at each      135,053 at each corner, 0,
   (chain tests and 20 patterns)             corner, 0, no timing check    no timing check
   Fault injection, 200 detected faults      200 detected, 0 escapes       200 detected, 0 escapes
   Redundancy proofs, 30 drawn faults        30 of 30 proved               30 of 30 proved
   Capture setup, slow; hold, fast (ns)      +14.584; +0.090               +15.324; +0.132
   ========================================= ============================= =============================

7. Final files
==============

The final layout files, the same in the working build and the clean
checkout, are listed below by the first 16 hex digits of their SHA-256. Release 1.3's
equal runs 12 to 18. The filled levels' netlists equal the routed ones.

.. table:: Final files (run 19)

   ============ ============== ================ ================ ================
   Release      Folder         Final DEF        Netlist          GDS
   ============ ============== ================ ================ ================
   1.3          build/eco3     f8011638f996c777 c03abef8e055b190 ee0b0d96ebe46aee
   2.3, routed  build/lp       241cd8997aa66af7 2f99c1af7a97a432 43510637ecc79c23
   2.3, filled  build/lp_fill  a7f3e91cf0852174 2f99c1af7a97a432 f37984c051dc95a3
   3.3, routed  build/m7       4e4fa0af26c7c6cc d97b3f05da2c41e0 fedfb4b414bd9363
   3.3, filled  build/m7_fill  c5e5e7053c3dc581 d97b3f05da2c41e0 ac29e98d03d3b239
   ============ ============== ================ ================ ================

The pattern files of both releases, written on the clean checkout, are
listed below.

.. table:: Pattern files (run 19)

   ================ ================== ==================
   File             Release 3.3        Release 2.3
   ================ ================== ==================
   patterns.json    faac9928c9ff8c40   7e082b3c358f85ac
   faults.tsv       f3bb52078b793400   265bb9fd1a649586
   chains.rpt       6bd68c6de13f4d85   3da463a73d68e5f8
   sesia_vec.stil   c992ff76f538b51c   db15e663e0db4f92
   ================ ================== ==================

8. Not run or open
==================

The chain-test target stays pending in both releases: five collapsed
faults in each that can change shifting are detected by neither flush nor
by the patterns' loads, and which five was not traced. The macros stay
black boxes to the ATPG. Mutant 97 of both draws is caught only by the
status-take bench, and mutant 98 of release 3.3's only by the pin bench,
both outside the sign-off. The pin bench fails at seeds other than its own
(section 5), on release 3.2's sources too, and that was not traced. Release
3.3's shift hold with the fill grounded reads +0.005 ns on the kit's
Liberty. The supply's worst items stand at 0.495 and 0.478 of the kit's
current-density limits, closer than in releases 2.1 and 3.1. The channel
mouths' track use was not measured. The stress run and the status-take
bench check latency and take edges, not the throughput of disturbed
traffic, in which two tones sent back to back can be taken up to 19 cycles
apart. The sign-offs of the routed and test levels ran on 84e5530 and the
whole ones of the filled levels on 6fdc4d9; the configurations of the two
differ in comments and reason strings only.
