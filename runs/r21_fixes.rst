.. ============================================================================
.. r21_fixes.rst - a tone ahead of a pausing source, releases 2.5 and 3.5
.. ============================================================================

==============================================================================
Run 21: a tone ahead of a pausing source, new layouts, releases 2.5 and 3.5
==============================================================================

Releases 2.5 and 3.5 mend a fault of function that releases 2.4 and 3.4
show at their ports (Sesia-VEC implementation specification, sections 19.3
and 19.4): a whole canceller tone waited past the 64-cycle latency limit
while the source of the tone behind it paused for two or three cycles
between beats. Each release is a new layout of its patched sources, filled
and tested as the releases before it were. The levels are sesia_vec_lp,
sesia_vec_lp_fill and sesia_vec_lp_test for release 2.5, and the m7 ones
for release 3.5.

1. Build
========

The commits of the releases are listed below.

.. table:: Commits of releases 2.5 and 3.5

   ======= ================================================================================
   Commit  Content
   ======= ================================================================================
   9715be4 The paused-tone sweep in the latency run, the bench's latency limit by lane
           count, and the latency run at five to eight lanes (lp-latency-lanes,
           m7-latency-lanes, in ci-lp and ci-m7)
   f98cb3a The fix (respin/lp/rtl_fixes.patch); the derivative's patch applies unchanged
   314b04f Release 3.5's routing stage holds no Metal3 back (release commit)
   ======= ================================================================================

The fix was judged first on copies of the patched sources with the locked
bench, the sweep of section 2 and the stress run, at five to eight lanes,
and the layouts of section 3 each in a build folder of its own. The run
itself used one clean clone of the release commit 314b04f with an empty
build folder. It built release 1.3 and both releases' routed layouts (105
s), their filled databases (24 s) and their patterns (114 s, 6 threads),
then ran the sign-offs of section 4.

2. Fault before and after
=========================

The latency run of 9715be4 was run at five to eight lanes, with the bench
built by Verilator from the patched sources, on release 2.4's and 3.4's
sources (the sources of fabdf19 with the new cases) and on release 2.5's
and 3.5's. For the counts below the bench's report limit was raised in a
copy, since the locked bench stops after 20 errors; both releases gave the
same figures.

.. table:: The latency run at five to eight lanes (run 21)

   ====== ======= =========================================================== ==================
   Lanes  Limit   Releases 2.4 and 3.4                                        Releases 2.5 and
                                                                              3.5
   ====== ======= =========================================================== ==================
   5      84      87 errors, 54 latencies over the limit and 33 pace misses,  pass, at most 81
                  up to 90 cycles                                             cycles
   6      72      87 errors (54 and 33), up to 78 cycles                      pass, at most 69
   7      64      66 errors (33 and 33), up to 69 cycles; the first tone 6333 pass, at most 60
                  at 65 cycles
   8      64      33 errors, pace misses only, latencies up to 63 cycles      pass, at most 54
   ====== ======= =========================================================== ==================

