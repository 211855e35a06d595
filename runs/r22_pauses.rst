.. ============================================================================
.. r22_pauses.rst - the rate of a pausing source, releases 2.6 and 3.6
.. ============================================================================

==========================================================================
Run 22: the rate of a pausing source, new layouts, releases 2.6 and 3.6
==========================================================================

Releases 2.6 and 3.6 mend a fault of function that releases 2.5 and 3.5
show at their ports (Sesia-VEC implementation specification, sections 19.3
and 19.4): a canceller tone whose source paused inside it, for even one
cycle, closed the input until the canceller was idle, so a source that
pauses inside its tones no longer got 512 tones through in a symbol. Each
release is a new layout of its patched sources, filled and tested as the
releases before it were. The levels are sesia_vec_lp, sesia_vec_lp_fill and
sesia_vec_lp_test for release 2.6, and the m7 ones for release 3.6.

1. Build
========

The commits of the releases are listed below.

.. table:: Commits of releases 2.6 and 3.6

   ======= ================================================================================
   Commit  Content
   ======= ================================================================================
   fb0c4a4 The bench's runs rate and pauses, the output pace rule behind a paused tone,
           and the targets lp-rate-lanes and m7-rate-lanes (in ci-lp and ci-m7)
   84d92ee The fix (respin/lp/rtl_fixes.patch) and the write-queue proof's lemma on the
           port behind a waiting first beat; the derivative's patch applies unchanged
   309fab4 The ECO's design repair keeps sg13g2_buf_1 out (release commit)
   ======= ================================================================================

The fix was judged first on copies of the patched sources with the bench's
latency run, sweeps of its own and the stress run, at five to eight lanes,
and the layouts of section 3 each in a build folder of its own. The run
itself used one clean clone of the release commit 309fab4 with an empty
build folder. It built release 1.3 and both releases' routed layouts (438
s), their filled databases (89 s) and their patterns, then ran the
sign-offs of section 4. The ATPG first stopped on the new machine, whose
Python lacked python-sat, which .ci/run installs; with it installed the
script went on from the patterns.

2. Fault before and after
=========================

The rate run of fb0c4a4 was run at five to eight lanes (``make
lp-rate-lanes`` and ``m7-rate-lanes``) on release 2.5's and 3.5's sources
(the sources of d50c92e with the new bench) and on release 2.6's and 3.6's.
Both releases gave the same figures, listed below as the cycles of sources
1 to 3 (the limit is 14,687).

.. table:: The rate run at five to eight lanes (run 22)

   ====== ============================ ============================ =====================
   Lanes  Releases 2.5 and 3.5         Releases 2.6 and 3.6         Verdict after
   ====== ============================ ============================ =====================
   5      26,117, 26,120, 31,756       12,331, 14,369, 18,470       source 3 a listed miss
   6      22,021, 22,023, 27,660       10,279, 14,374, 16,418       source 3 a listed miss
   7      18,949, 18,951, 24,588       8,740, 14,362, 14,368        pass
   8      16,901, 16,905, 22,540       7,714, 14,354, 12,831        pass
   ====== ============================ ============================ =====================

Before the fix the targets failed at all four lane counts, and after it
they pass with two listed misses: source 3, which waits five cycles from
sym_in_ready before each beat, at five and six lanes. There the port must
hold behind a waiting canceller first beat up to slot cycle 16 and 12, so
that a code 1 tone taken behind it, which waits for two slots, meets 3T +
15; the source then takes about 36 and 32 cycles a tone. A copy that opens
the port from slot cycle 1 at five and six lanes took source 3's symbol in
13,360 and 13,352 cycles, and a sweep of a code 1 tone cutting a tone
after its first beat and a pause then reached 94 and 81 cycles, over 84
and 72. A tone 3 pausing for one cycle before beat 2 behind three
back-to-back tones at seven lanes cost the stream 21 cycles before and one
after, as on release 2.4.

The latency and pauses runs, the stress run and the sweeps below gave the
worst latencies of tones offered on consecutive cycles listed below.

