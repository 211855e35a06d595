# Sesia-VEC

Sesia-VEC is the upstream crosstalk canceller of an eight-line VDSL2 vectoring
processor. For each of the 512 tones of its slice it takes the eight received
samples, after the per-line FEQ, and returns them with an order-two Neumann
series applied, x = z - F (z - F z), using the 56 off-diagonal crosstalk terms
of the tone held in SRAM macros. It is one flat block in IHP SG13G2 at
117.5 MHz. The canceller is on a supply that the board switches off, and a
bypass, the link logic and a 256-bit through bus on its own 150 MHz clock stay
on the always-on supply. Release 2.0 is the low-power block, and release 3.0
is release 2.0 with its coefficients in seven 1024-word macros in place of
fourteen 512-word ones, on an outline 10.5% smaller with the same pin order.
Releases 2.1 and 3.1 are their tapeout databases, with metal and front-end
fill, and releases 2.2 and 3.2 those databases with the stuck-at test of
their logic from the project's own ATPG (atpg/), handed off in STIL.

Releases 2.6 and 3.6, the latest, carry eight fixes of function. Releases
2.3 and 3.3 mended four faults that releases 2.2 and 3.2 show at their
ports: a STATUS word right behind a BIST_START read the previous run's
result, an isolation pulse without pc_rst_n left the canceller's state
behind, tones waited past the 64-cycle latency limit behind status words or
a cut tone, and a tone was held by the next one. Releases 2.4 and 3.4
mended two more: a whole tone right behind one or two tones cut short by a
code 1 beat, and an isolation pulse during a BIST run, which made the run
report every macro failing. Releases 2.5 and 3.5 mended one more: a whole
tone ahead of a tone whose source pauses for two or three cycles between
beats waited past 64 cycles. Releases 2.6 and 3.6 mend one more that
releases 2.5 and 3.5 show: a canceller tone whose source paused inside it
for even one cycle closed the input until the canceller was idle and lost
a slot, so a source that pauses inside its tones got 512 tones through in
18,949 cycles at seven lanes, over the 14,687 of a symbol. Each is a new
layout of the mended sources with the flow of releases 2.0 and 3.0, filled
as releases 2.1 and 3.1 are and tested as releases 2.2 and 3.2 are, on the
same outline, pins and pin order. Releases 1.0 to 1.4 build from this tree
as before; releases 2.0 to 3.2 build at commit be99343, releases 2.3 and
3.3 at commit 0202aad, releases 2.4 and 3.4 at commit fabdf19 and releases
2.5 and 3.5 at commit d50c92e, whose sources, settings and scripts are
those of their release commits.

