.. ============================================================================
.. r18_test.rst - stuck-at test and scan capture of releases 2.2 and 3.2
.. ============================================================================

================================================================
Run 18: manufacturing test of the tapeout databases, 2.2 and 3.2
================================================================

Releases 2.2 and 3.2 are the databases of releases 2.1 and 3.1 with
nothing changed, signed off with scan capture as a fourth timing mode and
handed off with the stuck-at test of their logic (Sesia-VEC implementation
specification, section 18). The levels are sesia_vec_lp_test and
sesia_vec_m7_test. The run adds the project's own ATPG and the checks of
its patterns.

1. Build
========

The commits of the releases are listed below.

.. table:: Commits of releases 2.2 and 3.2

   ======= ================================================================================
   Commit  Content
   ======= ================================================================================
   9682b70 Locked limits copied into signoff/
   d3c5c04 Plan (specification section 18), before the ATPG
   d434edd Design review, DR-88 to DR-98, and the plan fixed
   5544fe6 Mode capture, sign-off configurations, make targets and views of the test levels
   a44b3f2 Table of tools, equivalence job of a stuck-at fault
   e046c39 Recorded figures of both levels (stage 1 ran on this commit)
   386a703 The ATPG
   5484125 STIL view and reader, pattern simulation, fault injection, redundancy proofs
   4e6fc1c Table of tools, simulator and SDF steps
   01c581b The ATPG's own tests on small netlists, in CI
   5e72f25 Redundancy class as the equivalence tool compares
   492fd1f Own checks of the test levels read their own sign-off folder (release
           commit, stage 2)
   ======= ================================================================================

The run had two stages on one clean checkout with an empty build folder.
Stage 1 cloned e046c39 and rebuilt releases 1.0 to 3.1, then ran the whole
sign-off, check-views and the release bars of both levels side by side
(``-j 6`` each). Stage 2 moved the same checkout to the release commit
492fd1f, whose sign-off inputs (configurations, constraints, RTL, benches,
planted faults, layout scripts and recorded figures) are those of e046c39
(their git diff is empty), rebuilt nothing, and ran ``make lp-test-own`` and
``make m7-test-own`` side by side, then the views and their read-back. A first
run of the own checks on 5e72f25 failed its electromigration step, which read the
filled release's sign-off folder that a clean run of the test levels does not
make. 492fd1f gives that step this level's folder, and the own checks ran
again on it from the start.

2. Structures
=============

The ATPG traced the chains from each final netlist. Every chain stays in one
domain and on one clock.

.. table:: Chains as traced (run 18)

   ========== ================= ================= ========= =========
   Chains     Release 2.2       Release 3.2       Domain    Clock
   ========== ================= ================= ========= =========
   0 to 17    286 or 287 flops  284 or 285 flops  switched  gated clk
   18 to 21   207 or 208        207 or 208        always-on clk
   22 and 23  258               258               always-on txclk
   All 24     6,497             6,476
   ========== ================= ================= ========= =========

3. Faults and coverage
======================

The fault classes of both releases are listed below.

.. table:: Fault classes (run 18)

   ============== ============= =============== ============= ===============
   Class          2.2 collapsed 2.2 uncollapsed 3.2 collapsed 3.2 uncollapsed
   ============== ============= =============== ============= ===============
   DT             136,356       221,038         134,142       217,385
   DI             54,276        58,771          54,002        59,683
   PD             1,300         1,463           1,227         1,370
   UD.TI          6,642         6,704           6,190         6,262
   UD.UU          6,646         8,264           5,248         6,528
   UD.BL          1             1               1             1
   UD.RE          154           191             226           232
   AU             7,449         12,207          5,658         8,474
   ND             7             7               9             9
   All            212,831       308,646         206,703       299,944
   Test coverage  95.609%       95.340%         96.465%       96.566%
   Fault coverage 89.570%       90.657%         91.021%       92.373%
   ============== ============= =============== ============= ===============

Faults by unit, collapsed, are listed below.

.. table:: Faults by unit, collapsed (run 18)

   ========= ========== ====== ===== ======== ========= ========== ====== ===== ======== =========
   Unit      2.2 faults DT+DI  UD    AU+PD+ND Test cov. 3.2 faults DT+DI  UD    AU+PD+ND Test cov.
   ========= ========== ====== ===== ======== ========= ========== ====== ===== ======== =========
   lanes     72,448     72,043 399   6        99.99%    72,381     71,971 400   10       99.99%
   canceller 60,398     57,224 2,684 490      99.15%    60,496     57,262 2,729 505      99.13%
   store     42,017     31,119 2,935 7,963    79.62%    36,652     27,959 2,493 6,200    81.85%
   parser    4,022      3,967  8     47       98.83%    4,070      4,056  9     5        99.88%
   band      17,184     16,303 771   110      99.33%    17,616     16,737 786   93       99.45%
   bus       7,006      7,006  0     0        100.00%   7,016      7,016  0     0        100.00%
   clamps    306        304    0     2        99.35%    315        313    0     2        99.36%
   clock     2,708      2,570  0     138      94.90%    2,810      2,732  0     78       97.22%
   scan      96         96     0     0        100.00%   99         98     0     1        98.99%
   spares    6,646      0      6,646 0        all UD    5,248      0      5,248 0        all UD
   ========= ========== ====== ===== ======== ========= ========== ====== ===== ======== =========