.. table:: Worst latency of tones offered on consecutive cycles (cycles, run 22)

   ====== ===== =============== =============== ===============================
   Lanes  Limit Latency run     Pauses run      Stress run, 100 seeds
   ====== ===== =============== =============== ===============================
   5      84    81 -> 82        81 -> 83        0 failed, worst 82
   6      72    69 -> 70        69 -> 71        0 failed, worst 71
   7      64    60 -> 62        60 -> 63        0 failed, worst 62
   8      64    54 -> 61        54 -> 62        0 failed, worst 62
   ====== ===== =============== =============== ===============================

The tone ahead of a paused tone now waits for it while its own latency
allows, so its worst latency rises toward the limit by design: the stall
comes at STALL_AGE = L - T - 12 cycles after the take of its first beat,
and the port behind a waiting first beat opens at slot cycle 4T + 8 - L,
each a cycle inside the limit L. Sweeps on copies beyond the runs' cases
(C's first beat, a pause of 1 to 14 cycles and a code 1 tone D, with 0 to 14
writes ahead of C, and a single pause of 1 to 14 cycles before each of C's
beats, at offsets 0 to 26 behind zero to two tones) reached the same worst
figures. On the latency run the output pace check failed on the new sources
at every lane count before its refinement (tone 1510 left 18 cycles after
tone 1509 at seven lanes, T = 16), since a short pause of C now delays B.

Two forms of the mend were tried on copies before the one kept. Opening
the port behind a waiting first beat whenever the source offers nothing
failed the write-queue proof's induction, on a trace in which the port took
two of the tone's beats before its admission and a write behind the tone
reached the feed in the cycle of the tone's read. The kept form takes one
word at most before the admission, and the proof passes with the lemma
changed to say so. A port that opened one cycle
earlier (at slot cycle 4T + 7 - L) met the limit exactly, 84, 72 and 64
cycles at five to seven lanes, and the kept one leaves a cycle.

3. Sign-off
===========

Run 22 signed off every level on the clean checkout of 309fab4: SIGNOFF
PASS for sesia_vec_m7, sesia_vec_m7_fill, sesia_vec_m7_test, sesia_vec_lp,
sesia_vec_lp_fill and sesia_vec_lp_test (30 passed; not applicable: lock,
rebuilt, levels, record), and the release bars of both test levels (31
passed; not applicable: lock, rebuilt, levels). Release 3.6: setup +0.347
ns (func), +0.916 ns (func_off), +14.810 ns (shift, capture), hold +0.059
ns (func_off, fast), +0.090 ns elsewhere, power 73.49 mW (test level), 58.97
mW (routed), 33,273 cells. Release 2.6: setup +0.713 ns, hold +0.098 ns,
power 70.20 and 58.14 mW, 34,343 cells. Mutants caught 29 of 30 in each
draw, 17 and 18 of 20 in control logic, with the survivors of run 21 (20,
97, 98, 102 and 20, 97, 100). Release 3.6's ECO also keeps buf_1 out, since
the derivative's settings take the respin's, so its layout differs from the
trial that passed the timing check in 11 buffers.

4. Own checks and test
======================

lp-own failed one step, lp-spare-clock, whose good table named a tree net
that the new layout lacks; with the table moved to clknet_17_9__f__00105_
(commit 1095ced) it passes and fails with BAD=1. m7-own passed 0 of 14
failed. m7-test-own failed one step, m7-fill-timing: setup -0.207 ns with
the fill bounded on the kit's Liberty (pending). lp-test-own passed, and
both check-views targets passed with their STIL read back. The ATPG gave
96.411% (920 patterns, 10.61 ms) and 95.606% (1,853 patterns, 21.39 ms),
with the five chain-test faults of each release still open. The latency,
pauses, rate, stress, queue-proof and status-take targets passed on the
clean checkout with the figures of section 2. Final DEFs: 80150e1ddbde89ed
(3.6), 6036d73d2b02bd9b (2.6). The figures of the other own checks were not
read into this record.