![Release 3.6's filled layout](doc/images/m7_fill_r36.png)

Release 3.6's filled layout (run 22): TopMetal2 fill orange over the Metal5
fill, the TopMetal2 straps and supply taps red, and the seven macros
outlined.

## Targets and results

The table gives each target of releases 3.5 and 2.5 with the figure of run
21, on one clean checkout of the release commit 314b04f with an empty build
folder, and the check that measured it. Each release has three levels: the
routed layout, the filled database and the database with its test views.
The whole sign-off passed for each of the six levels on the release commit
(SIGNOFF PASS), and the release bars of both test levels passed (SIGNOFF
PASS). A figure of the filled or test level is marked so; the others are
the routed level's, which the filled and test levels repeat, since the
sign-off's extraction does not see the fill. The own checks ran on the same
checkout and commit. The figures of releases 1.0 to 3.4 are in Sesia-VEC
release notes, sections 3.3 to 14.3.

| Target | Limit | Release 3.5 (run 21) | Release 2.5 (run 21) | Check |
|---|---|---|---|---|
| The seven faults of function, each case at the ports | each fails before its fix and passes after | bench 16 of 16 items; latency run 81, 69, 60 and 54 cycles at five to eight lanes; stress 0 of 100 seeds failed, worst latency 60 cycles | the same | sign-off bench, m7-latency-lanes, m7-latency-stress and the lp ones |
| Die area, aspect ratio | at most 3,520,000 um2 (3,864,000 for 2.5), 1.2 to 1.4 | 3,457,441 um2 (2,037.12 x 1,697.22 um), 1.2003 | 3,863,507 um2 (2,212.32 x 1,746.36 um), 1.267 | sign-off goals, m7-floorplan |
| Utilization of the core less macros and halos | 52% within one point (2.5: as release 2.0) | 51.8%, 50.8% without spares | 50.7%, 49.5% without spares | m7-floorplan, lp-floorplan |
| Power at the peak window of the locked workload | at most 85 mW | 72.20 mW with the macros by counted accesses (filled and test levels); 57.68 mW from pin duties (routed) | 70.41 mW (filled and test levels); 58.35 mW (routed) | sign-off power and goals, m7-power, lp-power |
| clk setup, slow corner, extracted, func, func_off, shift, capture | 8.5106 ns, 40 ns in shift and capture | +0.462, +0.502, +14.856, +14.856 ns, TNS 0 | +0.508, +0.515, +14.908, +14.908 ns, TNS 0 | sign-off slack |
| Hold, slow, typical and fast corners, every mode | no negative slack | +0.043 ns (func_off, fast); +0.087 ns in func, shift and capture | +0.119 ns (every mode, fast) | sign-off slack |
| Static IR drop at the peak window, VDD, VDD_SW, VSS | 1.6% on each rail | 0.48%, 0.87%, 0.79% (filled and test levels); 0.48%, 0.69%, 0.71% (routed) | 0.51%, 0.75%, 0.73% (filled and test levels); 0.51%, 0.60%, 0.67% | sign-off ir |
| Density of every layer, global and in every 800 um window | the kit's density rules | every rule met, Activ 35.64% (test level) | every rule met, Activ 36.24% (test level) | sign-off drc (density) |
| Setup and hold with the fill grounded, bounded by unfilled early and grounded late parasitics | no negative slack | setup +0.251 ns, hold +0.037 ns on the sign-off's Liberty, +0.098 and +0.016 ns on the kit's | +0.259 and +0.113 ns; +0.082 and +0.096 ns on the kit's | m7-fill-timing, lp-fill-timing |
| DRC, LVS, antennas, router checks | none | 0 (density and extra rules included on the test level), clean, 0, 0 | the same | sign-off drc, lvs, antenna, routing |
| Ports and pin order of release 2.0 | unchanged | ports and pin order of release 3.0 | ports, pins, pin order and outline of release 1.3 | sign-off frozen |
| Capture clock offset, slow and fast | 0.30 to 0.50 ns, 0.12 to 0.22 ns | +0.446, +0.184 ns | no offset | m7-clocks |
| Clock slew at every pin of the trees, slow and fast | 150 ps | 140.7 ps, 60.0 ps | 117.8 ps, 59.3 ps | m7-clocks, lp-clocks |
| Skew by group, slow corner | 0.3 ns | at most 0.209 ns (both branches; gated 0.202 ns) | at most 0.202 ns (both branches; gated 0.178 ns) | m7-clocks, lp-clocks |
| Scan | every flop chained but stated exceptions | 6,482 of 6,482 in 24 chains, none of them with a capture register at an end | 6,503 of 6,503 in 24 chains | m7-scan, m7-chain-ends, lp-scan |
| Memory BIST of the final netlist | every macro passes | 7 of 7 in 20,485 cycles | 14 of 14 in 10,245 cycles | m7-bist, lp-bist |
| Spare clusters, reach in both domains and area | 150 um, at most 3% | 142.32 um band, 146.94 um switched, 2.02% | 146.76 um band, 146.94 um switched, 2.50% | m7-spares, lp-spares |
| Cells after synthesis | ceiling 62,000 | 33,111 | 34,295 | sign-off size |
| Tone period, tone latency, symbol of 512 tones | 19, 64, 14,687 cycles | 18, 57, 9,243 | the same | sign-off goals |
| Line and branch coverage, mutants caught (all, control) | 90%, 90%, 85% of 30, 70% of 20 | 99.9%, 98.4%, 96.7%, 85% | 99.2%, 97.7%, 96.7%, 90% | sign-off coverage, mutants |
| Final netlist against the patched RTL, scan_mode free | equal | equal | equal | m7-equivalence, lp-equivalence |
| Isolation (106 clamps), hold screen and four-state checks | as release 2.0 | check-iso, cases A to F, screen and no unknown control output pass | the same | m7-iso, m7-iso-scan, m7-hold-screen, m7-xctrl and the lp ones |
| Hand-off views read back | each view agrees with the layout | abstract, 12 models within 30.3 ps of the layout's timing, power intent (106 clamps), netlist and STIL (1,007 patterns, 289,892 cycles) pass | the same, models within 29.1 ps, STIL 1,606 patterns, 463,417 cycles | m7-test-check-views, lp-test-check-views |
| Supply current density, every wire piece and via array of VDD, VDD_SW and VSS | the kit's limits (105 C) | worst 0.420 (VSS rail, Metal1) | worst 0.434 (VDD rail, Metal1) | m7-fill-em, lp-fill-em |
| Clock and signal current density, every segment and via | the kit's limits (105 C) | worst 0.137 (a clock net's Via4) | worst 0.138 (a signal net's Via4) | m7-fill-em, lp-fill-em |

The targets of the manufacturing test are given below with the figures of
run 21.

| Target | Limit | Release 3.5 (run 21) | Release 2.5 (run 21) | Check |
|---|---|---|---|---|
| Test coverage of the collapsed stuck-at faults, the logic around the macros included | 95% or more | 96.494% (uncollapsed 96.612%) | 95.573% (95.294%) | m7-test-atpg, lp-test-atpg |
| Fault coverage, collapsed | given | 91.098% | 89.548% | the same |
| Faults, uncollapsed and collapsed | both counted | 299,544 and 206,562 | 317,348 and 213,985 | the same |
| Chain test with the patterns' loads | every scan-path fault but those proved redundant or behind read data | met but for 5 collapsed faults (pending list below); 1,202 possibly detected behind read data | met but for 5 (pending); 1,292 possibly detected | the same |
| Patterns in each set, scan test time at 25 MHz | 3,000 at most, 40 ms | 1,007, 11.61 ms | 1,606, 18.55 ms | the same |
| Patterns simulated on the final netlist | every compare agrees | 6,373,718 compares, 0 miscompares; with slow and fast delays 133,801 each, 0 | 10,245,629 compares, 0 miscompares; 134,562 each, 0 | m7-test-patsim, -patsim-sdf |
| Detected faults forced in simulation | each fails a compare | 200 of 200 fail a compare | 200 of 200 | m7-test-inject, lp-test-inject |
| Redundant faults proved by the equivalence tool | 30 or more | 30 of 30 | 30 of 30 | m7-test-proofs, lp-test-proofs |
| Capture setup, slow corner; hold, fast corner | 40 ns; no negative slack | +14.856 ns; +0.087 ns | +14.908 ns; +0.119 ns | sign-off slack |

## Releases

Releases 1.0 to 1.4, 2.6 and 3.6 build from this tree, releases 2.0 to 3.2
at commit be99343, releases 2.3 and 3.3 at commit 0202aad, releases 2.4
and 3.4 at commit fabdf19 and releases 2.5 and 3.5 at commit d50c92e, and
Sesia-VEC release notes detail each.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 3.6 | 309fab4 | 22 | Release 3.0's sources with eight fixes of function, laid out anew, filled as release 3.1 and tested as release 3.2 |
| 2.6 | 309fab4 | 22 | Release 2.0's sources with the same fixes, laid out anew, filled as release 2.1 and tested as release 2.2 |
| 3.5 | 314b04f | 21 | Release 3.0's sources with seven fixes of function, laid out anew, filled and tested |
| 2.5 | 314b04f | 21 | Release 2.0's sources with the same seven fixes, laid out anew, filled and tested |
| 3.4 | 0d9e675 | 20 | Release 3.0's sources with six fixes of function, laid out anew, filled and tested |
| 2.4 | 0d9e675 | 20 | Release 2.0's sources with the same six fixes, laid out anew, filled and tested |
| 3.3 | 84e5530 | 19 | Release 3.0's sources with four fixes of function, laid out anew, filled and tested |
| 2.3 | 84e5530 | 19 | Release 2.0's sources with the same four fixes, laid out anew, filled and tested |
| 3.2 | 492fd1f | 18 | Release 3.1's database unchanged, signed off with scan capture, with the stuck-at patterns in STIL, the chain description and the fault report |
| 2.2 | 492fd1f | 18 | Release 2.1's database unchanged, signed off with scan capture, with its stuck-at patterns and test views |
| 3.1 | 19ae30d | 17 | Tapeout database of release 3.0, its routed layout with release 2.1's fill, signed off with the density rules and the macros' counted power |
| 2.1 | 40811fd | 16 | Tapeout database of release 2.0, its routed layout with metal and front-end fill, signed off with the density rules and the macros' counted power |
| 3.0 | 0373b57 | 15 | Seven-macro derivative, release 2.0's sources with seven 1024x64 macros on an outline of its own, pin-order-compatible with release 2.0 |
| 2.0 | decb1e7 | 14 | Low-power respin, a new layout of release 1.3's sources with 58 register-group clock gates and per-bank write pins, pin-compatible with release 1.3 |
| 1.4 | 4408ca0 | 13 | 133 MHz grade, release 1.3's layout closed at 7.5 ns by a timing ECO |
| 1.3 | c202f3a | 12 | ECO 3, the isolation hold on three spare cells with metal only (DR-33) |
| 1.2 | 5ebd49f | 11 | ECO 2, 120 clusters of spare cells (1,606 cells) on fill sites |
| 1.1 | c13a43b | 10 | ECO 1, clamps that follow pc_iso_en in scan mode (DR-28) |
| 1.0 | 7d3c187 | 9 | The specification's outline and targets, signed off in every mode, and the hand-off views |

## Using it

The project needs the `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout, Verilator, g++ and Python 3.11 with pytest, NumPy and
python-sat (1.8.dev16).

The test command is `make ci`, and `.ci/run` installs what it needs and runs
it. It runs the model's unit tests and rebuilds the vector cases, the
sign-off command's lock, design, bench, coverage and mutant checks, and the
lock, design and bench checks of each later release's configuration
(ECO 1's with its model and cases, ECO 2's and the filled levels' lock and
design only, the 133 MHz grade's bench at 7.5 ns), the test levels' lock
and design (`make ci-lp-test`, `make ci-m7-test`) and the ATPG's own tests
on small netlists (`make atpg-test`). It also runs the bench at five and
eight lanes, the latency, pauses and rate runs of releases 2.6 and 3.6 at
five to eight lanes (`make lp-latency-lanes`, `make lp-rate-lanes` and the
m7 ones), and for release 1.0 and
the routed levels of releases 2.6 and 3.6 the flow through global placement
with that netlist's equivalence to the RTL and early sign-off, with the
floorplan check for release 1.0 (`make ci-lp`, `make ci-lp-fill`, `make
ci-m7` and `make ci-m7-fill` are the later releases' parts). `make equivalence` proves the netlist that NETLIST names (the
synthesized one by default) equal to the RTL.

Each release is built and signed off by the make targets below. Releases
2.6 and 3.6 have three levels each: the routed layout (sesia_vec_lp,
sesia_vec_m7), the filled database (sesia_vec_lp_fill, sesia_vec_m7_fill)
and the database with its test views (sesia_vec_lp_test, sesia_vec_m7_test).
The same targets at commit be99343 build and sign off releases 2.0 to 3.2,
at commit 0202aad releases 2.3 and 3.3, at commit fabdf19 releases 2.4
and 3.4, and at commit d50c92e releases 2.5 and 3.5.

| Release | Sources | Layout | Sign-off and own checks | Views, read back | Release bars |
|---|---|---|---|---|---|
| 1.0 | rtl/ | `final` | `signoff` | `views check-views` | `release` |
| 1.1 | `eco1-src` | `eco1-final` | `eco1-signoff` | `eco1-views eco1-check-views` | `eco1-release` |
| 1.2 | release 1.1's | `eco2-final` | `eco2-signoff` | `eco2-views eco2-check-views` | `eco2-release` |
| 1.3 | `eco3-src` | `eco3-final` | `eco3-signoff` | `eco3-views eco3-check-views` | `eco3-release` |
| 1.4 | release 1.3's | `grade133-final` | `grade133-signoff` | `grade133-views grade133-check-views` | `grade133-release` |
| 2.6, routed | `lp-src` | `lp-final` | `lp-signoff` (`lp-own`) | `lp-views lp-check-views` | `lp-release` |
| 2.6, filled | the same | `lp-fill-final` | `lp-fill-signoff` (`lp-fill-own`) | `lp-fill-views lp-fill-check-views` | `lp-fill-release` |
| 2.6, test | the same | `lp-fill-final`, patterns by `lp-test-atpg` | `lp-test-signoff` (`lp-test-own`) | `lp-test-views lp-test-check-views` | `lp-test-release` |
| 3.6, routed | `m7-src` | `m7-final` | `m7-signoff` (`m7-own`) | `m7-views m7-check-views` | `m7-release` |
| 3.6, filled | the same | `m7-fill-final` | `m7-fill-signoff` (`m7-fill-own`) | `m7-fill-views m7-fill-check-views` | `m7-fill-release` |
| 3.6, test | the same | `m7-fill-final`, patterns by `m7-test-atpg` | `m7-test-signoff` (`m7-test-own`) | `m7-test-views m7-test-check-views` | `m7-test-release` |

`make eco2-plan` writes the spare plan's table again and compares it, `make
check-spares` gives the spare report, `make grade133-baseline` times release
1.3's layout at 7.5 ns by class, and `make lp-power` and `make m7-power`
check the counted power and gates of releases 2.6 and 3.6. Outside the
sign-off and CI, `make lp-mutant-proofs` proves release 2.5's surviving
mutants 20 and 100 and release 2.2's mark mutant and `make m7-mutant-proofs`
release 3.5's 20 and 102, `make lp-status-take` and `make m7-status-take`
run the bench that catches mutant 97, `make lp-latency-stress` and `make
m7-latency-stress` run random traffic through the bench with latency held
to its limit, and `make m7-queue-proof` proves release 3.6's write-queue
invariant. `make lp-latency-lanes` and `make m7-latency-lanes`, which CI
runs, build the bench at five to eight lanes and run its latency and pauses
runs at each, with the limit of 64 cycles at seven and eight lanes and 3T +
15 at five and six, and `make lp-rate-lanes` and `make m7-rate-lanes`, which
CI runs too, hold the rate run's three paused sources to 14,687 cycles a
symbol there, with source 3 at five and six lanes a listed miss (pending
list below). `make lp-fill-timing` and `make
m7-fill-timing` time the filled levels with their fill grounded and bounded,
and `make lp-fill-em` and `make m7-fill-em` judge their supply, clock and
signal nets against the kit's current-density limits. `make eco2-picture`, `eco3-picture`,
`grade133-picture`, `lp-picture`, `lp-fill-picture`, `m7-picture`,
`m7-fill-picture` and `m7-fill-em-picture` draw the pictures of the release
notes and run records.

| Folder | Contents |
|---|---|
| doc/ | Specification, block interface, design review, verification plan, integration notes, release notes |
| rtl/, tb/, model/ | RTL (one module per file), self-checking testbench, reference model and the generators of tests/cases/ and tests/sim_cases/ |
| tests/ | Vector cases, benches of the project's own checks, planted faults of ECO 1, ECO 3, the respin and the derivative, the respin's extra bench, spare-clock tables, stress generator, status-take bench and mutant proofs (tests/lp/), the derivative's benches, faults and queue proof (tests/m7/) |
| atpg/ | The project's own ATPG, its protocol file, the STIL writer and reader, the pattern simulation, fault injection and redundancy proofs, and the ATPG's own tests and small netlists (atpg/tests/) |
| constraints/, upf/, flow/ | Constraints of the four modes (capture for the test levels; the 133 MHz grade's in constraints/grade133/), power intent, floorplan, grid, scan, placement, clock-tree, routing, ECO, fill and supply-current scripts, outline attempts (flow/variants/) |
| eco/, respin/, derivative/ | Patches, plans, layout stages and make includes of ECOs 1 to 3, the 133 MHz grade, the low-power respin, its filled release (respin/fill/), the seven-macro derivative (derivative/m7/) and its filled release (derivative/m7/fill/) |
| scripts/, tools/ | The project's own checks, pictures and GDS merge, and the tool include, synthesis script, simulator settings and equivalence job |
| signoff/, runs/ | Sign-off configurations and locked limits of every level, the table of runs and their records |

## Tools

The synthesis, layout, simulation and equivalence tools, their versions and
the steps that each one runs are given in tools/README.rst.

## Open items and known weaknesses

Three items stand in the pending list below. The targets tables below still
give run 21's figures of releases 3.5 and 2.5; run 22's sign-off of releases
3.6 and 2.6 passed on every level (SIGNOFF PASS, 30 passed on each of the six
levels, release bars 31 passed), with setup +0.347 ns (3.6) and +0.713 ns
(2.6), hold +0.059 ns and +0.098 ns, test coverage 96.411% (920 patterns)
and 95.606% (1,853 patterns), and its full tables are not yet written here. The citations below shorten the titles
of the Sesia-VEC documents (release notes, implementation specification,
integration notes, verification plan) and name design review items by
number.

Pending:
- The rate run's third source (a wait of five cycles from sym_in_ready
  before each beat) at five and six lanes: 18,470 and 16,418 cycles for 512
  tones against 14,687, a listed miss of `make lp-rate-lanes`. The port must
  hold behind a waiting first beat until slot cycle 16 and 12 there, so that
  a code 1 tone cutting the waiting tone meets 3T + 15 (implementation
  specification, section 19.4); a copy without that hold took 13,360 and
  13,352 cycles but let such a tone reach 94 and 81 cycles.
- Release 3.6's fill timing on the kit's Liberty: setup -0.207 ns in func at
  the slow corner with the fill bounded (-0.195 ns grounded), at
  u_accum.lower_im_s3[26] (m7-fill-timing, run 22); the sign-off's Liberty
  reads +0.347 ns unfilled. Release 2.6 passes the check.
- The chain-test target of releases 2.5 and 3.5, as of releases 2.2 to 3.4
  (implementation specification, section 18.7): 5 collapsed faults in each
  release can change shifting and are detected neither by the 0011 flush,
  nor by the pseudo-random flush, nor by the shifts of the patterns' loads
  and unloads, the three attempts made, and they are not proved redundant.
  They count against the coverage as ATPG-untestable (records of runs 18
  to 21, section 8).

Open items:
- At-speed test is not planned, since the block has no clock controller to
  launch and capture at 117.5 MHz; the patterns test stuck-at faults at
  25 MHz only.
- The ATPG sees the macros as black boxes. The logic that feeds only macro
  inputs (2,324 collapsed faults in release 3.5, 4,250 in 2.5) and the
  capture_q flops behind the read data (about 2,800 ATPG-untestable and
  1,200 to 1,300 possibly detected) are not tested by scan, and the memory BIST earns
  no credit, since its run was not fault simulated. Macro write-and-read
  patterns were not made, since the coverage met its target without them
  (implementation specification, section 18.6).
- Electromigration is judged at the kit's limits for 11 years at 105 C, while
  the slow corner is at 125 C. The kit gives no SG13G2 figure for 125 C, so
  no derating is applied and the block's life at 125 C is not judged
  (implementation specification, section 17.1). The worst items of releases
  2.5 and 3.5 stand at 0.434 and 0.420 of the 105 C limits.
- The outline of releases 3.0 to 3.5 stands at an aspect ratio of 1.2003,
  the locked minimum, against a rectangle about 1.3 times as wide as tall, which the
  west column of four macros and its two channels cannot fit at 52% (release
  notes, section 8.4).
- Release 1.4 was meant to hold at the kit's newer Liberty (0.1.4) too, but
  five endpoints of the output merge miss 7.5 ns there by up to 0.111 ns.
  The sign-off's Liberty reads +0.047 ns (release notes, section 10.4).
- In release 1.3, ECO 3 used cluster b18, so 34 band cells lie beyond the
  intended spare reach of 150 um, the worst 158.34 um (release notes,
  section 11.4, and design review, DR-49). In release 1.2, 602 cells at the
  band's ends lie up to 213.96 um from a complete cluster, against the plan's
  220 um (release notes, section 12.4).

Known weaknesses, none of which fails a check:
- scan_en's own transitions are timed in no mode, a stated margin of about
  18 ns at 25 MHz (DR-97), and the reset patterns' changes of scan_mode are
  untimed, with a stopped cycle after each. The timed pattern runs take the
  chain tests and 20 patterns, with the macros untimed.
- The ATPG starts its simulation of the first flush with the chained flops
  unknown, so on its own tests it leaves four detectable scan enables
  possibly detected and credits two at a later pattern, both listed in the
  tests. The second flush's LFSR from a seed of 1 holds few ones in its
  first bits, and the isolation-hold screen earns no ATPG credit
  (verification plan, section 11).
- The electromigration check takes the worse of the layout tool's and the sign-off IR run's solutions, judges
  parallel pieces of one strap one by one (DR-79), bounds a signal net's
  downstream capacitance by the whole net's, leaves out peak and rms current
  and self-heating, and its bad input needs a limit scale, since no single
  narrowing of the grid fails at the full limits (the record of run 17,
  sections 4 and 7). Every item of releases 2.1 to 3.5 stands under 0.50
  of its limit.
- The routed levels of releases 3.5 and 2.5 sign off 57.68 and 58.35 mW with
  the macros charged from pin duties, below the counted 72.20 and 70.41 mW
  that their filled and test levels sign off, as releases 3.0 and 2.0 did against
  3.1 and 2.1 (release notes, sections 6.3 and 7.3). Glitch power is left
  out of all of them.
- Release 3.5's capture offset stands 54 ps under its window's top at the
  slow corner (release 3.0's 24 ps), and no spare flop may hang behind the
  group gates or the offset cells (integration notes, sections 15 and 16).
- Four mutants of release 3.5's draw survive the sign-off's bench. Two (20
  and 102) are release 2.5's survivors 20 and 100, proved on both releases'
  RTL, 97 is caught by the status-take bench, and 98 only by the pin bench,
  which also holds the BIST fault of DR-67, both outside the sign-off
  (verification plan, sections 8.4 and 12). The write queue's ordering logic
  never acts (`make m7-queue-proof`, DR-68), and in release 3.5 that rests
  on the input port's hold.
- The derivative's pin bench (`make m7-tb`) runs at one seed of random
  initial values (11). At seed 1 it reports a capture word loaded once more
  than its reads, and at seed 12 out_buf's assertion fails at 4,000 ns, on
  the sources of releases 3.2 to 3.5 alike, while seeds 2 and 13 pass on
  releases 3.4 and 3.5; these were not traced. Its reset check starts at
  the second macro clock edge, since a simulated flop whose reset is low
  from time zero takes its reset value only at its first clock edge.
- The input port decides its hold from registers and the type code at the
  port, so it may hold a cycle longer than needed, and with room for one
  status word or none left it holds behind any configuration word (block
  interface, section 10). In traffic that mixes cut and stalled tones, two
  tones sent back to back can be taken up to 19 cycles apart against a slot
  of 16, while every latency stays within 64 cycles (verification plan,
  section 12). A canceller tone whose source pauses for even one cycle
  while a slot runs or a pass 2 is owed stalls and loses a slot; such a
  tone is not held to the limit, and the tone ahead of it does not wait for
  it.
- The flow repairs hold in func and, in the ECO stage of releases 2.4 to
  3.5, in shift; func_off and capture rest on those repairs and sign off at
  +0.043 and +0.087 ns (release 3.5, func_off at scan_in[19] to pc_rst_q's
  scan input) and +0.119 ns (release 2.5) at the fast corner; with the fill
  bounded release 3.5's func_off hold reads +0.037 ns on the sign-off's
  Liberty and +0.016 ns on the kit's.
- The isolation hold is in no chain, so scan does not screen it (DR-45,
  DR-46, DR-64). Release 2.0 adds a test step that the integrator must run,
  which releases 1.3, 1.4 and 3.0 can use too (implementation specification,
  section 14.4), and the STIL files of releases 2.2 and 3.2 run it after the
  chain test.
- Release 1.4's offset cells carry the common 5% derate without statistical
  data from the kit, eight of its capture registers on scan port paths are
  exempt from the port-register skew limit, and no spare flop may hang on
  `g133_ofs_clk_*` (release notes, section 10.4, integration notes, section 14).
- Mutants 20, 97 and 100 of release 2.5's draw survive the sign-off's
  bench. 20 and 100 (release 2.0's 20 and 98) are settled by proofs (`make
  lp-mutant-proofs`) and 97 by the status-take bench outside the sign-off,
  and the sign-off's RTL check rests 357 compare points of the lanes'
  products on random cycles in each release (verification plan,
  sections 7.2 and 12).
- A spare flop's buffer hangs one level above the clock leaves (DR-39), and a
  fix that adds a clamp must extend the power intent and the isolation
  checks (DR-40, integration notes, section 13).
- ECO 2 and ECO 3 hold nearby nets as fixed copies of their wires, a method
  of the project's own (release notes, sections 11.4 and 12.4).
- The test program must hold pc_iso_en still while scan_mode is high (DR-34,
  DR-47), and releases 1.1 and 1.2 also need a capture edge before scan_mode
  falls (integration notes, section 9).
- Release 1.1's power intent listed ECO 1's fill cells, and four ends of
  its hold repair stay under the margin of 0.08 ns on the layout tool's
  extraction, at least +0.091 ns at sign-off (release notes, section 13.4).
- Five mutants of ECO 3's patched RTL survive that no port shows, one on
  the clamps' enable (release notes, section 11.4, verification plan, section 6).
- The worst channel mouths carry 91% of their usable tracks in releases 1.0
  to 2.0 and 83% in release 3.0 (implementation specification, sections 8.5
  and 15.8). They were not measured in releases 2.3 to 3.5, whose routing
  stages hold other shares back; their global routes end without overflow.
- Only the filled databases (releases 2.1 to 2.5 and 3.1 to 3.5) are held
  to the kit's density rules. The routed layouts carry no fill, and their
  TopMetal2 straps alone cover 20% of the switched region against 25%
  (DR-27, integration notes, section 2.1). Metal3's lowest window reads
  26.40% in release 2.1 and 26.27% in release 3.1 against 25%, and Activ
  35.64% in releases 3.1 and 3.5 and 36.24% in release 2.5 against 35%
  (integration notes, sections 17.2 and 18.2).
- The sign-off's extraction does not see the fill, so the slack of each
  filled level is that of its routed level. The own timing check bounds the
  fill's effect on the layout tool's extraction (with unfilled early and
  grounded late parasitics, +0.259 and +0.113 ns of setup and hold in
  release 2.5 and +0.251 and +0.037 ns in release 3.5 on the sign-off's
  Liberty; on the kit's, +0.082 and +0.096 ns in release 2.5 and +0.098
  and +0.016 ns in release 3.5), and crosstalk through the fill is not
  analysed (release notes, sections 2.4, 3.4, 4.4, 6.4 and 7.4).
- The timing models lie within 30 ps of the block's own timing in releases
  1.0 to 3.2, within 42.2 and 42.6 ps in releases 3.3 and 2.3, within 18.7
  and 13.6 ps in releases 3.4 and 2.4, and within 30.3 and 29.1 ps in
  releases 3.5 and 2.5 (setup of tx_rst_n and of rst_n, slow corner), and
  the fast SRAM model is characterized at -55 C (release notes, section
  14.4).