Each pace miss is tone B of a group with C right behind it, which left a
cycle or two more than T after the tone ahead of it (tone 1510 16 cycles
after tone 1509 at eight lanes, T = 14). The make targets lp-latency-lanes
and m7-latency-lanes failed at all four lane counts on the earlier sources
(the locked bench, stopped at 20 errors) and pass on the new ones. A wider
sweep on copies, with all 64 patterns of pauses of 0 to 3 cycles before
each of C's beats at the same offsets, gave the tone ahead at most 60, 54,
69 and 81 cycles at seven, eight, six and five lanes on the new sources,
the same as with C's beats back to back, and 69, 63, 78 and 90 on the
earlier ones. The stress run's 100 seeds pass at every lane count on the
new sources, worst 60, 54, 69 and 81 cycles (seven lanes: 62 on release
2.4's); release 2.4's at five lanes reach 82 cycles behind cut tones.

One other form of the mend was tried on copies before the one kept:
letting the canceller alone decide that a held tone's beats are late, at the
first cycle in which a beat misses the cycle that a back-to-back source would
bring it into z_in, kept the tone ahead within 62 cycles at seven lanes, but
the port took the code 1 first beat of a tone D that cut the paused tone
while the pass 2 already ran alone, and D then waited for two slots: up to
73 cycles at seven lanes. The kept form closes the port in the cycle of the
pause itself, from the word offered at the port, so no word behind the
paused tone is taken once the canceller may start the pass 2 alone, and the
canceller starts it no later than the cycle in which the held-back beat
would have reached z_in.

3. Layout
=========

The layouts were judged on the project's clock check, the ECO stage's
incremental global route and the fill timing check, and the kept ones on
the sign-off's timing check alone (``signoff run --only timing``) before the
whole sign-off, each attempt a whole flow of about two minutes in a build
folder of its own. The attempts are listed below, in order.

.. table:: Layout attempts (run 21)

   ======= ======================================== ==============================================
   Release Settings                                 Result
   ======= ======================================== ==============================================
   2.5     Release 2.4's                            clock check passes: gated skew 0.178 ns, both
                                                    branches 0.202 ns, worst tree pin 117.8 ps;
                                                    the kit's Liberty with the fill bounded
                                                    +0.082 ns of setup, +0.096 ns of hold (kept)
   3.5     Release 3.4's                            the ECO stage stopped: its incremental global
                                                    route left four Metal3 edges at x = 140 um a
                                                    track over their adjusted capacity, with free
                                                    tracks, around 237 hold buffers on tb_in_data
                                                    paths
   3.5     Metal3 share 0                           140 hold buffers in the ECO; clock check
                                                    passes: gated skew 0.202 ns, offset +0.446 and
                                                    +0.184 ns, worst tree pin 140.7 ps; timing
                                                    +0.462 ns setup, +0.043 ns hold (func_off);
                                                    the kit's Liberty with the fill bounded +0.098
                                                    ns of setup (kept)
   3.5     Release 3.4's, tree stage hold margin    26 hold buffers in the ECO, 867 at the tree
           0.12 ns                                  stage; clock check passes; timing +0.263 ns
                                                    setup at u_out_merge.port_data_q[34], +0.081
                                                    ns hold; the kit's Liberty with the fill
                                                    bounded +0.012 ns of setup
   ======= ======================================== ==============================================

On release 3.4's settings the through bus's first-stage registers took
their clock up to 0.058 ns after txclk's mean arrival, from which the input
budgets count (stage1_data[19], fast corner, extracted), and the tree
stage's hold repair on its trial route had left them at +0.080 ns while the
routed extraction read +0.036 ns, so the ECO repaired hold on 237 of them
beside the input pins. Holding no Metal3 back lets the ECO's 140 buffers
route; raising the tree stage's margin instead cost 0.2 ns of setup on the
output merge's enable, so the lower share was kept. The clean clone's
final DEFs and GDS files equal the trial folders' byte for byte.

4. Sign-off
===========

Each level's ``signoff run`` had its own ``--out`` and ``--record``, with
``-j 3``. The routed and test levels ran side by side first, then the
filled levels and the release bars of both test levels. The verdicts are
listed below. The lock check is not applicable beside a clean clone; in the
working build it passes for all six levels.

.. table:: Sign-off verdicts (run 21, one clean checkout of 314b04f)

   ============================= ====================================================== ========
   Level                         Verdict                                                Time
   ============================= ====================================================== ========
   sesia_vec_m7                  SIGNOFF PASS, 30 passed; not applicable: lock,          2,447 s
                                 rebuilt, levels, record
   sesia_vec_m7_fill             SIGNOFF PASS, 30 passed; not applicable as above       2,945 s
   sesia_vec_m7_test             SIGNOFF PASS, 30 passed; not applicable as above       2,746 s
   sesia_vec_lp                  SIGNOFF PASS, 30 passed; not applicable as above       2,435 s
   sesia_vec_lp_fill             SIGNOFF PASS, 30 passed; not applicable as above       2,827 s
   sesia_vec_lp_test             SIGNOFF PASS, 30 passed; not applicable as above       2,685 s
   sesia_vec_m7_test, release    SIGNOFF PASS, 31 passed; not applicable: lock,          2,184 s
                                 rebuilt, levels
   sesia_vec_lp_test, release    SIGNOFF PASS, 31 passed; not applicable as above       2,026 s
   ============================= ====================================================== ========

The release bars left the kit's extra DRC rules out for a release of over
10,000 cells, as in runs 18 to 20. The timing of every level is listed
below (ns, slow corner for setup, fast corner for hold, where each mode's
worst hold lies).

.. table:: Slack (run 21, ns)

   ========================= ============ ============
   Check                     Release 3.5  Release 2.5
   ========================= ============ ============
   Setup, func               +0.462       +0.508
   Setup, func_off           +0.502       +0.515
   Setup, shift              +14.856      +14.908
   Setup, capture            +14.856      +14.908
   Hold, func                +0.087       +0.119
   Hold, func_off            +0.043       +0.119
   Hold, shift               +0.087       +0.119
   Hold, capture             +0.087       +0.119
   ========================= ============ ============

Release 3.5's func_off hold lies at pc_rst_q's scan input from scan_in[19],
a mode that the flow does not repair. Lines from the reports, release 3.5's
levels, then release 2.5's:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 362 s
   PASS  clocks       24 of 24 items passed, 2056 s
   PASS  drc          3 of 3 items passed, 2148 s
   SIGNOFF PASS sesia_vec_m7: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS  slack        72 of 72 items passed, 951 s
   PASS  drc          3 of 3 items passed, 2374 s
   SIGNOFF PASS sesia_vec_m7_test: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS sesia_vec_m7_test: 31 passed; not applicable: lock, rebuilt, levels

   PASS  slack        57 of 57 items passed, 493 s
   PASS  drc          3 of 3 items passed, 2034 s
   SIGNOFF PASS sesia_vec_lp: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS  slack        72 of 72 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 2391 s
   SIGNOFF PASS sesia_vec_lp_test: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS sesia_vec_lp_test: 31 passed; not applicable: lock, rebuilt, levels

   PASS  drc          3 of 3 items passed, 2725 s
   SIGNOFF PASS sesia_vec_m7_fill: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 2349 s
   SIGNOFF PASS sesia_vec_lp_fill: 30 passed; not applicable: lock, rebuilt, levels, record

5. Own checks
=============

The own checks ran on the clean checkout at the release commit, one at a
time beside the second batch of sign-offs, with the verdicts below. A first
run of lp-own and m7-own, started beside the first batch, failed its power
step (lp-power, m7-power), which reads the routed level's sign-off folder
that was not yet written; both ran again from the start once it was.

.. table:: Own checks (run 21, clean checkout of 314b04f)

   ==================== ============================================== =======
   Target               Verdict                                        Time
   ==================== ============================================== =======
   lp-own               0 of 13 steps failed                           285 s
   m7-own               0 of 14 steps failed                           265 s
   lp-test-own          0 of 6 steps failed, lp-fill-own 0 of 6        625 s
   m7-test-own          0 of 6 steps failed, m7-fill-own 0 of 6        539 s
   lp-test-check-views  check-views: 0 failed, stil-read PASS          151 s
   m7-test-check-views  check-views: 0 failed, stil-read PASS          124 s
   lp-latency-stress,   0 of 100 seeds failed in each, worst latency   63 s
   m7-latency-stress    60 cycles
   lp-latency-lanes,    0 of 4 lane counts failed in each: 81, 69, 60  97 s
   m7-latency-lanes     and 54 cycles at five to eight lanes
   m7-queue-proof,      PASS (8 covers); BENCH PASS, 41 offsets, 31    32 s
   lp-status-take,      with three answers waiting, 11 of them with B
   m7-status-take       back to back
   ==================== ============================================== =======

The fill timing check, with the fill bounded, reads on the sign-off's
Liberty setup +0.251 ns and hold +0.037 ns (release 3.5), +0.259 and +0.113
ns (release 2.5); on the kit's Liberty +0.098 and +0.016 ns (release 3.5)
and +0.082 and +0.096 ns (release 2.5), so release 2.5 now meets the target
that release 2.4 missed there. The own check runs the kit's Liberty; the
sign-off's Liberty figures come from ``LP_FILL_TIMING_LIBERTY=platform`` on
the trial folders, whose files equal the clean checkout's. Release 3.5's
weakest hold is func_off's at pc_rst_q's scan input (+0.016 ns bounded on
the kit's Liberty). The supply's worst items stand at 0.420 (release 3.5, a
VSS rail on Metal1) and 0.434 (release 2.5, a VDD rail on Metal1) of the
kit's limits at 105 C, and the worst signal item at 0.137 (a clock net's
Via4) and 0.138 (a signal net's Via4). The clock check passes in every
mode: release 3.5's capture offset +0.446 and +0.184 ns, skew at most 0.209
ns (both branches; gated 0.202 ns), worst tree pin 140.7 ps (slow) and 60.0
ps (fast); release 2.5's skew at most 0.202 ns (gated 0.178 ns), worst tree
pin 117.8 and 59.3 ps. The timing models lie within 30.3 ps (release 3.5,
tx_rst_n setup, slow) and 29.1 ps (release 2.5, rst_n setup) of the
layout's timing.

Outside the sign-off and the own checks, in the working build on the same
sources: the mutant proofs (``make lp-mutant-proofs``: 0 of 3 failed, in 81
s, 9 s and 330 s; ``make m7-mutant-proofs``: 0 of 2 failed, in 9 s and 312
s; with BAD=1 every bad task fails as it must), the write-queue proof with
BAD=1 (fails as it must) and the status-take bench with BAD=1 on mutant 97
(19 faults). The sign-off's mutant draws hold the survivors of runs 19 and
20 (release 2.5: 20, 97 and 100; release 3.5: 20, 97, 98 and 102). The
derivative's pin bench at other seeds of random initial values: seeds 2
and 13 pass, seed 1 reports a capture word of macro 0 loaded 20,487 times
for 20,486 reads and seed 12 fails out_buf's assertion at 4,000 ns, as on
release 3.4's sources.

6. Manufacturing test
=====================

The ATPG ran on each filled level's final netlist with 6 threads (97 s for
release 3.5, 109 s for release 2.5). Both meet the coverage target.

.. table:: Patterns and coverage (run 21)

   ============================ ======================== ========================
   Figure                       Release 3.5              Release 2.5
   ============================ ======================== ========================
   Chains, scan flops           24, 6,482, longest 286   24, 6,503, longest 287
   Patterns                     1,007                    1,606
   Chain tests, random          2, 157                   2, 84
   Deterministic, reset         820, 16                  1,490, 19
   Isolated set                 1 + 2 + 9                1 + 3 + 7
   Test cycles, time at 25 MHz  290,166, 11.61 ms        463,692, 18.55 ms
   Faults                       206,562 / 299,544        213,985 / 317,348
   Test coverage                96.494% / 96.612%        95.573% / 95.294%
   Fault coverage               91.098% / 92.455%        89.548% / 90.731%
   ============================ ======================== ========================

The undetected faults fall in the classes of runs 18 to 20: observed only
at macro inputs (2,324 and 4,250 collapsed), behind unknown macro read data
or a flop in no chain (2,799 and 2,833 AU, 28 PD each), on the scan path and
possibly detected by the chain test (1,202 and 1,292), held by the test
constraints (451 and 440), and five collapsed faults on the scan path in
each release that no chain test detects (section 8). Both releases chain one
flop fewer than releases 3.4 and 2.4, since the stall is one register where
the count of quiet cycles was two.

.. table:: Checks of the patterns (run 21)

   ========================================= ============================= =============================
   Check                                     Release 3.5                   Release 2.5
   ========================================= ============================= =============================
   Pattern simulation, every cycle           6,373,718 compares, 0         10,245,629 compares, 0
                                             miscompares                   miscompares
   The same with slow and fast delays        133,801 compares at each      134,562 at each corner, 0
   (chain tests and 20 patterns)             corner, 0
   Fault injection, 200 detected faults      200 detected, 0 escapes       200 detected, 0 escapes
   Redundancy proofs, 30 drawn faults        30 of 30 proved               30 of 30 proved
   Capture setup, slow; hold, fast (ns)      +14.856; +0.087               +14.908; +0.119
   STIL read back                            1,007 patterns, 289,892       1,606 patterns, 463,417
                                             cycles, equal                 cycles, equal
   ========================================= ============================= =============================

7. Final files
==============

The final layout files of the clean checkout, the same in the trial
folders, are listed below by the first 16 hex digits of their SHA-256.
Release 1.3's equal runs 12 to 20. The filled levels' netlists equal the
routed ones.

.. table:: Final files (run 21)

   ============ ============== ================ ================ ================
   Release      Folder         Final DEF        Netlist          GDS
   ============ ============== ================ ================ ================
   1.3          build/eco3     f8011638f996c777 c03abef8e055b190 ee0b0d96ebe46aee
   2.5, routed  build/lp       964e38b1cf2a4f11 a555f13395980ba4 82f310946ee6db76
   2.5, filled  build/lp_fill  35ea3feb194c28dc a555f13395980ba4 5a93e7d3c026bda8
   3.5, routed  build/m7       15a0260e0a5039f8 fa4e7a5eba195a35 b05cbc3a024dbc01
   3.5, filled  build/m7_fill  83cdc59cf99ff1fb fa4e7a5eba195a35 4de300eb6ef8d8e4
   ============ ============== ================ ================ ================

The pattern files of both releases, written on the clean checkout, are
listed below.

.. table:: Pattern files (run 21)

   ================ ================== ==================
   File             Release 3.5        Release 2.5
   ================ ================== ==================
   patterns.json    d0cbad3e216b3944   20f2fa1d2feeb89d
   faults.tsv       71245d2c0afa6656   ed2dff0b7c1517b5
   chains.rpt       7a75264dd1f0476e   b65d21e6e9fcaa23
   sesia_vec.stil   188466eb258ff687   d0c0a2e759499aa7
   ================ ================== ==================

8. Not run or open
==================

The chain-test target stays pending in both releases: five collapsed faults
in each that can change shifting are detected by neither flush nor by the
patterns' loads, and which five was not traced. The macros stay black boxes
to the ATPG. Mutant 97 of both draws is caught only by the status-take
bench, and mutant 98 of release 3.5's only by the pin bench, both outside
the sign-off. The pin bench fails at seeds 1 and 12 (section 5), on the
earlier sources too, and that was not traced. Release 3.5's func_off hold
stands at +0.043 ns at sign-off. The channel mouths' track use was not
measured. The stress run checks latency, not the throughput of disturbed
traffic, in which two tones sent back to back can be taken up to 19 cycles
apart, and a tone whose source pauses for one cycle with a slot running or
a pass 2 owed loses a slot. At five lanes, behind cut tones, the latency
run's sweep and the stress run reach 81 and 82 cycles on release 2.4's
sources and 81 on release 2.5's, and a sweep on copies of a whole code 1
tone behind one to four STATUS words, 0 to 29 NOP words and a code 1 beat
cut at once reached 81 on both; no case above 82 was found there.