The faults left undetected are listed below by the reason that the ATPG
gives.

.. table:: Undetected faults by reason, collapsed (run 18)

   ===== ============================================================ ===== =====
   Class Reason                                                       2.2   3.2
   ===== ============================================================ ===== =====
   AU    observed only at macro inputs                                4,142 2,374
   AU    unknown value (macro output or flop in no chain) in its cone 2,832 2,804
   PD    scan path, possibly detected by the chain test               1,272 1,199
   AU    test constraints                                             446   454
   PD    unknown value (macro output or flop in no chain) in its cone 28    28
   AU    no path to a scan flop or output under the test constraints  24    21
   ND    redundancy proof aborted                                     6     9
   AU    scan path, not detected by the chain test                    5     5
   ND    SAT aborted in the capture model                             1     0
   ===== ============================================================ ===== =====

Most of what is left lies around the macros: the logic that feeds only
macro inputs, and the capture_q flops behind the read data, whose scan
enables stuck at 0 shift in unknown read data and are possibly detected at
best. The reset patterns detected the resets stuck inactive (DR-90), and the
isolated set the clamps' enables stuck open (DR-93). The 446 and 454 faults
left by the test constraints are mostly gated data in the canceller: a
difference at a flop's input while its clock gate is closed, which the
equivalence tool would not call redundant (section 5).

4. Patterns and test time
=========================

The patterns of both releases are listed below by kind.

.. table:: Patterns (run 18)

   ================== =========== ===========
   Kind               Release 2.2 Release 3.2
   ================== =========== ===========
   chain_test         2           2
   random             81          170
   deterministic      1,571       795
   reset              18          16
   iso_chain_test     1           1
   iso_random         6           9
   iso_deterministic  2           3
   All                1,681       996
   Test cycles (ATPG) 485,291     286,009
   Time at 25 MHz     19.41 ms    11.44 ms
   ================== =========== ===========

The ATPG ran in 254 s (release 2.2) and 224 s (3.2) with 6 threads on the
clean checkout, and in 285 s and 278 s with 4 threads on the working build;
the two gave byte-equal patterns.json, faults.tsv and chains.rpt. Compaction
by reverse fault simulation took release 2.2's capture patterns from 2,326 to
1,652 and release 3.2's from 1,590 to 965. The STIL files hold 485,016 cycles,
19.40 ms and 285,736 cycles, 11.43 ms, test setup, chain tests, screen and the
isolated set's entry included.

5. Checks of the patterns
=========================

Each check of the patterns ran as a step of ``make lp-test-own`` and ``make
m7-test-own`` on the clean checkout (stage 2), and each failed on its bad
input on release 2.2's working build, as listed below. The ATPG's own tests
passed in CI (65 passed).

.. table:: Checks of the patterns (run 18)

   ============================ ============================================== ==============================================
   Check                        Release 3.2                                    Release 2.2
   ============================ ============================================== ==============================================
   Pattern simulation, untimed  6,299,488 compares of 6,299,488, 0             10,727,165 of 10,727,165, 0 miscompares,
                                miscompares, 286,591 cycles in 4 pieces, 57 s  485,877 cycles, 91 s
   Pattern simulation with SDF  slow and fast: 133,803 compares each, 0        134,372 each, 0, 585 s
                                miscompares, no timing-check message, 542 s
   STIL read back               996 patterns, 285,736 cycles, equal to the     1,681 patterns, 485,016 cycles, equal
                                pattern set
   Fault injection              200 of 200 detected, 0 escapes, 1,111 s        200 of 200, 0 escapes, 1,408 s
   Redundancy proofs            30 of 30 proved (from 226 collapsed), 50 s    30 of 30 (from 154), 46 s
   Release's own checks         m7-fill-own 0 of 6 failed, 363 s               lp-fill-own 0 of 6 failed, 308 s
   Views read back              check-views: 0 failed                          check-views: 0 failed
   ============================ ============================================== ==============================================

6. Sign-off
===========

