.. ============================================================================
.. release_notes.rst - releases of the block and how each was built
.. ============================================================================

=======================
Sesia-VEC release notes
=======================

Sesia-VEC is the upstream crosstalk canceller of an eight-line VDSL2
vectoring processor, one flat block in IHP SG13G2 with the canceller on a
supply that the board switches off (Sesia-VEC implementation specification,
section 1). Releases 1.1 to 1.4 are ECOs on the routed layout of the
release before them, release 2.0 is a new layout from synthesis of release
1.3's sources, release 3.0 a new layout of release 2.0's sources with seven
larger macros on an outline of its own, release 2.1 release 2.0's layout
with fill, release 3.1 release 3.0's layout with fill, and releases 2.2 and
3.2 the filled databases with scan capture signed off and the stuck-at test
views. Releases 2.3 and 3.3 are new layouts of releases 2.0's and 3.0's
sources with four fixes of function, releases 2.4 and 3.4 with those and
two more, and releases 2.5 and 3.5 and releases 2.6 and 3.6 with one more
each, each filled and tested as releases 2.1, 2.2, 3.1 and 3.2 are. Each
release was made from a clean checkout of its release commit. Runs 11 to 18
rebuilt the earlier releases to the same final files, and runs 19 to 22
release 1.3, whose pins the new layouts keep. Releases 1.0 to 1.4 and 2.6
and 3.6 build from the latest commit; releases 2.0 to 3.2 build at commit
be99343, releases 2.3 and 3.3 at commit 0202aad, releases 2.4 and 3.4 at
commit fabdf19 and releases 2.5 and 3.5 at commit d50c92e, whose sources,
settings and scripts are those of their release commits.

The releases, their commits, runs and sign-off configurations are listed
below, newest first. Each configuration has locked limits of the same name.

.. table:: Releases

   ======= ======= === ============================== ==================================================
   Release Commit  Run Configuration                  Built from
   ======= ======= === ============================== ==================================================
   3.6     309fab4 22  signoff/sesia_vec_m7.toml,     Release 3.0's sources with eight fixes of function,
                       sesia_vec_m7_fill.toml,        laid out anew, filled and tested
                       sesia_vec_m7_test.toml
   2.6     309fab4 22  signoff/sesia_vec_lp.toml,     Release 2.0's sources with eight fixes of function,
                       sesia_vec_lp_fill.toml,        laid out anew, filled and tested
                       sesia_vec_lp_test.toml
   3.5     314b04f 21  signoff/sesia_vec_m7.toml,     Release 3.0's sources with seven fixes of function,
                       sesia_vec_m7_fill.toml,        laid out anew, filled and tested
                       sesia_vec_m7_test.toml
   2.5     314b04f 21  signoff/sesia_vec_lp.toml,     Release 2.0's sources with seven fixes of function,
                       sesia_vec_lp_fill.toml,        laid out anew, filled and tested
                       sesia_vec_lp_test.toml
   3.4     0d9e675 20  signoff/sesia_vec_m7.toml,     Release 3.0's sources with six fixes of function,
                       sesia_vec_m7_fill.toml,        laid out anew, filled and tested
                       sesia_vec_m7_test.toml
   2.4     0d9e675 20  signoff/sesia_vec_lp.toml,     Release 2.0's sources with six fixes of function,
                       sesia_vec_lp_fill.toml,        laid out anew, filled and tested
                       sesia_vec_lp_test.toml
   3.3     84e5530 19  signoff/sesia_vec_m7.toml,     Release 3.0's sources with the fixes of function,
                       sesia_vec_m7_fill.toml,        laid out anew, filled and tested
                       sesia_vec_m7_test.toml
   2.3     84e5530 19  signoff/sesia_vec_lp.toml,     Release 2.0's sources with the fixes of function,
                       sesia_vec_lp_fill.toml,        laid out anew, filled and tested
                       sesia_vec_lp_test.toml
   3.2     492fd1f 18  signoff/sesia_vec_m7_test.toml Release 3.1's database with scan capture and the
                                                      stuck-at test views
   2.2     492fd1f 18  signoff/sesia_vec_lp_test.toml Release 2.1's database with scan capture and the
                                                      stuck-at test views
   3.1     19ae30d 17  signoff/sesia_vec_m7_fill.toml Release 3.0's routed layout with metal and
                                                      front-end fill
   2.1     40811fd 16  signoff/sesia_vec_lp_fill.toml Release 2.0's routed layout with metal and
                                                      front-end fill
   3.0     0373b57 15  signoff/sesia_vec_m7.toml      Release 2.0's sources with the derivative's
                                                      patch, laid out anew on its own outline
   2.0     decb1e7 14  signoff/sesia_vec_lp.toml      Release 1.3's sources with the respin's patch,
                                                      laid out anew
   1.4     4408ca0 13  signoff/sesia_vec_133.toml     Release 1.3's routed layout, by a timing ECO
   1.3     c202f3a 12  signoff/sesia_vec_eco3.toml    Release 1.2's routed layout, by ECO 3
   1.2     5ebd49f 11  signoff/sesia_vec_eco2.toml    Release 1.1's routed layout, by ECO 2
   1.1     c13a43b 10  signoff/sesia_vec_eco1.toml    Release 1.0's routed layout, by ECO 1
   1.0     7d3c187 9   signoff/sesia_vec.toml         The RTL frozen at commit 0730546
   ======= ======= === ============================== ==================================================

Final files are given by the first 16 hex digits of their SHA-256, as the
record of run 18, section 7, lists them for releases 1.0 to 3.2, the
record of run 19 for releases 2.3 and 3.3, the record of run 20 for
releases 2.4 and 3.4, the record of run 21 for releases 2.5 and 3.5, and
the record of run 22 for releases 2.6 and 3.6.

2. Releases 3.5 and 2.5, a tone ahead of a pausing source
=========================================================

2.1 Change
----------

Releases 3.5 and 2.5 mend a fault of function that releases 3.4 and 2.4
show at their ports at five to eight lanes (Sesia-VEC implementation
specification, sections 19.3 and 19.4):

* A whole canceller tone waited past the latency limit when the source of
  the tone behind it paused for two or three cycles between beats: up to 69
  cycles at seven lanes, 63 at eight, 78 at six and 90 at five. The owed
  pass 2 of the tone ahead waited for the held tone until the band reported
  it stalled, and the band's count of quiet cycles was cleared by the beat
  that the source offered as the port closed, so such pauses never stalled
  the tone. A canceller tone now stalls in the first cycle in which the port
  is open and takes no beat while the tone still owes beats, judged at the
  port's own beat position; the port closes at the next edge while the
  canceller has a slot running or a pass 2 owed, and the owed pass 2 starts
  without the stalled tone, whether its first beat is in z_in or still in
  the feed. The tone ahead now leaves within 60 cycles at seven lanes, 54 at
  eight, 69 at six and 81 at five, as behind a tone whose beats come on
  consecutive cycles, with the workload's throughput and latency unchanged.

