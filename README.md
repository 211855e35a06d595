# Sesia-VEC

Sesia-VEC is the upstream crosstalk canceller of an eight-line VDSL2 vectoring
processor. For each of the 512 tones of its slice it takes the eight received
samples, after the per-line FEQ, and returns them with an order-two Neumann
series applied, x = z - F (z - F z), using the 56 off-diagonal crosstalk terms
of the tone held in 14 SRAM macros. It is one flat block in IHP SG13G2 at
117.5 MHz. The canceller is on a supply that the board switches off, and a
bypass, the link logic and a 256-bit through bus on its own 150 MHz clock stay
on the always-on supply. Release 2.0, the latest, is release 1.3 laid out anew
at lower power, with clock gates on the canceller's register groups and each
macro's write pins held still between its own writes.

![Release 2.0's layout](doc/images/lp.png)

Release 2.0's final layout (run 14), with the 58 register-group clock gates
red and the spare clusters green in the switched region and blue in the band.

## Targets and results

The table gives each target of release 2.0 with the figure of run 14's whole
sign-off and the check that measured it. Everything in it is signed off.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Power at the peak window of the locked workload | at most 85 mW | 56.06 mW (97.80 mW for release 1.3) | sign-off power and goals |
| The same with the macros charged by counted reads and writes | at most 85 mW | 68.11 mW | lp-power |
| clk setup, slow corner, extracted, func, func_off, shift | 8.5106 ns, 40 ns in shift | WNS +0.642, +0.642, +15.700 ns, TNS 0 | sign-off slack |
| Hold, slow, typical and fast corners, every mode | no negative slack | worst +0.058 ns (fast, every mode) | sign-off slack |
| Static IR drop at the peak window | 1.6% on each rail | VDD 0.51%, VDD_SW 0.61%, VSS 0.69% | sign-off ir |
| DRC, LVS, antennas, router checks | none | 0 (extra rules included), clean, 0, 0 | sign-off drc, lvs, antenna, routing |
| Ports, pins, pin order and outline of release 1.3 | unchanged | 0 changes, the abstract's 710 pins equal shape for shape | sign-off frozen, lp-floorplan |
| Clock slew at every pin of the trees, gates included, slow and fast | 150 ps | 139.6 ps, 93.1 ps (register clock pins 108.2, 48.0 ps) | lp-clocks |
| Skew by group, slow corner | 0.3 ns | at most 0.160 ns (registers behind the group gates) | lp-clocks |
| Scan | every flop chained but stated exceptions | 6,497 of 6,497 in 24 chains, the isolation hold alone outside with its reason, all 58 gates' test enables on scan_en | lp-scan, lp-floorplan |
| Isolation hold screen | a hold stuck at isolation off fails | clamps hold from the pin's fall to the next edge | lp-hold-screen |
| Spare clusters, reach in both domains and area | 150 um, at most 3% | 146.76 um band, 146.94 um switched, 2.56% (25 and 87 clusters) | lp-spares |
| Cells after synthesis | ceiling 62,000 | 34,177 (41,609 for release 1.3) | sign-off size |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 96.7%, 90% (85% by the locked bench alone) | sign-off mutants |
| Final netlist against the respin's patched RTL with scan_mode free | equal | equal | lp-equivalence |
| Isolation, BIST and four-state checks | as release 1.3 | check-iso and cases A to F pass, BIST of all 14 macros passes, no unknown control output | lp-iso, lp-iso-scan, lp-bist, lp-xctrl |
| Hand-off views read back | each view agrees with the layout | abstract, 9 models, power intent and netlist pass | lp-check-views |

The main figures of releases 1.3 and 1.4 are given below, and release 2.0
reads as release 1.3 in throughput, latency, outline and coverage. Every
release's full table is in Sesia-VEC release notes, sections 1.3 to 6.3.

| Target | Limit | Release 1.3 (run 12) | Release 1.4 (run 13) |
|---|---|---|---|
| clk setup, slow corner, extracted | 8.5106 ns, 7.5 ns in release 1.4 | WNS +0.768 ns, TNS 0 | WNS +0.047 ns (func), +0.048 ns (func_off), TNS 0 |
| txclk and shift setup, slow corner | 6.6667 ns, 40 ns | met (shift +15.8 ns) | met (shift +15.8 ns) |
| Hold, every corner and mode | no negative slack | worst +0.092 ns (func and shift, fast) | worst +0.092 ns (fast, every mode) |
| Static IR drop at the peak window | 1.6% on each rail | VDD 0.54%, VDD_SW 1.17%, VSS 0.89% | VDD 0.56%, VDD_SW 1.35%, VSS 0.96% |
| DRC, LVS, antennas, router checks | none | 0 (extra rules included), clean, 0, 0 | 0 (extra rules included), clean, 0, 0 |
| Die area, aspect ratio | at most 3,864,000 um2, 1.2 to 1.4 | 3,863,507 um2 (2,212.32 x 1,746.36 um), 1.267 | release 1.3's outline |
| Utilization (cells over core less macros and halos) | 52% at freeze | 52.9% with the spares, 51.6% without | not tabulated |
| Tone period, tone latency, symbol of 512 tones | 19, 64, 14,687 cycles | 18, 57, 9,243 | 18, 57, 9,243 at 7.5 ns |
| Cells after synthesis | about 31,000 planned, ceiling 62,000 | 41,612 at seven lanes (41,609 for ECO 3's patched RTL) | release 1.3's synthesis |
| Line and branch coverage, mutants caught (all, control) | 90%, 90%, 85% of 30, 70% of 20 | 99.0%, 97.7%, 93%, 85% | as release 1.3 |
| Power at the peak window | | 97.8 mW | 110.3 mW at 7.5 ns |
| Spare area, reach to a complete cluster | at most 3%, 150 um | 2.56%, 158.34 um in the band after ECO 3 (open item) | as release 1.3 |
| Isolation, BIST, scan and view checks | every check passes | check-iso, cases A to F, BIST of all 14 macros, all 24 chains, views read back | the same, models within 29.7 ps |

## Releases

Every release builds from one checkout, and Sesia-VEC release notes detail each.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 2.0 | decb1e7 | 14 | Low-power respin, a new layout of release 1.3's sources with 58 register-group clock gates and per-bank write pins, pin-compatible with release 1.3 |
| 1.4 | 4408ca0 | 13 | 133 MHz grade, release 1.3's layout closed at 7.5 ns by a timing ECO |
| 1.3 | c202f3a | 12 | ECO 3, the isolation hold on three spare cells with metal only (DR-33) |
| 1.2 | 5ebd49f | 11 | ECO 2, 120 clusters of spare cells (1,606 cells) on fill sites |
| 1.1 | c13a43b | 10 | ECO 1, clamps that follow pc_iso_en in scan mode (DR-28) |
| 1.0 | 7d3c187 | 9 | The specification's outline and targets, signed off in every mode, and the hand-off views |

## Using it

The project needs the `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout, Verilator and Python 3.11 with pytest.

The test command is `make ci`, and `.ci/run` installs what it needs and runs
it. It runs the model's unit tests and rebuilds the vector cases, the
sign-off command's lock, design, bench, coverage and mutant checks, and the
lock, design and bench checks of each later release's configuration
(ECO 1's with its model and cases, ECO 2's lock and design only, the 133 MHz
grade's bench at 7.5 ns). It also runs the bench at five and eight lanes, and
for releases 1.0 and 2.0 the flow through global placement with that
netlist's equivalence to the RTL and early sign-off, with the floorplan check
for release 1.0 (`make ci-lp` is release 2.0's part). `make equivalence`
proves the netlist that NETLIST names (the synthesized one by default) equal
to the RTL.

Each release is built and signed off by the make targets below.

| Release | Sources | Layout | Sign-off and own checks | Views, read back | Release bars |
|---|---|---|---|---|---|
| 1.0 | rtl/ | `final` | `signoff` | `views check-views` | `release` |
| 1.1 | `eco1-src` | `eco1-final` | `eco1-signoff` | `eco1-views eco1-check-views` | `eco1-release` |
| 1.2 | release 1.1's | `eco2-final` | `eco2-signoff` | `eco2-views eco2-check-views` | `eco2-release` |
| 1.3 | `eco3-src` | `eco3-final` | `eco3-signoff` | `eco3-views eco3-check-views` | `eco3-release` |
| 1.4 | release 1.3's | `grade133-final` | `grade133-signoff` | `grade133-views grade133-check-views` | `grade133-release` |
| 2.0 | `lp-src` | `lp-final` | `lp-signoff` (`lp-own`) | `lp-views lp-check-views` | `lp-release` |

`make eco2-plan` writes the spare plan's table again and compares it, `make
check-spares` gives the spare report, `make grade133-baseline` times release
1.3's layout at 7.5 ns by class, and `make lp-power` checks release 2.0's
counted power and gates. `make eco2-picture`, `eco3-picture`,
`grade133-picture` and `lp-picture` draw the pictures of the release notes.

| Folder | Contents |
|---|---|
| doc/ | Specification, block interface, design review, verification plan, integration notes, release notes |
| rtl/, tb/, model/ | RTL (one module per file), self-checking testbench, reference model and the generators of tests/cases/ and tests/sim_cases/ |
| tests/ | Vector cases, benches of the project's own checks, planted faults of ECO 1, ECO 3 and the respin, the respin's extra bench and spare-clock tables (tests/lp/) |
| constraints/, upf/, flow/ | Constraints of the three modes (the 133 MHz grade's in constraints/grade133/), power intent, floorplan, grid, scan, placement, clock-tree, routing and ECO scripts, outline attempts (flow/variants/) |
| eco/, respin/ | Patches, plans, layout stages and make includes of ECOs 1 to 3, the 133 MHz grade and the low-power respin |
| scripts/, tools/ | The project's own checks, pictures and GDS merge, and the tool include, synthesis script, simulator settings and equivalence job |
| signoff/, runs/ | Sign-off configurations and locked limits of every level (sesia_vec_m7 included), the table of runs and their records |

## Tools

The synthesis, layout, simulation and equivalence tools, their versions and
the steps that each one runs are given in tools/README.rst.

## Open items and known weaknesses

Release 2.0 has no open item, and nothing stands in a pending list. The
citations below shorten the titles of the Sesia-VEC documents (release notes,
implementation specification, integration notes, verification plan) and name
design review items by number.

Open items of the older releases:
- Release 1.4 was meant to hold at the kit's newer Liberty (0.1.4) too, but
  five endpoints of the output merge miss 7.5 ns there by up to 0.111 ns.
  The sign-off's Liberty reads +0.047 ns (release notes, section 2.4).
- In release 1.3, ECO 3 used cluster b18, so 34 band cells lie beyond the
  intended spare reach of 150 um, the worst 158.34 um (release notes,
  section 3.4, and design review, DR-49).
- In release 1.2, 504 cells at the band's west end and 98 at its east end
  lie beyond 150 um of a complete spare cluster, the worst 213.96 um against
  the plan's 220 um (release notes, section 4.4).

Known weaknesses, none of which fails a check:
- Release 1.4's offset cells carry the common 5% derate without statistical
  data from the kit, and its last-path stage takes its endpoints from a
  sign-off run by hand (release notes, section 2.4).
- In release 1.4, eight capture registers on scan port paths are exempt from
  the port-register skew limit, the mean clock arrival lies 0.055 ns later,
  and no spare flop may hang on `g133_ofs_clk_*` (integration notes,
  section 14).
- The isolation hold is in no chain, so scan does not screen it (DR-45,
  DR-46, DR-64). Release 2.0 adds a test step that the integrator must run,
  which releases 1.3 and 1.4 can use too (implementation specification,
  section 14.4).
- Release 2.0's signed-off 56.06 mW charges the macros from pin duties,
  12 mW below the counted 68.11 mW, and leaves out glitch power. VDD_SW's drop
  at the counted power (about 0.83%) was estimated, and the registers draw
  26.7 mW against about 24 mW planned (release notes, section 1.4).
- Release 2.0's clock arrives 0.21 ns later than release 1.3's, its worst
  tree pin reads 139.6 ps against 150 ps, and its spare flops must hang
  above the group gates (integration notes, section 15).
- Three mutants of release 2.0's RTL survive that no port shows, mutant 106
  by a proof (`make lp-mark-proof`), and the sign-off rests 357 compare points
  on random cycles (verification plan, section 7.2).
- A spare flop's buffer hangs one level above the clock leaves (DR-39), and a
  fix that adds a clamp must extend the power intent and the isolation
  checks (DR-40, integration notes, section 13).
- ECO 2 and ECO 3 hold nearby nets as fixed copies of their wires, a method
  of the project's own (release notes, sections 3.4 and 4.4).
- The test program must hold pc_iso_en still while scan_mode is high (DR-34,
  DR-47), and releases 1.1 and 1.2 also need a capture edge before scan_mode
  falls (integration notes, section 9).
- Release 1.1's power intent listed ECO 1's fill cells, and four ends of
  its hold repair stay under the margin of 0.08 ns on the layout tool's
  extraction, at least +0.091 ns at sign-off (release notes, section 5.4).
- Five mutants of ECO 3's patched RTL survive that no port shows, one on
  the clamps' enable (release notes, section 3.4, verification plan, section 6).
- The worst channel mouths carry 91% of their usable tracks (implementation
  specification, section 8.5).
- The DRC deck's density rules were not run, and the TopMetal2 straps cover
  20% of the switched region against 25% (integration notes, section 2.1).
- The timing models lie within 30 ps of the block's own timing, and the fast
  SRAM model is characterized at -55 C (release notes, section 6.4).