On the clean checkout of e046c39, ``signoff run`` of each level with its own
``--out`` and ``-j 6`` passed the whole sign-off, release 2.2 in 3,353 s and
release 3.2 in 3,309 s, side by side (SIGNOFF PASS, 31 passed; not applicable:
lock, rebuilt, levels; DRC with the density and extra rules 3,275 s and 3,193
s). The lock is not applicable beside a clean clone; the working build's
ci-lp-test and ci-m7-test passed it. ``make lp-test-check-views`` and
``m7-test-check-views`` read back every view (check-views: 0 failed, 202 s and
205 s), and the release bars passed (SIGNOFF PASS, 31 passed, 2,355 s and
2,504 s, the kit's extra DRC rules left out for a release of over 10,000
cells). Capture is timed beside func, func_off and shift at every corner, as
listed below.

.. table:: Capture mode (run 18, ns)

   ======= ======== ============ ============
   Check   Corner   Release 3.2  Release 2.2
   ======= ======== ============ ============
   Setup   slow     +16.028      +15.699
   Setup   typical  +17.164      +16.970
   Setup   fast     +17.774      +17.675
   Hold    slow     +0.288       +0.240
   Hold    typical  +0.169       +0.127
   Hold    fast     +0.091       +0.058
   ======= ======== ============ ============

Lines from the reports, the whole sign-off of release 2.2, that of release
3.2, and the release bars of both:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 475 s
   PASS  frozen       22 of 22 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 3275 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sesia_vec_lp_test: 31 passed; not applicable: lock, rebuilt, levels

   PASS  drc          3 of 3 items passed, 3193 s
   SIGNOFF PASS sesia_vec_m7_test: 31 passed; not applicable: lock, rebuilt, levels

           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS sesia_vec_lp_test: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS sesia_vec_m7_test: 31 passed; not applicable: lock, rebuilt, levels

7. Final files
==============

Stage 1 rebuilt every earlier release from an empty build folder in 927 s, and
every final file equals runs 9 to 17. Stage 2 rebuilt nothing (43 s) and gave
the same files, which are listed below by the first 16 hex digits of their
SHA-256. The pattern files are listed after them; the clean checkout's equal
the working build's byte for byte.

.. table:: Final files of releases 1.0 to 3.2 (run 18)

   =========== ============== ================ ================ ================
   Release     Folder         Final DEF        Netlist          GDS
   =========== ============== ================ ================ ================
   1.0         build/flow     2a236c98057a4456 1ef1c4578b57bcf0 eda4687a87d15ab4
   1.1         build/eco1     80b0796c6615d7a0 4105635f20962d7b 6f4e6e412024ca1d
   1.2         build/eco2     9490f539eb12044d 9fbace90c24fdf0f 172d5e005255972e
   1.3         build/eco3     f8011638f996c777 c03abef8e055b190 ee0b0d96ebe46aee
   1.4         build/grade133 7268f96e5b0de37d b7193c7779623555 654f7655a054c4f3
   2.0         build/lp       adf9d844a5666367 eaa9d84b214253e7 613cebe545509d26
   3.0         build/m7       aea80178ac457cef 89b40aa9ef5741c0 60598a23edafac97
   2.1 and 2.2 build/lp_fill  254c4ccf26ba9864 eaa9d84b214253e7 37c2dc559b3681ee
   3.1 and 3.2 build/m7_fill  e64485a5bc3a77bc 89b40aa9ef5741c0 5cd0b96c803ab45f
   =========== ============== ================ ================ ================

The pattern files of both releases, the same on the clean checkout and the
working build, are listed below.

.. table:: Pattern files (run 18)

   ================ ================== ==================
   File             Release 3.2        Release 2.2
   ================ ================== ==================
   patterns.json    1e4b38bcc53d2e72   9a944a099e535f70
   faults.tsv       b9419807beab46fb   4f96825fe7cde03d
   chains.rpt       277f7e5aff97db10   6a945bc52eb4680a
   sesia_vec.stil   c346a483f933a0da   33ddc40b2ff11de9
   ================ ================== ==================

8. Not run or open
==================

The macros are black boxes to the ATPG, so the logic that feeds only macro
inputs (2,374 collapsed faults in release 3.2, 4,142 in 2.2) and the capture_q
flops behind the read data stay ATPG-untestable or possibly detected, and
neither macro write-and-read patterns nor a fault simulation of the memory
BIST was made, since the coverage met its target without them. Five collapsed
faults in each release that can change shifting are detected neither by the
two flushes nor by the patterns' loads, so the chain-test target stands in the
README's pending list; which five was not traced. At-speed test is not
planned, since the block has no clock controller to launch and capture at
117.5 MHz. scan_en's own transitions are timed in no mode, and the reset
patterns' changes of scan_mode are untimed, with a stopped cycle after each.
The SDF runs take the chain tests and 20 patterns, with the macros untimed.
The ATPG starts its simulation of the first flush with the chained flops
unknown and loses correlation through an exclusive-or, so on its own tests it
leaves four detectable scan enables possibly detected and credits two at a
later pattern; the second flush's LFSR from a seed of 1 holds few ones in its
first bits. The isolation-hold screen earns no ATPG credit.