Both releases are new layouts of their patched sources (the patch of
releases 2.4 and 3.4, respin/lp/rtl_fixes.patch, with the fix, and the
derivative's patch after it, unchanged), with the flow and settings of
releases 2.4 and 3.4 but for release 3.5's routing stage, which holds no
Metal3 back (implementation specification, section 19.6). They keep the
ports, clamps, outline, pins, pin order, clocks, supplies, power intent,
constraints, macros, scan and BIST of releases 3.4 and 2.4, are filled and
tested as they are, and their levels are the same with the same locked
limits.

.. figure:: images/m7_r35.png
   :width: 90%

   Release 3.5's routed layout, drawn by ``make m7-picture`` from run 21's
   files (final DEF 15a0260e0a5039f8), in the colours of section 4.1's
   figures.

.. figure:: images/lp_r25.png
   :width: 90%

   Release 2.5's routed layout, drawn by ``make lp-picture`` from run 21's
   files (final DEF 964e38b1cf2a4f11).

The bench's latency run gains a sweep of a tone whose source pauses between
its beats, and its latency limit follows the lane count: 64 cycles at seven
and eight lanes and 3T + 15 at five and six (Sesia-VEC verification plan,
section 12). ``make lp-latency-lanes`` and ``m7-latency-lanes`` run it at
five to eight lanes.

2.2 Build and sign-off
----------------------

The targets of section 4.2 build and sign off both releases. Run 21 made
them on one clean checkout of the release commit 314b04f with an empty
build folder: release 1.3 again (its final files equal run 20's), then the
routed layouts, the filled databases and the patterns, and the whole
sign-off of each of the six levels (record of run 21, section 4). Every
level passed it (SIGNOFF PASS, 30 passed; not applicable: lock, rebuilt,
levels, record), and the release bars of both test levels passed (SIGNOFF
PASS, 31 passed; not applicable: lock, rebuilt, levels). The own checks of
the six levels ran on the same checkout and commit once the routed and test
levels' sign-offs had written their folders.

2.3 Targets and results
-----------------------

The targets of both releases are listed below with the figures of run 21
and the check that measured each.

.. list-table:: Targets of releases 3.5 and 2.5 (run 21)
   :header-rows: 1
   :widths: 30 18 22 22 12

   * - Target
     - Limit
     - Release 3.5 (run 21)
     - Release 2.5 (run 21)
     - Check
   * - The seven faults of function, each case at the ports
     - each fails before its fix and passes after
     - bench 16 of 16 items; latency run 81, 69, 60 and 54 cycles at five to eight lanes; stress 0 of 100 seeds failed, worst latency 60 cycles
     - the same
     - sign-off bench, m7-latency-lanes, m7-latency-stress and the lp ones
   * - Die area, aspect ratio
     - at most 3,520,000 um2 (3,864,000 for 2.5), 1.2 to 1.4
     - 3,457,441 um2 (2,037.12 x 1,697.22 um), 1.2003
     - 3,863,507 um2 (2,212.32 x 1,746.36 um), 1.267
     - sign-off goals, m7-floorplan
   * - Utilization of the core less macros and halos
     - 52% within one point (2.5: as release 2.0)
     - 51.8%, 50.8% without spares
     - 50.7%, 49.5% without spares
     - m7-floorplan, lp-floorplan
   * - Power at the peak window of the locked workload
     - at most 85 mW
     - 72.20 mW with the macros by counted accesses (filled and test levels); 57.68 mW from pin duties (routed)
     - 70.41 mW (filled and test levels); 58.35 mW (routed)
     - sign-off power and goals, m7-power, lp-power
   * - clk setup, slow corner, extracted, func, func_off, shift, capture
     - 8.5106 ns, 40 ns in shift and capture
     - +0.462, +0.502, +14.856, +14.856 ns, TNS 0
     - +0.508, +0.515, +14.908, +14.908 ns, TNS 0
     - sign-off slack
   * - Hold, slow, typical and fast corners, every mode
     - no negative slack
     - +0.043 ns (func_off, fast); +0.087 ns in func, shift and capture
     - +0.119 ns (every mode, fast)
     - sign-off slack
   * - Static IR drop at the peak window, VDD, VDD_SW, VSS
     - 1.6% on each rail
     - 0.48%, 0.87%, 0.79% (filled and test levels); 0.48%, 0.69%, 0.71% (routed)
     - 0.51%, 0.75%, 0.73% (filled and test levels); 0.51%, 0.60%, 0.67%
     - sign-off ir
   * - Density of every layer, global and in every 800 um window
     - the kit's density rules
     - every rule met, Activ 35.64% (test level)
     - every rule met, Activ 36.24% (test level)
     - sign-off drc (density)
   * - Setup and hold with the fill grounded, bounded by unfilled early and grounded late parasitics
     - no negative slack
     - setup +0.251 ns, hold +0.037 ns on the sign-off's Liberty, +0.098 and +0.016 ns on the kit's
     - +0.259 and +0.113 ns; +0.082 and +0.096 ns on the kit's
     - m7-fill-timing, lp-fill-timing
   * - DRC, LVS, antennas, router checks
     - none
     - 0 (density and extra rules included on the test level), clean, 0, 0
     - the same
     - sign-off drc, lvs, antenna, routing
   * - Ports and pin order of release 2.0
     - unchanged
     - ports and pin order of release 3.0
     - ports, pins, pin order and outline of release 1.3
     - sign-off frozen
   * - Capture clock offset, slow and fast
     - 0.30 to 0.50 ns, 0.12 to 0.22 ns
     - +0.446, +0.184 ns
     - no offset
     - m7-clocks
   * - Clock slew at every pin of the trees, slow and fast
     - 150 ps
     - 140.7 ps, 60.0 ps
     - 117.8 ps, 59.3 ps
     - m7-clocks, lp-clocks
   * - Skew by group, slow corner
     - 0.3 ns
     - at most 0.209 ns (both branches; gated 0.202 ns)
     - at most 0.202 ns (both branches; gated 0.178 ns)
     - m7-clocks, lp-clocks
   * - Scan
     - every flop chained but stated exceptions
     - 6,482 of 6,482 in 24 chains, none of them with a capture register at an end
     - 6,503 of 6,503 in 24 chains
     - m7-scan, m7-chain-ends, lp-scan
   * - Memory BIST of the final netlist
     - every macro passes
     - 7 of 7 in 20,485 cycles
     - 14 of 14 in 10,245 cycles
     - m7-bist, lp-bist
   * - Spare clusters, reach in both domains and area
     - 150 um, at most 3%
     - 142.32 um band, 146.94 um switched, 2.02%
     - 146.76 um band, 146.94 um switched, 2.50%
     - m7-spares, lp-spares
   * - Cells after synthesis
     - ceiling 62,000
     - 33,111
     - 34,295
     - sign-off size
   * - Tone period, tone latency, symbol of 512 tones
     - 19, 64, 14,687 cycles
     - 18, 57, 9,243
     - the same
     - sign-off goals
   * - Line and branch coverage, mutants caught (all, control)
     - 90%, 90%, 85% of 30, 70% of 20
     - 99.9%, 98.4%, 96.7%, 85%
     - 99.2%, 97.7%, 96.7%, 90%
     - sign-off coverage, mutants
   * - Final netlist against the patched RTL, scan_mode free
     - equal
     - equal
     - equal
     - m7-equivalence, lp-equivalence
   * - Isolation (106 clamps), hold screen and four-state checks
     - as release 2.0
     - check-iso, cases A to F, screen and no unknown control output pass
     - the same
     - m7-iso, m7-iso-scan, m7-hold-screen, m7-xctrl and the lp ones
   * - Hand-off views read back
     - each view agrees with the layout
     - abstract, 12 models within 30.3 ps of the layout's timing, power intent (106 clamps), netlist and STIL (1,007 patterns, 289,892 cycles) pass
     - the same, models within 29.1 ps, STIL 1,606 patterns, 463,417 cycles
     - m7-test-check-views, lp-test-check-views
   * - Supply current density, every wire piece and via array of VDD, VDD_SW and VSS
     - the kit's limits (105 C)
     - worst 0.420 (VSS rail, Metal1)
     - worst 0.434 (VDD rail, Metal1)
     - m7-fill-em, lp-fill-em
   * - Clock and signal current density, every segment and via
     - the kit's limits (105 C)
     - worst 0.137 (a clock net's Via4)
     - worst 0.138 (a signal net's Via4)
     - m7-fill-em, lp-fill-em

The targets of the manufacturing test are listed below with the figures of
run 21.

.. list-table:: Targets of the manufacturing test of releases 3.5 and 2.5 (run 21)
   :header-rows: 1
   :widths: 30 18 22 22 12

   * - Target
     - Limit
     - Release 3.5 (run 21)
     - Release 2.5 (run 21)
     - Check
   * - Test coverage of the collapsed stuck-at faults, the logic around the macros included
     - 95% or more
     - 96.494% (uncollapsed 96.612%)
     - 95.573% (95.294%)
     - m7-test-atpg, lp-test-atpg
   * - Fault coverage, collapsed
     - given
     - 91.098%
     - 89.548%
     - the same
   * - Faults, uncollapsed and collapsed
     - both counted
     - 299,544 and 206,562
     - 317,348 and 213,985
     - the same
   * - Chain test with the patterns' loads
     - every scan-path fault but those proved redundant or behind read data
     - met but for 5 collapsed faults (pending list below); 1,202 possibly detected behind read data
     - met but for 5 (pending); 1,292 possibly detected
     - the same
   * - Patterns in each set, scan test time at 25 MHz
     - 3,000 at most, 40 ms
     - 1,007, 11.61 ms
     - 1,606, 18.55 ms
     - the same
   * - Patterns simulated on the final netlist
     - every compare agrees
     - 6,373,718 compares, 0 miscompares; with slow and fast delays 133,801 each, 0
     - 10,245,629 compares, 0 miscompares; 134,562 each, 0
     - m7-test-patsim, -patsim-sdf
   * - Detected faults forced in simulation
     - each fails a compare
     - 200 of 200 fail a compare
     - 200 of 200
     - m7-test-inject, lp-test-inject
   * - Redundant faults proved by the equivalence tool
     - 30 or more
     - 30 of 30
     - 30 of 30
     - m7-test-proofs, lp-test-proofs
   * - Capture setup, slow corner; hold, fast corner
     - 40 ns; no negative slack
     - +14.856 ns; +0.087 ns
     - +14.908 ns; +0.119 ns
     - sign-off slack

2.4 Open items and weaknesses
-----------------------------

The chain-test target stays pending for both releases, as for releases 2.2
to 3.4, and the macros stay black boxes to the ATPG, with the classes of
undetected faults of section 5.4. Release 2.5 meets the fill timing target
on the kit's Liberty that release 2.4 missed. Release 3.5's hold in
func_off stands at +0.043 ns at sign-off and +0.016 ns on the kit's Liberty
with the fill bounded (scan_in[19] to pc_rst_q's scan input), a mode that
the flow does not repair, and its capture offset 54 ps under its window's
top. The input port's hold is decided from registers and the word at the
port and may take a cycle more than needed; in traffic that mixes cut and
stalled tones two tones sent back to back can be taken up to 19 cycles
apart. A tone whose source pauses for even one cycle while a slot runs or a
pass 2 is owed stalls and loses a slot. At five and six lanes the latency
run reaches 81 and 69 cycles, against 3T + 15 = 84 and 72. Mutant 97 of
both draws is caught only by the status-take bench and mutant 98 of release
3.5's only by the pin bench, both outside the sign-off (Sesia-VEC
verification plan, section 12). The supply's worst items stand at 0.434
(release 2.5) and 0.420 (release 3.5) of the kit's current-density limits
at 105 C.

3. Releases 3.4 and 2.4, two more fixes of function
===================================================

3.1 Change
----------

Releases 3.4 and 2.4 mend two faults of function that releases 3.3 and 2.3
show at their ports at five, seven and eight lanes (Sesia-VEC
implementation specification, section 19):

* A whole canceller tone right behind one or two tones cut short by a code
  1 beat waited a slot more: up to 87 cycles of latency at seven lanes, 77
  at eight and 122 at five. The input hold acted only while the admission
  window was shut, so a first beat taken with the window open let the next
  code 1 beat in, which then waited for the window after. The hold now
  judges each canceller first beat at the window that it will meet in the
  feed, from registers: one in the input register also waits while an owed
  pass 2 may start alone, one at the port or in the skid entry while a pass
  2 is owed with no slot running, and any first beat behind another that
  has not yet gone in waits, since that one claims the window first. The
  worst latency behind cut tones is now 60 cycles at seven lanes, 54 at
  eight and 81 at five, with the workload's throughput and latency
  unchanged.
* An isolation pulse without pc_rst_n during a BIST run made the run report
  every macro failing: the pulse reset the banks' read and compare registers,
  which the BIST uses, while the BIST ran on. These registers and the write
  queue's idle flag are now on the BIST's reset, so a run goes on through the
  pulse and its result reads after it (Sesia-VEC block interface, section
  6.4).

Both releases are new layouts of their patched sources (the patch of
releases 2.3 and 3.3, respin/lp/rtl_fixes.patch, with the two fixes, and
the derivative's patch after it), with two more clamps (106) and the flow
and settings of releases 2.3 and 3.3 but for the clock trees, release 2.4's
routing shares and the ECO stage, which now repairs hold in shift too
(implementation specification, section 19.6). They keep the outline, pins,
pin order, clocks, supplies, power intent, constraints, macros, scan and
BIST of releases 3.3 and 2.3, are filled and tested as they are, and their
levels are the same with the same locked limits.

.. figure:: images/m7_r34.png
   :width: 90%

   Release 3.4's routed layout, drawn by ``make m7-picture`` from run 20's
   files (final DEF af0dceacf66f9c2d), in the colours of section 4.1's
   figures.

.. figure:: images/lp_r24.png
   :width: 90%

   Release 2.4's routed layout, drawn by ``make lp-picture`` from run 20's
   files (final DEF 2b81ea797ccc4ca7).

The bench gains cases of both faults in its runs latency and bist
(Sesia-VEC verification plan, section 12).

3.2 Build and sign-off
----------------------

The targets of section 4.2 build and sign off both releases. Run 20 made
them on one clean checkout of the release commit 0d9e675 with an empty
build folder: release 1.3 again (its final files equal run 19's), then the
routed layouts, the filled databases and the patterns, and the whole
sign-off of each of the six levels (record of run 20, section 4).
Every level passed it (SIGNOFF PASS, 30 passed; not applicable: lock,
rebuilt, levels, record), and the release bars of both test levels passed
(SIGNOFF PASS, 31 passed; not applicable: lock, rebuilt, levels). The own
checks of the six levels ran on the same checkout, lp-own and m7-own last
at f2db945, whose changes are the spare-clock tables of lp-spare-clock and
the pin bench's count of capture loads.

3.3 Targets and results
-----------------------

The targets of both releases are listed below with the figures of run 20
and the check that measured each.

.. list-table:: Targets of releases 3.4 and 2.4 (run 20)
   :header-rows: 1
   :widths: 30 18 22 22 12

   * - Target
     - Limit
     - Release 3.4 (run 20)
     - Release 2.4 (run 20)
     - Check
   * - The six faults of function, each case at the ports
     - each fails before its fix and passes after
     - bench 16 of 16 items; stress 0 of 100 seeds failed, worst latency 62 cycles
     - the same
     - sign-off bench, m7-latency-stress, lp-latency-stress
   * - Die area, aspect ratio
     - at most 3,520,000 um2 (3,864,000 for 2.4), 1.2 to 1.4
     - 3,457,441 um2 (2,037.12 x 1,697.22 um), 1.2003
     - 3,863,507 um2 (2,212.32 x 1,746.36 um), 1.267
     - sign-off goals, m7-floorplan
   * - Utilization of the core less macros and halos
     - 52% within one point (2.4: as release 2.0)
     - 51.9%, 50.9% without spares
     - 50.3%, 49.1% without spares
     - m7-floorplan, lp-floorplan
   * - Power at the peak window of the locked workload
     - at most 85 mW
     - 72.76 mW with the macros by counted accesses (filled and test levels); 58.24 mW from pin duties (routed)
     - 70.50 mW (filled and test levels); 58.45 mW (routed)
     - sign-off power and goals, m7-power, lp-power
   * - clk setup, slow corner, extracted, func, func_off, shift, capture
     - 8.5106 ns, 40 ns in shift and capture
     - +0.403, +0.461, +14.611, +14.611 ns, TNS 0
     - +0.337, +0.349, +14.936, +14.936 ns, TNS 0
     - sign-off slack
   * - Hold, slow, typical and fast corners, every mode
     - no negative slack
     - +0.091 ns (func, shift and capture, fast)
     - +0.088 ns (func, func_off, shift and capture, fast)
     - sign-off slack
   * - Static IR drop at the peak window, VDD, VDD_SW, VSS
     - 1.6% on each rail
     - 0.50%, 0.91%, 0.74% (filled and test levels); 0.50%, 0.72%, 0.67% (routed)
     - 0.52%, 0.75%, 0.79% (filled and test levels); 0.52%, 0.61%, 0.73%
     - sign-off ir
   * - Density of every layer, global and in every 800 um window
     - the kit's density rules
     - every rule met, Activ 35.63% (test level)
     - every rule met, Activ 36.25% (test level)
     - sign-off drc (density)
   * - Setup and hold with the fill grounded, bounded by unfilled early and grounded late parasitics
     - no negative slack
     - setup +0.279 ns, hold +0.087 ns on the sign-off's Liberty, +0.103 and +0.065 ns on the kit's
     - +0.132 and +0.085 ns; on the kit's Liberty setup -0.025 ns (pending list below), hold +0.065 ns
     - m7-fill-timing, lp-fill-timing
   * - DRC, LVS, antennas, router checks
     - none
     - 0 (density and extra rules included on the test level), clean, 0, 0
     - the same
     - sign-off drc, lvs, antenna, routing
   * - Ports and pin order of release 2.0
     - unchanged
     - ports and pin order of release 3.0
     - ports, pins, pin order and outline of release 1.3
     - sign-off frozen
   * - Capture clock offset, slow and fast
     - 0.30 to 0.50 ns, 0.12 to 0.22 ns
     - +0.416, +0.162 ns
     - no offset
     - m7-clocks
   * - Clock slew at every pin of the trees, slow and fast
     - 150 ps
     - 142.4 ps, 60.1 ps
     - 120.2 ps, 57.1 ps
     - m7-clocks, lp-clocks
   * - Skew by group, slow corner
     - 0.3 ns
     - at most 0.230 ns (gated)
     - at most 0.265 ns (gated)
     - m7-clocks, lp-clocks
   * - Scan
     - every flop chained but stated exceptions
     - 6,483 of 6,483 in 24 chains, none of them with a capture register at an end
     - 6,504 of 6,504 in 24 chains
     - m7-scan, m7-chain-ends, lp-scan
   * - Memory BIST of the final netlist
     - every macro passes
     - 7 of 7 in 20,485 cycles
     - 14 of 14 in 10,245 cycles
     - m7-bist, lp-bist
   * - Spare clusters, reach in both domains and area
     - 150 um, at most 3%
     - 145.20 um band, 146.94 um switched, 2.04%
     - 142.80 um band, 143.82 um switched, 2.52%
     - m7-spares, lp-spares
   * - Cells after synthesis
     - ceiling 62,000
     - 33,224
     - 34,245
     - sign-off size
   * - Tone period, tone latency, symbol of 512 tones
     - 19, 64, 14,687 cycles
     - 18, 57, 9,243
     - the same
     - sign-off goals
   * - Line and branch coverage, mutants caught (all, control)
     - 90%, 90%, 85% of 30, 70% of 20
     - 99.9%, 98.4%, 96.7%, 85%
     - 99.2%, 97.7%, 96.7%, 90%
     - sign-off coverage, mutants
   * - Final netlist against the patched RTL, scan_mode free
     - equal
     - equal
     - equal
     - m7-equivalence, lp-equivalence
   * - Isolation (106 clamps), hold screen and four-state checks
     - as release 2.0
     - check-iso, cases A to F, screen and no unknown control output pass
     - the same
     - m7-iso, m7-iso-scan, m7-hold-screen, m7-xctrl and the lp ones
   * - Hand-off views read back
     - each view agrees with the layout
     - abstract, 12 models within 18.7 ps of the layout's timing, power intent (106 clamps), netlist and STIL (1,046 patterns, 301,082 cycles) pass
     - the same, models within 13.6 ps, STIL 1,836 patterns, 529,654 cycles
     - m7-test-check-views, lp-test-check-views
   * - Supply current density, every wire piece and via array of VDD, VDD_SW and VSS
     - the kit's limits (105 C)
     - worst 0.368 (VDD_SW strap, Metal5)
     - worst 0.474 (VSS rail, Metal1)
     - m7-fill-em, lp-fill-em
   * - Clock and signal current density, every segment and via
     - the kit's limits (105 C)
     - worst 0.133 (a clock net's Via4)
     - worst 0.131 (a signal net's Via4)
     - m7-fill-em, lp-fill-em

The targets of the manufacturing test are listed below with the figures of
run 20.

.. list-table:: Targets of the manufacturing test of releases 3.4 and 2.4 (run 20)
   :header-rows: 1
   :widths: 30 18 22 22 12

   * - Target
     - Limit
     - Release 3.4 (run 20)
     - Release 2.4 (run 20)
     - Check
   * - Test coverage of the collapsed stuck-at faults, the logic around the macros included
     - 95% or more
     - 96.473% (uncollapsed 96.515%)
     - 95.613% (95.335%)
     - m7-test-atpg, lp-test-atpg
   * - Fault coverage, collapsed
     - given
     - 91.049%
     - 89.577%
     - the same
   * - Faults, uncollapsed and collapsed
     - both counted
     - 299,790 and 206,757
     - 312,184 and 213,745
     - the same
   * - Chain test with the patterns' loads
     - every scan-path fault but those proved redundant or behind read data
     - met but for 5 collapsed faults (pending list below); 1,204 possibly detected behind read data
     - met but for 5 (pending); 1,200 possibly detected
     - the same
   * - Patterns in each set, scan test time at 25 MHz
     - 3,000 at most, 40 ms
     - 1,046, 12.05 ms
     - 1,836, 21.20 ms
     - the same
   * - Patterns simulated on the final netlist
     - every compare agrees
     - 6,622,513 compares, 0 miscompares; with slow and fast delays 133,566 each, 0
     - 11,711,509 compares, 0 miscompares; 134,135 each, 0
     - m7-test-patsim, -patsim-sdf
   * - Detected faults forced in simulation
     - each fails a compare
     - 200 of 200 fail a compare
     - 200 of 200
     - m7-test-inject, lp-test-inject
   * - Redundant faults proved by the equivalence tool
     - 30 or more
     - 30 of 30
     - 30 of 30
     - m7-test-proofs, lp-test-proofs
   * - Capture setup, slow corner; hold, fast corner
     - 40 ns; no negative slack
     - +14.611 ns; +0.091 ns
     - +14.936 ns; +0.088 ns
     - sign-off slack

3.4 Open items and weaknesses
-----------------------------

Release 2.4's filled level misses its setup target on the kit's Liberty
with the fill grounded (-0.011 ns) or bounded (-0.025 ns), on the path from
the bypass queue's read pointer to the output merge, where a nand3_1 drives
a 446 um wire; the sign-off's Liberty reads +0.132 ns bounded and the
sign-off +0.337 ns, and the target stands pending (record of run 20,
section 3). The chain-test target stays pending for both releases, as for
releases 2.2 to 3.3, and the macros stay black boxes to the ATPG, with the
classes of undetected faults of section 5.4. Release 3.4's capture offset
stands 84 ps under its window's top. The input port's hold is decided from
registers and may take a cycle more than needed; in traffic that mixes cut
and stalled tones two tones sent back to back can be taken up to 19 cycles
apart. A whole tone ahead of a tone whose source pauses for two or three
cycles between beats waits up to 69 cycles at seven lanes, 63 at eight, 78
at six and 90 at five, which releases 3.5 and 2.5 mend (section 2). At five
lanes the latency behind cut tones reaches 81 cycles in the latency run's
sweep and 82 in the stress run, where the workload's own tones reach 78. Mutant 97 of both draws is caught only by
the status-take bench and mutant 98 of release 3.4's only by the pin bench,
both outside the sign-off (Sesia-VEC verification plan, section 12). The
supply's worst items stand at 0.474 (release 2.4) and 0.368 (release 3.4)
of the kit's current-density limits at 105 C.

4. Releases 3.3 and 2.3, fixes of function
==========================================

4.1 Change
----------

Releases 3.3 and 2.3 mend four faults of function that releases 3.2 and 2.2
show at their ports at five, seven and eight lanes (Sesia-VEC
implementation specification, section 19):

* A STATUS word right behind a BIST_START read the previous run's result
  beside bist_busy. The start pulse now masks bist_done and bist_fail in the
  status.
* An isolation pulse without pc_rst_n never reached the canceller. The
  scheduler kept the cut tone's first beat, so the next canceller tone waited
  in the feed for ever and the input stopped taking words; or results that
  the canceller was still computing left after the pulse as the beats of the
  next tone. The canceller is now held in reset while isolation is on, but
  for its BIST result, and the block interface allows such a pulse while
  VDD_SW is on and pc_clk_en high (Sesia-VEC block interface, section 6.3).
* A canceller tone behind status words that wait for bypass room, or behind
  a tone cut short by a code 1 beat, waited past the 64-cycle latency limit.
  The input now holds sym_in_ready low while a canceller first beat waits
  for admission or a status word for room, and the admission window opens
  two cycles earlier.
* A complete tone waited without bound for the next tone to be complete
  when the source paused inside that tone. A slot that carries only a pass 2
  now starts once the held tone has stalled, and the input holds the stalled
  tone while that pass 2 runs.

Both releases are new layouts of their patched sources (one patch on release
2.0's sources, respin/lp/rtl_fixes.patch, which the derivative's patch
follows), with the flow and settings of releases 2.0 and 3.0 but for the
clock tree and the routing shares: each register group gate moves to its
registers ahead of the tree builder, and the shares that the routing stage
holds back are lower (implementation specification, section 19.6). They
keep the outline, pins, pin order, clocks, supplies, power intent,
constraints, macros, scan and BIST of releases 3.2 and 2.2, are filled as
releases 3.1 and 2.1 are, and carry the stuck-at test of releases 3.2 and
2.2 from their own final netlists. Their levels are those of releases 3.0,
3.1 and 3.2 and of 2.0, 2.1 and 2.2 with the same locked limits.

.. figure:: images/m7_r33.png
   :width: 90%

   Release 3.3's routed layout, drawn by ``make m7-picture`` from run 19's
   files (final DEF 4e4fa0af26c7c6cc). The register-group clock gates are
   red: the capture gates now stand at the macro channels beside their
   registers, the others in the center column beside the tone registers and
   the output buffer. The canceller's clock gate is black, the spare clusters
   blue in the band and green in the switched region, and the macros grey.

.. figure:: images/lp_r23.png
   :width: 90%

   Release 2.3's routed layout, drawn by ``make lp-picture`` from run 19's
   files (final DEF 241cd8997aa66af7), in the same colours.

The bench gains cases of each fault in its runs bist, power and latency,
and a stress run of random traffic stands outside the sign-off (Sesia-VEC
verification plan, section 12).

4.2 Build and sign-off
----------------------

``make lp-src`` and ``make m7-src`` patch the sources, ``make lp-final``,
``lp-fill-final`` and ``lp-test-atpg`` build release 2.3's routed layout,
filled database and patterns, and the m7 targets release 3.3's. The
sign-off targets of the three levels run the whole sign-off and their own
checks (``lp-signoff``, ``lp-fill-signoff``, ``lp-test-signoff`` and the
m7 ones), and ``make lp-latency-stress`` and ``m7-latency-stress`` run the
stress run. The ECO scripts of releases 1.1 to 1.4 stay in use for
release 1.3, whose final layout holds the pins that the new layouts keep.

Run 19 made both releases on one clean checkout with an empty build
folder: release 1.3 again (its final files equal run 18's), then the routed
layouts, the filled databases and the patterns, and the whole sign-off of
each of the six levels (record of run 19, section 4). Every level passed
it (SIGNOFF PASS, 30 passed; not applicable: lock, rebuilt, levels,
record), the routed and test levels on the release commit 84e5530 and the
filled levels on 6fdc4d9, whose configurations differ from 84e5530's in
comments and reason strings only. The own checks of the six levels ran on
the same checkout at later commits whose sign-off inputs equal 84e5530's.

4.3 Targets and results
-----------------------

The targets of both releases are listed below with the figures of run 19
and the check that measured each.

.. list-table:: Targets of releases 3.3 and 2.3 (run 19)
   :header-rows: 1
   :widths: 30 18 22 22 12

   * - Target
     - Limit
     - Release 3.3 (run 19)
     - Release 2.3 (run 19)
     - Check
   * - The four faults of function, each case at the ports
     - each fails before its fix and passes after
     - bench 16 of 16 items; stress 0 of 100 seeds failed, worst latency 62 cycles
     - the same
     - sign-off bench, m7-latency-stress, lp-latency-stress
   * - Die area, aspect ratio
     - at most 3,520,000 um2 (3,864,000 for 2.3), 1.2 to 1.4
     - 3,457,441 um2 (2,037.12 x 1,697.22 um), 1.2003
     - 3,863,507 um2 (2,212.32 x 1,746.36 um), 1.267
     - sign-off goals, m7-floorplan
   * - Utilization of the core less macros and halos
     - 52% within one point (2.3: as release 2.0)
     - 51.5%, 50.4% without spares
     - 50.4%, 49.2% without spares
     - m7-floorplan, lp-floorplan
   * - Power at the peak window of the locked workload
     - at most 85 mW
     - 71.55 mW with the macros by counted accesses (filled level); 57.03 mW from pin duties (routed)
     - 70.59 mW (filled); 58.54 mW (routed)
     - sign-off power and goals, m7-power, lp-power
   * - clk setup, slow corner, extracted, func, func_off, shift, capture
     - 8.5106 ns, 40 ns in shift and capture
     - +0.445, +0.692, +14.584, +14.584 ns, TNS 0
     - +0.595, +0.595, +15.324, +15.324 ns, TNS 0
     - sign-off slack
   * - Hold, slow, typical and fast corners, every mode
     - no negative slack
     - +0.083 ns (func_off, fast)
     - +0.132 ns (func, fast)
     - sign-off slack
   * - Static IR drop at the peak window, VDD, VDD_SW, VSS
     - 1.6% on each rail
     - 0.51%, 0.82%, 0.81% (filled); 0.51%, 0.64%, 0.73% (routed)
     - 0.54%, 0.77%, 0.78% (filled); 0.54%, 0.64%, 0.72%
     - sign-off ir
   * - Density of every layer, global and in every 800 um window
     - the kit's density rules
     - every rule met, Activ 35.61% (test level)
     - every rule met, Activ 36.24% (test level)
     - sign-off drc (density)
   * - Setup and hold with the fill grounded, bounded by unfilled early and grounded late parasitics
     - no negative slack
     - setup +0.370 ns, hold +0.036 ns on the sign-off's Liberty, +0.278 and +0.005 ns on the kit's
     - +0.420 and +0.065 ns, +0.259 and +0.037 ns
     - m7-fill-timing, lp-fill-timing
   * - DRC, LVS, antennas, router checks
     - none
     - 0 (density and extra rules included on the test level), clean, 0, 0
     - the same
     - sign-off drc, lvs, antenna, routing
   * - Ports and pin order of release 2.0
     - unchanged
     - ports and pin order of release 3.0
     - ports, pins, pin order and outline of release 1.3
     - sign-off frozen
   * - Capture clock offset, slow and fast
     - 0.30 to 0.50 ns, 0.12 to 0.22 ns
     - +0.419, +0.167 ns
     - no offset
     - m7-clocks
   * - Clock slew at every pin of the trees, slow and fast
     - 150 ps
     - 140.7 ps, 60.1 ps
     - 140.3 ps, 70.2 ps
     - m7-clocks, lp-clocks
   * - Skew by group, slow corner
     - 0.3 ns
     - at most 0.281 ns (gated)
     - at most 0.249 ns (gated)
     - m7-clocks, lp-clocks
   * - Scan
     - every flop chained but stated exceptions
     - 6,481 of 6,481 in 24 chains, none of them with a capture register at an end
     - 6,502 of 6,502 in 24 chains
     - m7-scan, m7-chain-ends, lp-scan
   * - Memory BIST of the final netlist
     - every macro passes
     - 7 of 7 in 20,485 cycles
     - 14 of 14 in 10,245 cycles
     - m7-bist, lp-bist
   * - Spare clusters, reach in both domains and area
     - 150 um, at most 3%
     - 145.92 um band, 146.94 um switched, 2.08%
     - 146.76 um band, 146.94 um switched, 2.49%
     - m7-spares, lp-spares
   * - Cells after synthesis
     - ceiling 62,000
     - 33,171
     - 34,178
     - sign-off size
   * - Tone period, tone latency, symbol of 512 tones
     - 19, 64, 14,687 cycles
     - 18, 57, 9,243
     - the same
     - sign-off goals
   * - Line and branch coverage, mutants caught (all, control)
     - 90%, 90%, 85% of 30, 70% of 20
     - 99.9%, 98.4%, 96.7%, 85%
     - 99.2%, 97.7%, 96.7%, 90%
     - sign-off coverage, mutants
   * - Final netlist against the patched RTL, scan_mode free
     - equal
     - equal
     - equal
     - m7-equivalence, lp-equivalence
   * - Isolation (104 clamps), hold screen and four-state checks
     - as release 2.0
     - check-iso, cases A to F, screen and no unknown control output pass
     - the same
     - m7-iso, m7-iso-scan, m7-hold-screen, m7-xctrl and the lp ones
   * - Hand-off views read back
     - each view agrees with the layout
     - abstract, 12 models within 42.2 ps of the layout's timing, power intent (104 clamps), netlist and STIL (1,032 patterns, 297,063 cycles) pass
     - the same, models within 42.6 ps, STIL 1,856 patterns, 535,412 cycles
     - m7-test-check-views, lp-test-check-views
   * - Supply current density, every wire piece and via array of VDD, VDD_SW and VSS
     - the kit's limits (105 C)
     - worst 0.478 (VSS rail, Metal1)
     - worst 0.495 (VSS rail, Metal1)
     - m7-fill-em, lp-fill-em
   * - Clock and signal current density, every segment and via
     - the kit's limits (105 C)
     - worst 0.144 (a clock leaf's Via4)
     - worst 0.161 (a clock net's Via4)
     - m7-fill-em, lp-fill-em

The targets of the manufacturing test and of the capture mode are listed
below.

.. list-table:: Targets of the manufacturing test of releases 3.3 and 2.3 (run 19)
   :header-rows: 1
   :widths: 30 18 22 22 12

   * - Target
     - Limit
     - Release 3.3 (run 19)
     - Release 2.3 (run 19)
     - Check
   * - Test coverage of the collapsed stuck-at faults, the logic around the macros included
     - 95% or more
     - 96.474% (uncollapsed 96.640%)
     - 95.601% (95.353%)
     - m7-test-atpg, lp-test-atpg
   * - Fault coverage, collapsed
     - given
     - 91.038%
     - 89.591%
     - the same
   * - Faults, uncollapsed and collapsed
     - both counted
     - 296,928 and 206,030
     - 313,610 and 213,421
     - the same
   * - Chain test with the patterns' loads
     - every scan-path fault but those proved redundant or behind read data
     - met but for 5 collapsed faults (pending list below); 1,306 possibly detected behind read data
     - met but for 5 (pending); 1,231 possibly detected
     - the same
   * - Patterns in each set, scan test time at 25 MHz
     - 3,000 at most, 40 ms
     - 1,032, 11.89 ms
     - 1,856, 21.43 ms
     - the same
   * - Patterns simulated on the final netlist
     - every compare agrees
     - 6,543,952 compares, 0 miscompares; with slow and fast delays 134,548 each, 0
     - 11,843,317 compares, 0 miscompares; 135,053 each, 0
     - m7-test-patsim, -patsim-sdf
   * - Detected faults forced in simulation
     - each fails a compare
     - 200 of 200 fail a compare
     - 200 of 200
     - m7-test-inject, lp-test-inject
   * - Redundant faults proved by the equivalence tool
     - 30 or more
     - 30 of 30
     - 30 of 30
     - m7-test-proofs, lp-test-proofs
   * - Capture setup, slow corner; hold, fast corner
     - 40 ns; no negative slack
     - +14.584 ns; +0.090 ns
     - +15.324 ns; +0.132 ns
     - sign-off slack

4.4 Open items and weaknesses
-----------------------------

The chain-test target stays pending for both releases, as for releases 2.2
and 3.2: five collapsed faults in each that can change shifting are
detected by neither flush nor by the patterns' loads. The macros stay black
boxes to the ATPG, with the same classes of undetected faults as in section
5.4. The filled levels' slack is bounded by the own timing check only:
release 3.3's shift hold reads +0.005 ns at scan_out[20] with the fill
grounded on the kit's Liberty, and +0.036 ns on the sign-off's. Release
3.3's capture offset stands 81 ps under its window's top. The input port's
hold is decided from registers and may take a cycle more than needed, and in
traffic that mixes cut and stalled tones two tones sent back to back can be
taken up to 19 cycles apart, while every latency stays within 64 cycles.
Mutant 97 of both draws is caught only by the status-take bench and mutant
98 of release 3.3's only by the pin bench, both outside the sign-off
(Sesia-VEC verification plan, section 12). The supply's worst items stand
at 0.495 (release 2.3) and 0.478 (release 3.3) of the kit's current-density
limits at 105 C, closer than releases 2.1 and 3.1 (0.448 and 0.428).

5. Releases 3.2 and 2.2, test views of the tapeout databases
============================================================

5.1 Change
----------

Releases 3.2 and 2.2 are the databases of releases 3.1 and 2.1, with nothing
changed, signed off with scan capture as a fourth timing mode and handed off
with the stuck-at test of their logic (Sesia-VEC implementation
specification, section 18). Their cells, wiring, fill, ports, pins, outline,
function and every other limit are those of releases 3.1 and 2.1. Their
levels are sesia_vec_m7_test and sesia_vec_lp_test, whose locked limits are
the tapeout databases' with the 25 MHz clock and port rows binding in
capture as well as in shift.

The project's own ATPG (atpg/) reads each final netlist and the kit's
Liberty, and writes the chain tests, the stuck-at patterns, the reset
patterns and the isolated set. Release 3.2 reaches 96.465% test coverage of
its collapsed faults with 996 patterns and release 2.2 95.609% with
1,681, against the target of 95%, in 11.44 ms and 19.41 ms at 25 MHz.
The patterns are handed off in STIL with a chain description and a fault
report.

5.2 Build and sign-off
----------------------

The configurations are signoff/sesia_vec_m7_test.toml and
signoff/sesia_vec_lp_test.toml. Each adds the mode capture
(constraints/capture.sdc) to the filled release's configuration and keeps
every metal and via layer of release 3.0's or 2.0's final DEF frozen but the
fill, with the filled release's netlist, placement, base layers, clock tree,
ports, pins, pin order and outline. ``make m7-test-atpg`` writes the
patterns, ``make m7-test-own`` runs release 3.1's own checks, the ATPG at
its coverage target, the pattern simulation without and with delays, the
fault injection and the redundancy proofs, ``make m7-test-views
m7-test-check-views`` builds and reads back the views, and ``make
m7-test-release`` runs all of them with the whole sign-off and the release
bars. The lp-test targets do the same for release 2.2. CI runs both levels'
lock and description checks and the ATPG's own tests (``make ci-m7-test``,
``ci-lp-test``, ``atpg-test``).

The review of the plan found that the 0011 flush misses scan enables stuck
at 0 whose flop's functional input repeats its period (DR-88), that the
coverage had half a point of margin (DR-89), and that reset patterns
(DR-90), the spares' classes (DR-91), the isolated set (DR-93) and the
isolation hold simulated as a flop (DR-94) reach faults that the plan left.
The ATPG takes all of them.

Run 18 made both releases from one clean checkout. Stage 1, on a clone of
e046c39, rebuilt releases 1.0 to 3.1 to the final files of runs 9 to 17 and
ran the whole sign-off of each level (SIGNOFF PASS, 31 passed, DRC with the
density and extra rules), the views with their read-back checks (none failed)
and the release bars (SIGNOFF PASS). Stage 2 moved the same checkout to the
release commit 492fd1f, whose sign-off inputs are those of e046c39, and ran
``make lp-test-own`` and ``make m7-test-own`` and the test views: lp-test-own
and m7-test-own 0 of 6 steps failed (2,438 s and 2,123 s side by side), and
the views of both with their read-back checks (check-views: 0 failed, the STIL
files read back equal to the pattern sets). The patterns, fault lists and STIL
files equal the working build's byte for byte. The databases are those of
releases 3.1 and 2.1: final DEF e64485a5bc3a77bc and 254c4ccf26ba9864, GDS
5cd0b96c803ab45f and 37c2dc559b3681ee, netlists 89b40aa9ef5741c0 and
eaa9d84b214253e7.

5.3 Targets and results
-----------------------

The table gives the targets of the manufacturing test and of the capture
mode, with the figures of run 18. Every other target reads as release 3.1's
and 2.1's in sections 6.3 and 7.3, since the databases are the same.

.. table:: Targets of releases 3.2 and 2.2 (run 18)

   ==================================== ========================== ============================================ ==========================
   Target                               Limit                      Measured                                     Check
   ==================================== ========================== ============================================ ==========================
   Test coverage of the collapsed       95% or more                96.465% (3.2), 95.609% (2.2)                 m7-test-atpg, lp-test-atpg
   stuck-at faults
   Test coverage, uncollapsed           given                      96.566%, 95.340%                             the same
   Fault coverage, collapsed and        given                      91.021% and 92.373%, 89.570% and 90.657%     the same
   uncollapsed
   Chain test with the patterns' loads  every scan-path fault but  met but for 5 collapsed faults in each       the ATPG's chain-test and
                                        those proved redundant or  release; 1,199 and 1,272 possibly detected   load simulation
                                        behind read data           behind read data
   Patterns in each set                 3,000 at most              996 (3.2), 1,681 (2.2), all sets             the ATPG
   Scan test time at 25 MHz             40 ms at most              11.44 ms, 19.41 ms                           the ATPG
   Patterns in simulation of the final  every compare agrees       10,727,165 (2.2) and 6,299,488 (3.2)         -test-patsim,
   netlist                                                         compares, 0 miscompares; with the slow and   -test-patsim-sdf
                                                                   fast delays 134,372 and 133,803 each, 0
   Detected faults forced in simulation every one fails a compare  200 of 200 detected in each release          -test-inject
   Redundant faults proved by the       30 or more                 30 of 30 in each release                     -test-proofs
   equivalence tool
   Capture setup, slow corner           40 ns                      +16.028 ns (3.2), +15.699 ns (2.2)           sign-off slack
   Capture hold, fast corner            no negative slack          +0.091 ns, +0.058 ns                         sign-off slack
   Every other limit                    as release 3.1 or 2.1      the same; whole sign-off and release bars    the whole sign-off
                                                                   SIGNOFF PASS
   ==================================== ========================== ============================================ ==========================

The fault classes of both releases are listed below, collapsed and
uncollapsed.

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

Test coverage by unit, collapsed, is listed below. The store holds the
logic around the macros, whose read data is unknown to the ATPG and whose
inputs it does not observe.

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

5.4 Open items and weaknesses
-----------------------------

The macros are black boxes to the ATPG, so the logic that feeds only macro
inputs (2,374 collapsed faults in release 3.2, 4,142 in 2.2) and the capture_q
flops behind the read data stay ATPG-untestable or possibly detected, and
neither macro write-and-read patterns nor a fault simulation of the memory
BIST was made, since the coverage met its target without them. Five collapsed
faults in each release that can change shifting are detected neither by the
two flushes nor by the patterns' loads. At-speed test is not planned, since
the block has no clock controller to launch and capture at 117.5 MHz.
scan_en's own transitions are timed in no mode, and the reset patterns'
changes of scan_mode are untimed, with a stopped cycle after each. The SDF
runs take the chain tests and 20 patterns, with the macros untimed. The ATPG
starts its simulation of the first flush with the chained flops unknown and
loses correlation through an exclusive-or, so on its own tests it leaves four
detectable scan enables possibly detected and credits two at a later pattern;
the second flush's LFSR from a seed of 1 holds few ones in its first bits. The
isolation-hold screen earns no ATPG credit.

6. Release 3.1, tapeout database of release 3.0
===============================================

6.1 Change
----------

Release 3.1 is release 3.0's routed layout with release 2.1's metal and
front-end fill, held to the kit's density rules, and signed off with the
1024x64 macros' counted reads and writes in the power and IR checks
(Sesia-VEC implementation specification, section 17). Its cells, wiring,
ports, pins, outline and function are release 3.0's, and so is every limit
but the density rules, which its locked limits add. It is the derivative's
database that goes to the chip.

Release 2.1's fill stage and rules serve the derivative unchanged. Release
3.0's unfilled GDS failed 12 density rules with 48 markers, and after fill
every layer lies within its bounds, globally and in every 800 um window.
The project's electromigration check, new with this release, judges every
supply, clock and signal wire and via against the kit's current limits on
releases 2.1 and 3.1, and both pass with every item under 0.45 of its limit.

.. figure:: images/m7_fill.png
   :width: 90%

   Release 3.1's filled layout, drawn by ``make m7-fill-picture`` from the
   working build of run 17 (final DEF e64485a5bc3a77bc). TopMetal2 fill is
   orange over the light blue Metal5 fill, the TopMetal2 straps and supply
   taps are red, and the seven macros are outlined.

.. figure:: images/m7_fill_corner.png
   :width: 60%

   The north-east corner of macro g_bank[0] at (794.56, 504.00 um), 80 um
   across, drawn by the same command, with the Activ filler dark green in
   the macro's halo.

6.2 Build and sign-off
----------------------

The configuration is signoff/sesia_vec_m7_fill.toml with the locked limits of
that name, which keeps release 3.0's netlist, placement, base layers, clock
tree, ports, pins, pin order and outline frozen against release 3.0's final
DEF, and charges each 1024x64 2.075 mW by [power] macro_mw. ``make
m7-fill-final`` fills release 3.0's routed database (``make m7-final``),
``make m7-fill-signoff`` runs the whole sign-off and the own checks (``make
m7-fill-own``), ``make m7-fill-views m7-fill-check-views`` builds and reads
back the views, and ``make m7-fill-release`` runs all of them and the
release bars. ``make m7-fill-picture`` draws the layout, and ``make
m7-fill-em-picture`` the current density of VDD_SW. CI runs the level's
lock and description (``make ci-m7-fill``). The electromigration check is
``make lp-fill-em`` and ``make m7-fill-em``, a step of each release's own
checks.

The review of the plan found the database's estimated layer resistances
(DR-76) and the rail currents that the layout tool's solver lumps at grid
nodes (DR-77), and the check sets the kit's resistances, adds the rail
currents, and judges the sign-off IR run's solution beside the layout
tool's (DR-78).

Run 17 made the release from a clean checkout of 19ae30d. It built releases
1.0 to 3.0, 2.1 and 3.1 to their final files, and ``make m7-fill-release``
ran the whole sign-off (SIGNOFF PASS) with the own checks (6 of 6 steps), the
views of the filled layout with their read-back checks (none failed), and the
release bars on signoff/sesia_vec_m7_fill.toml (SIGNOFF PASS). ``make
lp-fill-release`` in the same checkout passed release 2.1 again, with the
electromigration check among its own checks. Releases 1.0 to 3.0 and 2.1
rebuilt to the final files of runs 9 to 16. Release 3.1's final DEF and GDS
are e64485a5bc3a77bc and 5cd0b96c803ab45f, and its netlist is release 3.0's,
89b40aa9ef5741c0.

6.3 Targets and results
-----------------------

The table gives the targets that fill, the counted macro power and the
electromigration check can move, with the figures of run 17's release run.
Every other target reads as release 3.0's in section 8.3, since the cells and
wiring are the same. Everything in the table is signed off but the timing
with the fill and the electromigration rows, which are the project's own
checks.

.. table:: Targets of release 3.1 (run 17)

   ======================================================== ============================ ========================================== ========================
   Target                                                   Limit                        Measured                                   Check
   ======================================================== ============================ ========================================== ========================
   Global density, Activ, GatPoly                           35 to 55%, 15% or more       35.64%, 21.45%                             sign-off drc (density)
   Global density, Metal1 to Metal5                         35 to 60%                    37.14, 38.55, 37.34, 43.60, 43.54%         sign-off drc (density)
   Global density, TopMetal1 and TopMetal2                  25 to 70%                    44.24%, 44.44%                             sign-off drc (density)
   Density in every 800 um window, Activ and Metal1 to      25 to 65%, 25 to 75%         lowest 34.15% (Activ), 26.27% (Metal3)     sign-off drc (density)
   Metal5
   Power at the peak window, macros by counted accesses     at most 85 mW                73.24 mW (58.72 mW in release 3.0)         sign-off power and goals
   Static IR drop at the peak window                        1.6% on each rail            VDD 0.50%, VDD_SW 0.89%, VSS 0.80%         sign-off ir
   clk setup, slow corner, extracted, func, func_off, shift 8.5106 ns, 40 ns in shift    WNS +0.423, +0.781, +16.028 ns, TNS 0      sign-off slack
   Hold, slow, typical and fast corners, every mode         no negative slack            worst +0.087 ns (func_off, fast)           sign-off slack
   The same with the fill grounded, and bounded             no negative slack            bounded: setup +0.412 ns, hold +0.039 ns   m7-fill-timing
                                                                                         on the sign-off's Liberty, +0.135 and
                                                                                         +0.010 ns on the kit's
   Supply current density, every piece and via array        the kit's limits (105 C)     worst 0.428 (VSS rail); 0.448 in 2.1       m7-fill-em, lp-fill-em
   Clock and signal current density, every segment and via  the kit's limits (105 C)     worst 0.144; 0.296 in 2.1                  m7-fill-em, lp-fill-em
   DRC, LVS, antennas, router checks                        none                         0 (density and extra rules included),      sign-off drc, lvs,
                                                                                         clean, 0, 0                                antenna, routing
   Cells, placement, clock tree, ports, pins, outline       release 3.0's                0 changes; wiring byte-equal               sign-off frozen,
                                                                                                                                    m7-fill-unchanged
   TopMetal2 fill beside the straps                         5 um                         5.000 um, fill 3.000 um apart              m7-fill-tm2
   Hand-off views read back                                 each view agrees with the    abstract, 9 models, power intent and       m7-fill-check-views
                                                            layout                       netlist pass
   ======================================================== ============================ ========================================== ========================

6.4 Open items and weaknesses
-----------------------------

The sign-off's extraction does not see the fill, so its slack is release
3.0's, and the project's timing check bounds the fill's effect on the layout
tool's extraction. On the kit's Liberty the bounded shift hold at scan_out[19]
is +0.010 ns at the fast corner. Crosstalk through the fill is not analysed.
The electromigration limits are the kit's for 105 C, while the slow corner is
at 125 C, for which the kit gives no figure. The check judges parallel pieces
of one strap one by one, bounds a signal net's downstream capacitance by the
whole net's, and leaves out peak and rms current and self-heating. Its bad
input needs a limit scale, since no single narrowing of the grid fails at
the full limits. The release bars leave out the kit's extra DRC rules for a
block of over 10,000 cells, and the whole sign-off ran them. Release 3.0's own
checks that read only the netlist were not run again. Glitch power is left
out.

7. Release 2.1, tapeout database of release 2.0
===============================================

7.1 Change
----------

Release 2.1 is release 2.0's routed layout with metal and front-end fill,
held to the kit's density rules, and signed off with the macros' counted
reads and writes in the power and IR checks (Sesia-VEC implementation
specification, section 16). Its cells, wiring, ports, pins, outline and
function are release 2.0's, and so is every limit but the density rules,
which its locked limits add. It is the database that goes to the chip.

The fill stage (flow/fill.tcl) runs on any release's routed database. The
layout tool fills Metal1 to TopMetal2 with squares into the database, with
the rules of respin/fill/metal_fill.json, and the GDS merge then adds Activ
filler outside every cell, which the layout tool cannot draw. GatPoly needs
no fill. Release 2.0's unfilled GDS met none of the global density rules but
GatPoly's, and its Metal2 to Metal5 windows over the center column and on
Metal5 everywhere fell under 25%. After fill every layer lies within its
bounds, globally and in every 800 um window.

.. figure:: images/lp_fill.png
   :width: 90%

   Release 2.1's filled layout, drawn by ``make lp-fill-picture`` from the
   working build of run 16 (final DEF 254c4ccf26ba9864). TopMetal2 fill is
   orange over the light blue Metal5 fill, the TopMetal2 straps and supply
   taps are red, and the Activ filler is black, in the macros' halos and
   along the die edge.

.. figure:: images/lp_fill_corner.png
   :width: 60%

   The north-east corner of macro g_bank[0] at (794.56, 384.12 um), 80 um
   across, where a TopMetal2 strap of VDD_SW passes (red), drawn by the same
   command. Activ of the macro and the cells is light green, Metal4 fill
   purple, Metal5 straps and fill blue, TopMetal2 fill orange, 5 um clear of
   the strap, and the Activ filler dark green in the macro's halo.

7.2 Build and sign-off
----------------------

The configuration is signoff/sesia_vec_lp_fill.toml with the locked limits of
that name, which keeps release 2.0's netlist, placement, base layers, clock
tree, ports, pins, pin order and outline frozen against release 2.0's final
DEF. ``make lp-fill-final`` fills release 2.0's routed database (``make
lp-final``), ``make lp-fill-signoff`` runs the whole sign-off and the own
checks (``make lp-fill-own``), ``make lp-fill-views lp-fill-check-views``
builds and reads back the views, and ``make lp-fill-release`` runs all of
them and the release bars. ``make lp-fill-picture`` draws the layout. CI
runs the level's lock and description (``make ci-lp-fill``).

Release 2.0's unfilled GDS, judged by the same configuration with
``-D layout=build/lp``, failed the DRC on 43 density markers and nothing
else (the record of run 16, section 2). The review of the plan found the
planned Metal2 and Metal3 fill too sparse (DR-69) and the Activ decap step
unsound (DR-70), and both were fixed before the fill stage was committed. On
the filled layout the sign-off counts the fill as one rerouted net, which a
copy of release 2.0's DEF with its TopMetal2 fill alone showed, so that goal
is one, and the own check of the DEF holds every net's wiring byte for byte.

Run 16 made the release from a clean checkout of 40811fd. ``make
lp-fill-release`` built releases 1.0 to 1.3 and 2.0 to their final files,
filled release 2.0's layout, and ran the whole sign-off (SIGNOFF PASS) with
the own checks (5 of 5 steps), the views of the filled layout with their
read-back checks (none failed), and the release bars on
signoff/sesia_vec_lp_fill.toml (SIGNOFF PASS). A second clean checkout of
40811fd built releases 1.0 to 3.0 to the final files of runs 9 to 15.
Release 2.1's final DEF and GDS are 254c4ccf26ba9864 and 37c2dc559b3681ee,
and its netlist is release 2.0's, eaa9d84b214253e7.

7.3 Targets and results
-----------------------

The table gives the targets that fill and the counted macro power can move,
with the figure of run 16's release run on a clean checkout of 40811fd.
Every other target reads as release 2.0's in section 9.3, since the cells and
wiring are the same. Everything in the table is signed off.

.. table:: Targets of release 2.1 (run 16)

   ======================================================== ============================ ========================================== ========================
   Target                                                   Limit                        Measured                                   Check
   ======================================================== ============================ ========================================== ========================
   Global density, Activ, GatPoly                           35 to 55%, 15% or more       36.18%, 21.12%                             sign-off drc (density)
   Global density, Metal1 to Metal5                         35 to 60%                    37.45, 38.20, 36.08, 43.45, 42.21%         sign-off drc (density)
   Global density, TopMetal1 and TopMetal2                  25 to 70%                    44.19%, 44.69%                             sign-off drc (density)
   Density in every 800 um window, Activ and Metal1 to      25 to 65%, 25 to 75%         lowest 35.49% (Activ), 26.40% (Metal3)     sign-off drc (density)
   Metal5
   Power at the peak window, macros by counted accesses     at most 85 mW                68.11 mW (56.06 mW in release 2.0)         sign-off power and goals
   Static IR drop at the peak window                        1.6% on each rail            VDD 0.51%, VDD_SW 0.76%, VSS 0.75%         sign-off ir
   clk setup, slow corner, extracted, func, func_off, shift 8.5106 ns, 40 ns in shift    WNS +0.642, +0.642, +15.699 ns, TNS 0      sign-off slack
   Hold, slow, typical and fast corners, every mode         no negative slack            worst +0.058 ns (fast)                     sign-off slack
   The same with the fill grounded, and bounded             no negative slack            bounded: setup +0.495 ns, hold +0.046 ns   lp-fill-timing
                                                                                         on the sign-off's Liberty, +0.388 and
                                                                                         +0.031 ns on the kit's
   DRC, LVS, antennas, router checks                        none                         0 (density and extra rules included),      sign-off drc, lvs,
                                                                                         clean, 0, 0                                antenna, routing
   Cells, placement, clock tree, ports, pins, outline       release 2.0's                0 changes; wiring byte-equal               sign-off frozen,
                                                                                                                                    lp-fill-unchanged
   TopMetal2 fill beside the straps                         5 um                         5.000 um, fill 3.000 um apart              lp-fill-tm2
   Hand-off views read back                                 each view agrees with the    abstract, 9 models, power intent and       lp-fill-check-views
                                                            layout                       netlist pass
   ======================================================== ============================ ========================================== ========================

7.4 Open items and weaknesses
-----------------------------

The sign-off's extraction does not see the fill, so its slack is release
2.0's. The project's own timing check bounds the fill's effect, with every
fill shape grounded and with unfilled early and grounded late parasitics, on
the layout tool's extraction (Sesia-VEC implementation specification,
section 16.5). Crosstalk between nets through the fill is not analysed. Metal3's
lowest window (26.40%) stands close to its 25%, over the center column. The
release bars leave out the kit's extra DRC rules for a block of over 10,000
cells, and the whole sign-off ran them. Release 2.0's own checks that read
only the netlist were not run again, since the filled netlist and DEF are
held to release 2.0's. Glitch power is left out. The electromigration
check added with release 3.1 passes on release 2.1 (worst item 0.448 of its
limit, a VDD rail, run 17), and lp-fill-own now runs it as a step.

Run 16's record first gave the shift setup slack as +16.104 ns (slow),
+17.190 and +17.792 ns, and set it against release 2.0's +15.700 ns as a
change not traced. Both were read from the same sign-off items: the first
figures are the item for paths into registers (sym_out_ready to
u_out_merge.port_data_q[41]), and release 2.0's are the sign-off's shift
setup figure, the worse of that item and the item for paths to output ports
(u_power_ctrl.u_iso_hold to scan_out[0], +15.699 ns). Both runs' reports give
both items equal to the last digit, with the same sign-off version (1.6d),
SDC, port references and clock arrivals. Release 2.1's shift setup slack is
+15.699, +16.970 and +17.675 ns, as release 2.0's, and run 16's record says
so (its section 8). Release 2.0's +15.700 ns is 15.699467 ns rounded twice.

8. Release 3.0, seven-macro derivative
======================================

8.1 Change
----------

Release 3.0 is release 2.0 with its coefficient store in seven
RM_IHPSG13_1P_1024x64_c2_bm_bist macros in place of fourteen 512x64, two
coefficient slices to a macro (Sesia-VEC implementation specification,
section 15). It has release 2.0's function, ports, pin order on each edge,
clocks and limits at 117.5 MHz, on a die of 3,457,441 um2, 10.5% smaller
than release 2.0's. It draws 58.7 mW at the peak window (73.2 mW with the
macros charged by counted accesses) against 56.1 mW.

Its sources are release 2.0's with one more patch (derivative/m7/rtl.patch),
which ``make m7-src`` applies to a copy under build/m7/src. The patch puts
the larger macro behind the wrapper sram_1024x64. Each macro is read twice a
tone, the low half at rd_go and the high half in the next cycle, into capture
words of its own behind clock gates of their own, and no write takes either
read cycle. The write queue keeps one mark place, and BIST runs over 1024
words in 20,485 cycles. The copy's model waits 22,000 cycles after a BIST
start, so the copy's cases are written again with it.

The block is laid out anew from synthesis by the release flow with release
2.0's settings and the derivative's (derivative/m7/settings.tcl), which the
flow takes by variable, so releases 1.0 to 2.0 rebuild unchanged. Banks 0 to
3 stand in a west column and banks 4 to 6 in an east column, where banks 4
and 5 read into an open area beside the center column. The 1024x64's read is
0.86 ns slower at the slow corner, so the 896 capture registers are clocked
0.30 to 0.50 ns late there by two delay cells behind each of the 14 capture
gates, and none of them starts or ends a scan chain (design review, DR-66).

.. figure:: images/m7.png
   :width: 90%

   Release 3.0's final layout, drawn by ``make m7-picture`` from the working
   build of run 15 (final DEF aea80178ac457cef). The seven macros are grey,
   four in the west column and three in the east one. The 58 register-group
   clock gates are red, the canceller's clock gate is black in the band, and
   the spare clusters are green in the switched region and blue in the band.

8.2 Build and sign-off
----------------------

The configuration is signoff/sesia_vec_m7.toml with the locked limits of
that name (die area at most 3,520,000 um2, aspect ratio 1.2 to 1.4, 85 mW,
1.6% static IR drop), which keeps release 2.0's ports and pin order frozen.
``make m7-final`` lays the patched sources out, ``make m7-signoff`` runs the
whole sign-off and the derivative's own checks (``make m7-own``, with ``make
m7-power`` for the counted power and the gates), ``make m7-views
m7-check-views`` builds and reads back the views, and ``make m7-release``
runs all of them and the release bars. ``make m7-picture`` draws the gates
and spares, and ``make m7-queue-proof`` proves the write queue's invariant
outside the sign-off and CI. CI runs the derivative's lock, design and bench
checks and its flow through global placement (``make ci-m7``).

On the layout of commit 3f002b9 the whole sign-off of run 15's working build
passed every check but its record, since runs/signoff.csv had no row of the
level yet, and the own checks passed. The views' port read-back then failed
on five scan inputs, whose port buffers stood far from their pins, and on
tx_rst_n, whose arc ran from a txclk pin that drove a long wire. Commit
96b9550 moves those buffers into the band beside their pins and gives txclk
a root there, and the release commit 0373b57 records the figures of that
final layout.

Run 15 made the release from a clean checkout of 0373b57. ``make
m7-release`` built release 2.0's final files and the derivative's, and ran
the whole sign-off (SIGNOFF PASS) with the derivative's own checks (14 of 14
steps), the views of its layout with their read-back checks (none failed),
and the release bars on signoff/sesia_vec_m7.toml (SIGNOFF PASS). A second
clean checkout of 0373b57 built releases 1.0 to 2.0 to the final files of
runs 9 to 14. Release 3.0's final DEF, netlist and GDS are aea80178ac457cef,
89b40aa9ef5741c0 and 60598a23edafac97.

8.3 Targets and results
-----------------------

The table gives each target of release 3.0 with the figure of run 15's
release run on a clean checkout of 0373b57, whose sign-off figures equal the
recording run's on the working build, and the check that measured it. Targets that
the derivative shares with release 2.0 and that read the same (throughput
and latency in cycles, the isolation and four-state checks) are in section
9.3.

.. table:: Targets of release 3.0 (run 15)

   ======================================================== ============================ ========================================== ========================
   Target                                                   Limit                        Measured                                   Check
   ======================================================== ============================ ========================================== ========================
   Die area, aspect ratio                                   at most 3,520,000 um2, 1.2   3,457,441 um2 (2,037.12 x 1,697.22 um),    sign-off goals,
                                                            to 1.4                       1.2003                                     m7-floorplan
   Utilization of the core less macros and halos            52% within one point         51.9%                                      m7-floorplan
   Power at the peak window of the locked workload          at most 85 mW                58.72 mW (56.06 mW for release 2.0)        sign-off power and goals
   Power with the macros charged by counted accesses        at most 85 mW                73.24 mW                                   m7-power
   clk setup, slow corner, extracted, func, func_off, shift 8.5106 ns, 40 ns in shift    WNS +0.423, +0.781, +16.028 ns, TNS 0      sign-off slack
   Hold, slow, typical and fast corners, every mode         no negative slack            worst +0.087 ns (func_off, fast)           sign-off slack
   Static IR drop at the peak window                        1.6% on each rail            VDD 0.50%, VDD_SW 0.69%, VSS 0.72%         sign-off ir
   DRC, LVS, antennas, router checks                        none                         0 (extra rules included), clean, 0, 0      sign-off drc, lvs,
                                                                                                                                    antenna, routing
   Ports and pin order of release 2.0                       unchanged                    0 changes, 707 signal pins on their edges  sign-off frozen,
                                                                                         and layers                                 m7-floorplan
   Capture clock offset, slow and fast corners              0.30 to 0.50 ns, 0.12 to     +0.476 ns, +0.193 ns                       m7-clocks
                                                            0.22 ns
   Clock slew at every tree pin, gates and delay cells      150 ps                       133.1 ps, 64.9 ps at the slow and fast     m7-clocks
   included                                                                              corners
   Skew by group, slow corner                               0.3 ns                       at most 0.211 ns (registers behind the     m7-clocks
                                                                                         group gates), 0.160 ns (capture group)
   Scan                                                     every flop chained but       6,476 of 6,476 in 24 chains, no capture    m7-scan, m7-chain-ends
                                                            stated exceptions            register at a chain end, the isolation
                                                                                         hold alone outside
   Memory BIST of the final netlist                         every macro passes           7 of 7, 20,485 cycles                      m7-bist
   Spare clusters, reach in both domains and area           150 um, at most 3%           144.66 um band, 146.94 um switched, 2.07%  m7-spares
                                                                                         (24 and 64 clusters)
   Cells after synthesis                                    ceiling 62,000               33,158 (34,177 for release 2.0)            sign-off size
   Line and branch coverage                                 90%, 90%                     99.9%, 98.3%                               sign-off coverage
   Mutants caught, all and control                          85% of 30, 70% of 20         96.7%, 90%                                 sign-off mutants
   Final netlist against the patched RTL, scan_mode free    equal                        equal                                      m7-equivalence
   Hand-off views read back                                 each view agrees with the    abstract, 9 models, power intent and       m7-check-views
                                                            layout                       netlist pass
   ======================================================== ============================ ========================================== ========================

8.4 Open items and weaknesses
-----------------------------

The outline stands at an aspect ratio of 1.2003, the locked minimum, against
a rectangle about 1.3 times as wide as tall. At 52% and 1.3 the die would be
about 1,631 um tall, which leaves about 2 x 12.7 rows for the west column's
two channels against the 2 x 19 rows that their nearly 300 nets need. This
is the release's open item (the record of run 15, section 6).

The power run charges the macros from independent pin duties, 14.5 mW below
their counted accesses, so the signed-off 58.72 mW is below the count-based
73.24 mW. Both meet 85 mW, and m7-power holds the counted total. VDD_SW's
drop at the counted power was estimated at about 0.97% and not run
(Sesia-VEC integration notes, section 16.4). Glitch power is left out.

The capture offset stands 24 ps under its window's top at the slow corner and
27 ps under it at the fast one, and the read into the capture registers has
+0.423 ns of setup slack. The clock arrives 0.32 ns later than release 2.0's
at the slow corner (mean 2.202 ns), 0.072 ns of it from the offset, so the
timing models differ from release 2.0's in every clocked arc (Sesia-VEC
integration notes, section 16.3). The flow repairs hold in func only, and
shift hold reads +0.023 ns at the fast corner on the flow's extraction, with
scan_out[19] the worst end, which reads +0.140 ns at sign-off.

Three mutants of the draw survive that no port shows (Sesia-VEC verification
plan, section 8.4). Mutants 20 and 100 are release 2.0's survivors, whose
proofs pass on both releases' RTL, and mutant 96 is caught by the pin bench
m7_pins_tb, which is not a sign-off bench. The BIST fault of DR-67 also runs
only in that bench. The write queue's ordering logic never acts, which ``make
m7-queue-proof`` proves (DR-68). Its covers show that a pulse on pc_iso_en
without pc_rst_n can leave a partly received tone in release 3.0's
canceller, which releases 2.3 and 3.3 mend (section 4). The density rules of
the DRC deck were not run.

9. Release 2.0, low-power respin
================================

9.1 Change
----------

Release 2.0 is release 1.3 at lower power (Sesia-VEC implementation
specification, section 14). It has the same function, clocks, outline, pins
and pin order at 117.5 MHz, so it is pin-compatible with release 1.3, and
draws 56.1 mW at the peak window (68.1 mW with the macros charged by counted
accesses) against 97.8 mW.

Its sources are release 1.3's with one more patch (respin/lp/rtl.patch),
which ``make lp-src`` applies to a copy under build/lp/src. The patch adds
58 kit clock gates through the clock_gate wrapper, on the capture and pass-2
words of each bank, the beats, passes and lines of the tone registers and
the 16 rows of the output buffer, with scan_en as their test enable. Each
bank's write select drives its own A_WEN and gates its write data and mask,
and the isolation select is the kit's multiplexer.

The block is laid out anew from synthesis by the release flow with the
respin's settings (respin/lp/settings.tcl). The flow takes them by variable,
so releases 1.0 to 1.4 rebuild unchanged. The isolation hold stays out of
every chain as a stated exception, and a scan test step screens it (design
review, DR-45 and DR-46).

.. figure:: images/lp.png
   :width: 90%

   Release 2.0's final layout, drawn by ``make lp-picture`` from the working
   build of run 14 (final DEF adf9d844a5666367). The 58 register-group clock
   gates are red, in the center column beside the tone registers and the
   output buffer, and at the macro channels' mouths. The canceller's clock
   gate is black in the band, and the spare clusters are green in the
   switched region and blue in the band.

9.2 Build and sign-off
----------------------

The configuration is signoff/sesia_vec_lp.toml with the locked limits of
that name, which keeps release 1.3's ports, pins, pin order and outline
frozen. ``make lp-final`` lays the patched sources out, ``make lp-signoff``
runs the whole sign-off and the respin's own checks (``make lp-own``, with
``make lp-power`` for the counted power and the gates), ``make lp-views
lp-check-views`` builds and reads back the views, and ``make lp-release``
runs all of them and the release bars. ``make lp-picture`` draws the gates
and spares.

Run 14 built all six releases from a clean checkout of decb1e7. ``make
lp-release`` ran the respin's whole sign-off (SIGNOFF PASS) with the
project's own checks, the views of its layout with their read-back checks,
and the release bars on signoff/sesia_vec_lp.toml (SIGNOFF PASS). The final
DEF, netlist and GDS of releases 1.0 to 1.4 equalled those of runs 9 to 13.
Release 2.0's final DEF, netlist and GDS are adf9d844a5666367,
eaa9d84b214253e7 and 613cebe545509d26. The commits after decb1e7 change only
documents and run records, and add a proof of a surviving mutant (``make
lp-mark-proof``).

9.3 Targets and results
-----------------------

The table gives each target of release 2.0 with the figure of run 14's whole
sign-off, in the working build and again on the clean checkout of decb1e7
with equal figures, and the check that measured it. Targets that the respin
shares with release 1.3 and that read the same (throughput and latency in
cycles, outline, coverage) are in section 11.3. Everything in the table is
signed off.

.. table:: Targets of release 2.0 (run 14)

   ======================================================== ============================ ========================================== ========================
   Target                                                   Limit                        Measured                                   Check
   ======================================================== ============================ ========================================== ========================
   Power at the peak window of the locked workload          at most 85 mW                56.06 mW (97.80 mW for release 1.3)        sign-off power and goals
   Power with the macros charged by counted accesses        at most 85 mW                68.11 mW                                   lp-power
   clk setup, slow corner, extracted, func, func_off, shift 8.5106 ns, 40 ns in shift    WNS +0.642, +0.642, +15.700 ns, TNS 0      sign-off slack
   Hold, slow, typical and fast corners, every mode         no negative slack            worst +0.058 ns (fast, every mode)         sign-off slack
   Static IR drop at the peak window                        1.6% on each rail            VDD 0.51%, VDD_SW 0.61%, VSS 0.69%         sign-off ir
   DRC, LVS, antennas, router checks                        none                         0 (extra rules included), clean, 0, 0      sign-off drc, lvs,
                                                                                                                                    antenna, routing
   Ports, pins, pin order and outline of release 1.3        unchanged                    0 changes, and the abstract's 710 pins     sign-off frozen,
                                                                                         equal shape for shape                      lp-floorplan
   Clock slew at every tree pin, gates included             150 ps                       139.6 ps, 93.1 ps at the slow and fast     lp-clocks
                                                                                         corners (register clock pins 108.2, 48.0
                                                                                         ps)
   Skew by group, slow corner                               0.3 ns                       at most 0.160 ns (registers behind the     lp-clocks
                                                                                         group gates)
   Scan                                                     every flop chained but       6,497 of 6,497 in 24 chains, the isolation lp-scan, lp-floorplan
                                                            stated exceptions            hold alone outside with its reason, all 58
                                                                                         gates' test enables on scan_en
   Isolation hold screen                                    a hold stuck at isolation    clamps hold from the pin's fall to the     lp-hold-screen
                                                            off fails                    next edge
   Spare clusters, reach in both domains and area           150 um, at most 3%           146.76 um band, 146.94 um switched, 2.56%  lp-spares
                                                                                         (25 and 87 clusters)
   Cells after synthesis                                    ceiling 62,000               34,177 (41,609 for release 1.3)            sign-off size
   Mutants caught, all and control                          85% of 30, 70% of 20         96.7%, 90% (85% by the locked bench alone) sign-off mutants
   Final netlist against the patched RTL, scan_mode free    equal                        equal                                      lp-equivalence
   Isolation, BIST and four-state checks                    as release 1.3               check-iso and cases A to F pass, BIST of   lp-iso, lp-iso-scan,
                                                                                         all 14 macros passes, no unknown control   lp-bist, lp-xctrl
                                                                                         output
   Hand-off views read back                                 each view agrees with the    abstract, 9 models, power intent and       lp-check-views
                                                            layout                       netlist pass
   ======================================================== ============================ ========================================== ========================

9.4 Open items and weaknesses
-----------------------------

Release 2.0 has no open item. Every target of its table is met and signed
off, and nothing stands in a pending list. The weaknesses below fail no
check.

Release 2.0 is the first layout built from release 1.3's sources. It keeps
the hold flop out of the chains as a stated exception, which the floorplan
and scan checks take by name with its reason (DR-46). Its tree stage resized
the hold to sg13g2_sdfrbpq_1, and no stage after the scan stage restitches
the chains (DR-64). The hold is screened by a scan test step that the
integrator must run (Sesia-VEC implementation specification, section 14.4,
and lp-hold-screen).

The power run charges the macros from independent pin duties and credits
their writes with 0.77 mW against 7.31 mW by count, so the signed-off 56.06
mW is 12 mW below the count-based 68.11 mW. Both meet 85 mW, and lp-power
holds the counted total, each gate's pulses and each macro's write pins.
Glitch power is left out of both. VDD_SW's drop at the counted power was
estimated (about 0.83%) and not run (Sesia-VEC integration notes, section
15.3).

The registers draw 26.7 mW against about 24 mW in the plan, because the
gated output rows and tone lines still see their shared data buses toggle in
every cycle (Sesia-VEC implementation specification, section 14.7).

The clock arrives 0.21 ns later than release 1.3's at the slow corner (mean
1.883 ns), so the timing models differ from release 1.3's in every clocked
arc (Sesia-VEC integration notes, section 15). The worst tree pin and gate
pin read 139.6 and 139.0 ps, about 10 ps under the limit. A spare flop must
be hung above the group gates and one level above the leaves (DR-60).

In the mutant draw of the patched RTL, three mutants survive that no port
shows (Sesia-VEC verification plan, section 7.2). A property proof on the
scheduler and the write queue shows that the second mark place of mutant 106
is never used (``make lp-mark-proof``, part of neither the sign-off nor CI),
and mutants 20 and 98 are argued from the RTL. The sign-off's RTL check
rests 357 compare points of the lanes' products on random cycles, which the
project's own equivalence proves in full.

10. Release 1.4, 133 MHz grade
==============================

10.1 Change
-----------

Release 1.4 is the 133.3 MHz grade of the same block (Sesia-VEC
implementation specification, section 13). It is release 1.3's routed layout
closed at 7.5 ns by a timing ECO under eco/grade133/, with the same
function, outline, pins and pin order, and every other limit of the
specification.

The ECO puts a delay cell and a buffer before the clock pins of the 896
macro capture registers on each of their 129 leaf nets. They are then
clocked 0.36 ns after the rest of the canceller at the slow corner, so that
the macros' read has the cycle. The ECO also sizes up 219 cells in the
lanes, the accumulator, the output merge and the scheduler, puts a buffer on
ECO 3's long iso_n branch and adds ten hold cells. No cell was removed, no
start cell moved but resized ones, and registers keep their cells and names.
The function is release 1.3's, so the grade's sources and synthesis are
release 1.3's.

.. figure:: images/grade133.png
   :width: 90%

   Release 1.4's final layout, drawn by ``make grade133-picture`` from the
   working build of run 13, with the cells that the ECO added or resized
   marked. The clock offset cells are red (in the macro channels, next to
   the capture registers), the hold cells and the branch buffer blue and
   green, and the resized cells orange (the lanes and the accumulator in the
   upper center column).

10.2 Build and sign-off
-----------------------

The grade's constraints are in constraints/grade133/, and its configuration
is signoff/sesia_vec_133.toml with the locked limits of that name. ``make
grade133-baseline`` times release 1.3's layout at 7.5 ns by class, ``make
grade133-final`` runs the ECO's stages, and ``make grade133-signoff`` runs
the sign-off and ``make grade133-own``. ``make grade133-views
grade133-check-views`` builds and reads back the views, ``make
grade133-release`` runs all of them and the release bars on
signoff/sesia_vec_133.toml, and ``make grade133-picture`` draws the changed
cells.

Run 13 built all five releases from a clean checkout of 4408ca0. ``make
grade133-release`` ran the grade's whole sign-off (SIGNOFF PASS) with the
project's own checks, the views of its layout with their read-back checks,
and the release bars on signoff/sesia_vec_133.toml (SIGNOFF PASS). The final
DEF, netlist and GDS of releases 1.0 to 1.3 equalled those of runs 9 to 12.
Release 1.4's final DEF, netlist and GDS are 7268f96e5b0de37d,
b7193c7779623555 and 654f7655a054c4f3. The commits after 4408ca0 change only
documents and run records.

10.3 Targets and results
------------------------

The table gives each target of the grade with the figure of run 13's whole
sign-off in the working build, before the release commit 4408ca0, whose
clean checkout gave the same final files and passed again, and the check
that measured it. Targets that the grade shares with release 1.3 and that
the ECO cannot move (outline, throughput and latency in cycles, coverage,
mutants) read as in section 11.3. Everything in the table is signed off.

.. table:: Targets of release 1.4 (run 13)

   ======================================================= ============================ ========================================== ========================
   Target                                                  Limit                        Measured                                   Check
   ======================================================= ============================ ========================================== ========================
   clk setup, slow corner, extracted                       7.5 ns period                WNS +0.047 ns (func), +0.048 ns            sign-off slack
                                                                                        (func_off), TNS 0
   txclk and shift setup, slow corner                      6.6667 ns, 40 ns             met (shift +15.8 ns)                       sign-off slack
   Hold, slow, typical and fast corners, every mode        no negative slack            worst +0.092 ns (fast, every mode)         sign-off slack
   Port budgets                                            sym_in 3.4, sym_out 4.25, tb met, with eight capture registers on scan  sign-off slack, clocks
                                                           3.0 ns, ``pc_`` and          port paths listed as clocked apart
                                                           ``scan_`` 3.75 ns
   Static IR drop at the peak window at 7.5 ns             1.6% on each rail            VDD 0.56%, VDD_SW 1.35%, VSS 0.96%         sign-off ir
   DRC, LVS, antennas, router checks                       none                         0 (extra rules included), clean, 0, 0      sign-off drc, lvs,
                                                                                                                                   antenna, routing
   Die area, aspect                                        3,864,000 um2, 1.2 to 1.4    release 1.3's outline, 3,863,507 um2,      sign-off goals
                                                                                        1.267
   Tone period, tone latency, symbol at 7.5 ns             19, 64, 14,687 cycles        18, 57, 9,243                              sign-off goals
   ECO changes: added, removed, moved, resized, routed     at most 350, 0, 250, 250,    269, 0, 94, 219, 1,127, with ports, pins,  sign-off frozen and
                                                           1,500                        pin order, outline and logic kept          goals
   Capture registers' clock offset, slow and fast          0.30 to 0.50 ns, 0.12 to     +0.360 ns, +0.158 ns, every other group    check-clocks with
                                                           0.22 ns                      within 0.3 ns, clock pin slew 96.8 ps      eco/grade133/offsets.tsv
   Power at the peak window                                                             110.3 mW at 7.5 ns (97.8 mW at 8.5106 ns)  sign-off power
   Final netlist against 1.3's patched RTL, scan_mode free equal                        equal                                      grade133-equivalence
   Scan, isolation, BIST and spare checks                  as release 1.3               all 24 chains shift, check-iso and cases A sim-checks,
                                                                                        to F pass, BIST of all 14 macros passes,   check-iso-scan,
                                                                                        every spare but ECO 3's three on its ties  check-spares
   Hand-off views read back                                each view agrees with the    abstract, 9 models (within 29.7 ps), power grade133-check-views
                                                           layout                       intent and netlist pass
   ======================================================= ============================ ========================================== ========================

10.4 Open items and weaknesses
------------------------------

The plan meant the grade to hold at the kit's newer Liberty (revision 0.1.4)
as well as at the sign-off's (0.1.3). On the sign-off's parasitics with the
kit's Liberty, five endpoints of the output merge miss 7.5 ns. They are
u_bypass.read_ptr_q into port_data_q[52] by 0.111 ns (a221oi_1 and o21ai_1
stages on long wires, which have no larger drive in the library) and four
from sym_out_ready by up to 0.012 ns. The layout stages' own extraction read
them up to 0.25 ns better, so the repair left them. The sign-off, with its
Liberty, reads +0.047 ns (the record of run 13, section 6). This is the
grade's open item.

The worst setup slack is +0.047 ns at the sign-off's slow corner, on the
output merge's paths above. The offset cells are sg13g2_dlygate4sd1_1 cells,
held to the same 5% derate as every other cell, and the kit gives no
statistical data for them. DR-51 to DR-58 list the grade's review and run
findings (Sesia-VEC design review, section 10). The layout tool's extraction
read band paths up to 0.25 ns better than the sign-off's, and the last-path
stage takes its endpoints from a sign-off run by hand
(eco/grade133/last_paths.tsv).

Eight capture registers on scan port paths are exempt from the sign-off's
port-register skew limit. The mean clock arrival that every port budget
counts from lies 0.055 ns later at the slow corner than it would without the
offset (Sesia-VEC integration notes, section 14). A spare flop must not hang
on the grade's delayed clock nets ``g133_ofs_clk_*``.

11. Release 1.3, ECO 3, isolation hold
======================================

11.1 Change
-----------

Release 1.3 is ECO 3 on release 1.2's layout, made with three of its spare
cells and metal only. The isolation hold keeps the clamps closed through
scan exit with VDD_SW off, with or without a capture edge (design review,
DR-33). The requirement and plan are in Sesia-VEC implementation
specification, section 12.

The spare flop, buffer and AND gate of band cluster b18 were rewired on
Metal1 to Metal5. The flop follows pc_iso_en outside every scan chain, and
the AND gate keeps the clamps' enable low while it holds isolation on. No
cell was added, removed, moved or resized, the base layers are release
1.2's, and ten nets were routed with every nearby net held. The sources are
release 1.1's with ECO 3's patch on top (eco/eco3/rtl.patch, applied by
``make eco3-src``), which stacks on ECO 1's patch.

.. figure:: images/eco3.png
   :width: 90%

   Close-up of ECO 3. The ten nets that ECO 3 routed are thick where new and
   dashed where release 1.2's wires were taken off, with the three used
   spares, the multiplexer and pc_iso_q outlined. The long branch of iso_n
   to tree_354 is clipped at the east edge. ``make eco3-picture`` drew it
   from the working build, whose final DEF equals run 12's
   (f8011638f996c777).

11.2 Build and sign-off
-----------------------

The eco3 targets (``make eco3-signoff``, ``make eco3-views
eco3-check-views`` and ``make eco3-release``) sign off ECO 3's layout on
signoff/sesia_vec_eco3.toml, build its views and run the release bars.

Run 12 built all four releases from a clean checkout of c202f3a. ``make
eco3-release`` ran the ECO's whole sign-off (SIGNOFF PASS) with the
project's own checks, the views of the ECO's layout with their read-back
checks, and the release bars on signoff/sesia_vec_eco3.toml (SIGNOFF PASS).
The final DEF, netlist and GDS of releases 1.0, 1.1 and 1.2 equalled those
of runs 9, 10 and 11. Release 1.3's final DEF, netlist and GDS are
f8011638f996c777, c03abef8e055b190 and ee0b0d96ebe46aee. The commits after
c202f3a change only documents and run records.

11.3 Targets and results
------------------------

The table gives each target of the 117.5 MHz grade with the figure of run 12
(release 1.3) and the check that measured it. Everything in it is signed
off, and nothing is pending. The spare figures are held to the plans of
Sesia-VEC implementation specification, sections 11 and 12, whose misses are
listed in sections 11.4 and 12.4.

.. table:: Targets of release 1.3 (run 12)

   ===================================================== ============================ ========================================== ========================
   Target                                                Limit                        Measured                                   Check
   ===================================================== ============================ ========================================== ========================
   clk setup, slow corner, extracted                     8.5106 ns period             WNS +0.768 ns, TNS 0                       sign-off slack
   txclk and shift setup, slow corner                    6.6667 ns, 40 ns             met (shift +15.8 ns)                       sign-off slack
   Hold, slow, typical and fast corners, every mode      no negative slack            worst +0.092 ns (func and shift, fast)     sign-off slack
   Static IR drop at the peak window                     1.6% on each rail            VDD 0.54%, VDD_SW 1.17%, VSS 0.89%         sign-off ir
   DRC, LVS, antennas, router checks                     none                         0 (extra rules included), clean, 0, 0      sign-off drc, lvs,
                                                                                                                                 antenna, routing
   Die area                                              at most 3,864,000 um2        3,863,507 um2 (2,212.32 x 1,746.36 um)     sign-off goals
   Aspect ratio, die width over height                   1.2 to 1.4                   1.267                                      sign-off goals
   Utilization (cells over core less macros and halos)   52% at freeze                52.9% with the spares, 51.6% without       floorplan check
   Tone period at the output, peak symbol                at most 19 cycles            18                                         sign-off goals
   Tone latency                                          at most 64 cycles            57                                         sign-off goals
   Symbol of 512 tones                                   at most 14,687 cycles        9,243                                      sign-off goals
   Cells after synthesis                                 about 31,000 planned,        41,612 at seven lanes (41,609 for ECO 3's  sign-off size
                                                         ceiling 62,000               patched RTL)
   Line and branch coverage                              90%, 90%                     99.0%, 97.7%                               sign-off coverage
   Mutants caught, all and control                       85% of 30, 70% of 20         93%, 85% (ECO 3's patched RTL)             sign-off mutants
   ECO 3 changes: added, removed, moved, resized, routed 0, 0, 0, 0, at most 10       0, 0, 0, 0, 10, with base layers and clock sign-off frozen and
                                                                                      tree kept but for the two used spares      goals
   ECO 2 changes (run 11)                                at most 1,606, 0, 0, 0, 383  1,606, 0, 0, 0, 383 (the tie nets, no net  sign-off frozen and
                                                                                      of the design changed)                     goals
   Spare clusters, complete, by domain                   23 band, 97 switched         22 (b18 used by ECO 3), 97, every other    check-spares
                                                                                      spare input on its tie, every pin of ECO
                                                                                      3's table on its net
   Spare area                                            at most 3% of the cell area  20,842 um2, 2.56%                          check-spares
   Reach from a cell to a complete cluster of its domain 150 um, 220 um at the band's 149.82 um switched, 213.96 um at the       check-spares
                                                         ends (plan)                  band's ends, 149.70 um in the band before
                                                                                      ECO 3 and 158.34 um after it (reported)
   Power at the peak window                                                           97.8 mW                                    sign-off power
   Clock pin slew, slow and fast corners                 150 ps                       96.8 ps, 42.1 ps                           check-clocks
   Netlist run, switched outputs unknown, isolation on   no unknown into the band     0 unknown cycles, 102 clamps held, 91 of   check-iso
                                                                                      91 records
   Isolation in scan shift, capture and scan exit        every clamp at 0, no unknown cases A to F pass (releases 1.1 and 1.2    check-iso-scan
                                                         output, no clamp change      fail D to F)
   Final netlist against the patched RTL, scan_mode free equal                        equal (release 1.2's netlist: no proof,    eco3-equivalence
                                                                                      exit 2)
   Netlist BIST of all 14 macros                         every macro passes           10,245 cycles, bist_fail 0000              check-bist
   Scan shift of all 24 chains                           every chain shifts           all 24, the hold flop and the 119 unused   check-scan
                                                                                      spare flops in none
   Hand-off views read back                              each view agrees with the    abstract, 9 models, power intent and       check-views
                                                         layout                       netlist pass
   ===================================================== ============================ ========================================== ========================

check-iso-scan repeats the isolation run in scan shift, capture and scan
exit with and without a capture edge, with rst_n high and low, with pulses
on pc_iso_en between clk edges, and with the canceller's chains through open
clamps.

11.4 Open items and weaknesses
------------------------------

ECO 3 used cluster b18, which is then no longer complete, so 34 band cells
between x = 965 and 1,196 um lie beyond the intended reach of 150 um from a
complete cluster, the worst 158.34 um (check-spares with the fix's table,
design review, DR-49). This is the release's open item.

The hold flop is in no scan chain and, outside scan mode, equals pc_iso_q,
so a manufacturing defect that keeps it at isolation off is not screened by
scan or by a functional test (DR-45). Release 2.0 screens it with a scan
test step that the integrator must run (Sesia-VEC implementation
specification, section 14.4), and releases 1.3 and 1.4 have the same logic
and can use the same step.

The test program must hold pc_iso_en still while scan_mode is high (DR-34).
In release 1.3 a low pulse between two clk edges opens no clamp and no
capture edge is needed before scan_mode falls, so DR-33 is closed. A low
pulse across a clk edge, however, opens the clamps until the pin rises and
leaves the hold released until a later edge samples the pin high, so
scan_mode must not fall before that edge (DR-47). Releases 1.1 and 1.2 still
need the capture edge, and their targets report check-iso-scan's cases D to
F as a listed miss (Sesia-VEC integration notes, section 9).

ECO 3 routes each of its ten nets again as a whole, so ``_3340_``,
``tree_49_net``, ``clknet_10_7__f_clk`` and ``iso_n`` took new paths. Its
layout stages hold the nearby nets as ECO 2's do (section 12.4).

Mutants survive that no port shows in any legal sequence (the record of run
3 and Sesia-VEC verification plan, section 6). Five are in the draw of ECO
3's patched RTL, one of them on the clamps' enable (``~pc_iso_q`` stuck at
1). With the hold, that mutant differs from the design only in the first
cycle after a scan exit, and the netlist checks of isolation test the clamps
instead.

12. Release 1.2, ECO 2, spare cells
===================================

12.1 Change
-----------

Release 1.2 is ECO 2 on release 1.1's layout. It adds 120 clusters of spare
cells (1,606 cells, 2.56% of the cell area) on fill sites, for fixes that
change metal masks only, 23 in the always-on band and 97 in the switched
region. Their tie nets were routed while every nearby net of the design was
held. No cell of the design moved, changed size or changed its wiring, and
no function changed, so release 1.2's sources are release 1.1's and ECO 2
changes no source. The plan is in Sesia-VEC implementation specification,
section 11, and Sesia-VEC integration notes, section 13, say how a
metal-only fix uses the spares.

.. figure:: images/spares.png
   :width: 90%

   Spare clusters of release 1.2. The final layout was drawn by ``make
   eco2-picture`` from the working build whose final DEF equals run 11's
   (9490f539eb12044d), with each spare cluster marked, red in the band and
   blue in the switched region.

12.2 Build and sign-off
-----------------------

``make eco2-signoff``, ``make eco2-views eco2-check-views`` and ``make
eco2-release`` sign off ECO 2's layout on signoff/sesia_vec_eco2.toml, build
and read back its views, and run the release bars. ``make eco2-plan`` writes
the plan's table again and compares it, ``make check-spares`` gives the
spare report, and ``make eco2-picture`` draws the clusters.

Run 11 built all three releases from a clean checkout of 5ebd49f. ``make
eco2-release`` ran the ECO's whole sign-off (SIGNOFF PASS) with the
project's own checks and the spare report, the views of the ECO's layout
with their read-back checks, and the release bars on
signoff/sesia_vec_eco2.toml (SIGNOFF PASS). The final DEF, netlist and GDS
of releases 1.0 and 1.1 equalled those of runs 9 and 10. Release 1.2's final
DEF, netlist and GDS are 9490f539eb12044d, 9fbace90c24fdf0f and
172d5e005255972e. The commits after 5ebd49f change only documents and run
records.

12.3 Targets and results
------------------------

The main figures of run 11 are listed below, from the sign-off on the
extracted layout with 5% derates (the record of run 11, section 4). The
spare figures are those of section 11.3 before ECO 3.

.. table:: Targets of release 1.2 (run 11)

   ===================================================== ============================ ========================================== ========================
   Target                                                Limit                        Measured                                   Check
   ===================================================== ============================ ========================================== ========================
   clk setup, slow corner: func, func_off, shift         8.5106 ns, 40 ns in shift    +0.768, +1.028, +15.823 ns                 sign-off slack
   Hold, fast corner: func, func_off, shift              no negative slack            +0.092, +0.092, +0.092 ns                  sign-off slack
   Static IR drop: VDD, VDD_SW, VSS                      1.6% on each rail            0.54%, 1.17%, 0.89%                        sign-off ir
   Power at the peak window                                                           97.79 mW                                   sign-off power
   Utilization (floorplan check)                         52% at freeze                52.9%, 51.6% without spares                floorplan check
   ECO 2 changes: added, removed, moved, resized, routed at most 1,606, 0, 0, 0, 383  1,606, 0, 0, 0, 383 (the tie nets, no net  sign-off frozen and
                                                                                      of the design changed)                     goals
   Spare area                                            at most 3% of the cell area  20,842 um2, 2.56%                          check-spares
   Scan exit with VDD_SW off                             cases A to F                 A to C pass, D to F fail as a listed miss  check-iso-scan
                                                                                      (DR-33, DR-34)
   ===================================================== ============================ ========================================== ========================

12.4 Open items and weaknesses
------------------------------

The band's two ends miss the intended reach of 150 um from every cell to a
complete spare cluster. Their cells fill the rows, so no free site lies near
enough without moving cells, which ECO 2 must not. The plan gives them 220
um, and 504 cells at the west end and 98 at the east end lie beyond 150 um,
the worst 213.96 um away (Sesia-VEC implementation specification, section
11.3, and design review, DR-44). This is the release's open item.

Spare flops have a clocking limit. Most leaf nets carry the fanout limit of
8, so a fix hangs the cluster's buffer one level above the leaves (DR-39). A
fix that adds a clamp must extend the power intent and the netlist checks of
isolation, which count 102 clamps (DR-40). Sesia-VEC integration notes,
section 13, give the method.

ECO 2's and ECO 3's layout stages hold the nets near the routed ones as
fixed copies of their wires, a method of the project's own
(eco/eco2/hold.tcl). The sign-off's routing, DRC and LVS checks found the
results clean.

13. Release 1.1, ECO 1, clamps in scan mode
===========================================

13.1 Change
-----------

Release 1.1 is ECO 1 on release 1.0's layout. In scan mode the isolation
clamps follow the pc_iso_en pin, so scan test may run with VDD_SW off
(design review, DR-28). The routed layout of release 1.0 takes one
multiplexer in place of the OR gate that drove the clamps' enable, and two
hold cells from repair in func_off, where release 1.0 repaired in func only.
The sources are release 1.0's with the patches in eco/eco1/, which ``make
eco1-src`` applies to a copy under build/eco1/src. ECO 1 changes one line of
the RTL through a patch.

13.2 Build and sign-off
-----------------------

``make eco1-signoff``, ``make eco1-views eco1-check-views`` and ``make
eco1-release`` sign off ECO 1's layout, build and read back its views, and
run the release bars.

Run 10 built both releases from a clean checkout of c13a43b. ``make
eco1-release`` ran the ECO's whole sign-off (SIGNOFF PASS, the kit's extra
DRC rules included) with the project's own checks, the views of the ECO's
layout with their read-back checks, and the sign-off command's release bars
on signoff/sesia_vec_eco1.toml (SIGNOFF PASS). On the same checkout ``make
signoff`` signed off release 1.0 as run 9 did, from sources that ECO 1
leaves unchanged. Release 1.1's final DEF, netlist and GDS are
80b0796c6615d7a0, 4105635f20962d7b and 6f4e6e412024ca1d. The commits after
c13a43b change only documents and run records. The views are not committed,
and the records of runs 9 and 10 give how they were built and checked.

13.3 Targets and results
------------------------

The main figures of run 10 are listed below, from the sign-off on the
extracted layout with 5% derates (the record of run 10, section 5).

.. table:: Targets of release 1.1 (run 10)

   ============================================= ============================ ========================================== ========================
   Target                                        Limit                        Measured                                   Check
   ============================================= ============================ ========================================== ========================
   clk setup, slow corner: func, func_off, shift 8.5106 ns, 40 ns in shift    +0.768, +1.028, +15.823 ns                 sign-off slack
   Hold, fast corner: func, func_off, shift      no negative slack            +0.091, +0.092, +0.091 ns                  sign-off slack
   Static IR drop: VDD, VDD_SW, VSS              1.6% on each rail            0.54%, 1.17%, 0.89%                        sign-off ir
   Power at the peak window                                                   97.8 mW                                    sign-off power
   Mutants caught, all and control               85% of 30, 70% of 20         90%, 85%                                   sign-off mutants
   ECO 1 changes: added, removed, moved, routed  at most 7, 15, 0, 16         3, 1, 0, 8                                 sign-off frozen and
                                                                                                                         goals
   Scan exit with VDD_SW off                     cases A to F                 A to C pass, D to F fail as a listed miss  check-iso-scan
                                                                              (DR-33, DR-34)
   ============================================= ============================ ========================================== ========================

13.4 Open items and weaknesses
------------------------------

Release 1.1's hand-off power intent listed ECO 1's new fill cells among the
switched domain's elements, which the netlist does not hold. The generator
now skips fill by master (DR-43). Release 1.1's views were not built again.

Four ends stay under the ECO's hold margin of 0.08 ns on the layout tool's
extraction, where the repair found no free site (two through-bus inputs,
scan_out[19] and scan_out[20]). The sign-off reads at least +0.091 ns (the
record of run 10, section 3). Releases 1.2 and 1.3 keep them.

14. Release 1.0
===============

14.1 Design
-----------

Release 1.0 is the specification's outline and targets, signed off in every
mode, with the hand-off views. The RTL was frozen at commit 0730546, and
release 1.0's sources stay as they were. The outline was sized again after
the freeze to the specification's goals, with the RTL unchanged. It has a
band of 40 rows, macro channels of 16 rows between pin edges and 8 under row
0, and a center column of 613.20 um (the record of run 7). An ECO stage
repairs the routed database to margins on the layout tool's own extraction,
which now uses the technology LEF's cut resistances as the sign-off does.
The hand-off views are described, with their limits, in Sesia-VEC
integration notes, section 2.

The canceller has seven lanes (Sesia-VEC implementation specification,
section 3.4). Flat synthesis gave 40,803 cells at five lanes, 43,698 at six
and 51,860 at eight. Five lanes gave 78 cycles of latency in the bench, and
six lanes about 65 by the canceller's own measurement plus the band's
cycles, so seven is the smallest lane count that meets 64 cycles, and no
legal choice comes near the planned 31,000 cells.

.. figure:: images/layout.png
   :width: 90%

   Placed layout of runs 8 to 12, which share their placement. It shows the
   two macro columns, the center column with the lanes, and the always-on
   band along the south edge.

The maps of the static drop of each rail and the trial route's congestion
map, which has no overflow left, are shown below. They are from run 8's
layout, which runs 9 to 12 keep but for the hold cells, ECO 1's multiplexer,
ECO 2's spares and ECO 3's ten nets.

.. figure:: images/ir_VDD.png
   :width: 90%

   Static IR drop of VDD (run 8).

.. figure:: images/ir_VDD_SW.png
   :width: 90%

   Static IR drop of VDD_SW (run 8).

.. figure:: images/ir_VSS.png
   :width: 90%

   Static IR drop of VSS (run 8).

.. figure:: images/congestion.png
   :width: 90%

   Congestion of the trial route, without overflow (run 8).

14.2 Build and sign-off
-----------------------

``make signoff`` builds every stage to the GDS and runs the whole sign-off
and the project's own checks, ``make views check-views`` builds the hand-off
views and reads them back, and ``make release`` runs all of them and the
sign-off command's release bars on signoff/sesia_vec.toml.

Run 9 made the release on a clean checkout of 7d3c187. The three steps of
``make release`` passed, the whole sign-off and the release bars each with
SIGNOFF PASS (the record of run 9). Release 1.0's final DEF, netlist and GDS
are 2a236c98057a4456, 1ef1c4578b57bcf0 and eda4687a87d15ab4.

14.3 Targets and results
------------------------

The main figures of run 9 are listed below, from the release run's timing of
the extracted layout with 5% derates (the record of run 9, section 2).

.. table:: Targets of release 1.0 (run 9)

   ============================================= ============================ ========================================== ========================
   Target                                        Limit                        Measured                                   Check
   ============================================= ============================ ========================================== ========================
   clk setup, slow corner: func, func_off, shift 8.5106 ns, 40 ns in shift    +0.768, +1.028, +15.824 ns                 sign-off slack
   Hold, fast corner: func, func_off, shift      no negative slack            +0.081, +0.053, +0.081 ns                  sign-off slack
   Static IR drop: VDD, VDD_SW, VSS              1.6% on each rail            0.54%, 1.17%, 0.89%                        sign-off ir
   Router violations, DRC markers, LVS           none                         0, 0 (extra rules included), clean         sign-off routing, drc,
                                                                                                                         lvs
   Die area, aspect ratio                        at most 3,864,000 um2, 1.2   3,863,507 um2, 1.267                       sign-off goals
                                                 to 1.4
   Utilization                                   52% at freeze                51.6%                                      floorplan check
   Tone period, tone latency, symbol             19, 64, 14,687 cycles        18, 57, 9,243                              sign-off goals
   Cells after synthesis                         ceiling 62,000               41,612                                     sign-off size
   Line and branch coverage                      90%, 90%                     99.0%, 98.0%                               sign-off coverage
   Mutants caught, all and control               85% of 30, 70% of 20         90%, 80%                                   sign-off mutants
   Power at the peak window                                                   97.8 mW (macros 26.6 mW, clock 13.5 mW)    sign-off power
   Clock pin slew, slow and fast                 150 ps                       96.8 ps, 42.1 ps                           check-clocks
   TopMetal2 wide-line spacing (TM2.bR)          5 um                         least gap 6.000 um, 0 violations           check-tm2
   Netlist BIST of all 14 macros                 every macro passes           10,245 cycles, bist_fail 0000              check-bist
   Hand-off views read back                      each view agrees with the    abstract, 9 models (worst 29.7 ps on       check-views
                                                 layout                       tx_rst_n, slow), power intent and netlist
                                                                              pass
   ============================================= ============================ ========================================== ========================

14.4 Open items and weaknesses
------------------------------

The weaknesses below were found on release 1.0's layout. The density rules
were not run in any release (the record of run 14, section 8).

The TopMetal2 straps cover 20% of the switched region against a minimum
density of 25% in the technology LEF (DR-27), which the chip's fill must
take (Sesia-VEC integration notes, section 2.1).

The worst channel mouths carry 91% of their usable tracks, and 15-row
channels overflowed, so the channels have little room for growth (Sesia-VEC
implementation specification, section 8.5).

The timing models' rst_n and tx_rst_n arcs lie within 30 ps of the block's
own timing, the other arcs within 5 ps. The views' parasitics give port
slacks within 36 ps of the layout's (release 1.3, typical corner, shift).
The fast SRAM model is characterized at -55 C against -40 C for the cells
(Sesia-VEC integration notes, section 2.1).
