# Sesia-VEC

Sesia-VEC is the upstream crosstalk canceller of an eight-line VDSL2 vectoring
processor. For each of the 512 tones of its slice it takes the eight received
samples, after the per-line FEQ, and returns them with an order-two Neumann
series applied, x = z - F (z - F z), using the 56 off-diagonal crosstalk terms
of the tone held in 14 SRAM macros. It is one flat block in IHP SG13G2 at
117.5 MHz. The canceller is on a supply that the board switches off, and a
bypass, the link logic and a 256-bit through bus on its own 150 MHz clock stay
on the always-on supply.

![Placed layout](doc/images/layout.png)

The picture shows the placed design of runs 8 and 9 (Sesia-VEC runs), which
share their placement: the two macro columns, the center column with the
lanes, and the always-on band along the south edge.

## Release 1.0

Release 1.0 is commit 7d3c187. Run 9 built it from a clean checkout with the
three steps of `make release`: every stage to the GDS, the ECO stage included,
the whole sign-off (SIGNOFF PASS, the kit's extra DRC rules included) and the
project's own checks, the hand-off views with their read-back checks, and the
sign-off command's release bars (`signoff run --release`: SIGNOFF PASS, 30
checks passed). The commits after 7d3c187 change only documents and run
records. The views are not committed; `make views` rebuilds them from the
release, and the record of run 9 gives their hashes.

## Targets and results

The table gives each target with the figure of run 9 and the check that
measured it. Everything in it is signed off, and nothing is pending.

| Target | Limit | Measured | Check |
|---|---|---|---|
| clk setup, slow corner, extracted | 8.5106 ns period | WNS +0.768 ns, TNS 0 | sign-off slack |
| txclk and shift setup, slow corner | 6.6667 ns, 40 ns | met (shift +15.8 ns) | sign-off slack |
| Hold, slow, typical and fast corners, every mode | no negative slack | worst +0.053 ns (func_off, fast) | sign-off slack |
| Static IR drop at the peak window | 1.6% on each rail | VDD 0.54%, VDD_SW 1.17%, VSS 0.89% | sign-off ir |
| DRC, LVS, antennas, router checks | none | 0 (extra rules included), clean, 0, 0 | sign-off drc, lvs, antenna, routing |
| Die area | at most 3,864,000 um2 | 3,863,507 um2 (2,212.32 x 1,746.36 um) | sign-off goals |
| Aspect ratio, die width over height | 1.2 to 1.4 | 1.267 | sign-off goals |
| Utilization (cells over core less macros and halos) | 52% at freeze | 51.6% routed | floorplan check |
| Tone period at the output, peak symbol | at most 19 cycles | 18 | sign-off goals |
| Tone latency | at most 64 cycles | 57 | sign-off goals |
| Symbol of 512 tones | at most 14,687 cycles | 9,243 | sign-off goals |
| Cells after synthesis | about 31,000 planned, ceiling 62,000 | 41,612 at seven lanes | sign-off size |
| Line and branch coverage | 90%, 90% | 99.0%, 98.0% | sign-off coverage |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 90%, 80% | sign-off mutants |
| Power at the peak window | | 97.8 mW | sign-off power |
| Clock pin slew, slow and fast corners | 150 ps | 96.8 ps, 42.1 ps | check-clocks |
| Netlist run with every switched output unknown and isolation on | no unknown into the band | 0 unknown cycles, 102 clamps held, 91 of 91 records | check-iso |
| Netlist BIST of all 14 macros | every macro passes | 10,245 cycles, bist_fail 0000 | check-bist |
| Scan shift of all 24 chains | every chain shifts | all 24 | check-scan |
| Hand-off views read back | each view agrees with the layout | abstract, 9 models, power intent and netlist pass | check-views |

The cell counts at the other lane counts were 40,803 at five, 43,698 at six
and 51,860 at eight, from flat synthesis. Five lanes gave 78 cycles of latency
in the bench, and six lanes about 65 by the canceller's own measurement plus
the band's cycles, so seven is the smallest lane count that meets 64 cycles,
and no legal choice comes near the planned 31,000 cells.

## What is closed and what is open

The RTL was frozen at commit 0730546. The outline was sized again after the
freeze to the specification's goals, with the RTL unchanged: a band of 40
rows, macro channels of 16 rows between pin edges and 8 under row 0, and a
center column of 613.20 um (the record of run 7). An ECO stage repairs the
routed database to margins on the layout tool's own extraction, which now
uses the technology LEF's cut resistances as the sign-off does. The hand-off
views are described, with their limits, in Sesia-VEC integration notes,
section 2.

Known weaknesses, none of which fails a check:
- The worst channel mouths carry 91% of their usable tracks, and 15-row
  channels overflowed, so the channels have little room for growth.
- The worst hold slack is +0.053 ns in func_off at the fast corner; the ECO
  repairs hold with the func constraints only.
- scan_mode high while VDD_SW is off passes unpowered outputs into the band
  (Sesia-VEC design review, item DR-28); the chip must hold scan_mode low
  then, and no check covers it.
- Five mutants survive that no port shows in any legal sequence (the record
  of run 3), two of them the isolation clamps, which the netlist run with
  unknown switched outputs tests instead.
- The DRC deck's density rules were not run, and the TopMetal2 straps cover
  20% of the switched region against a minimum density of 25% in the
  technology LEF (item DR-27), which the chip's fill must take.
- The timing models' rst_n and tx_rst_n arcs lie within 30 ps of the block's
  own timing, the other arcs within 5 ps; the views' parasitics give port
  slacks within 28 ps of the sign-off's. The fast SRAM model is characterized
  at -55 C against -40 C for the cells.

The maps of the static drop of each rail are in doc/images (ir_VDD.png,
ir_VDD_SW.png, ir_VSS.png), and the trial route's congestion map, which has
no overflow left, in doc/images/congestion.png; both are from run 8's layout,
which run 9 keeps but for the ECO's hold buffers.

## Using it

The project needs the `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout, Verilator and Python 3.11 with pytest. The synthesis,
layout, simulation and equivalence tools, their versions and the steps that
each one runs are given in tools/README.rst.

The test command is `make ci`, which runs the model's unit tests, checks that
the generated vector cases rebuild exactly, runs the sign-off command's lock,
design, bench, coverage and mutant checks, the bench at five and eight lanes,
and the flow through global placement with equivalence to the RTL, early
sign-off and the floorplan check. `.ci/run` installs what it needs and runs
it. `make signoff` builds every stage to the GDS and runs the whole sign-off
and the project's own checks, `make views check-views` builds the hand-off
views and reads them back, and `make release` runs all of them and the
sign-off command's release bars.

| Folder | Contents |
|---|---|
| doc/ | Specification, block interface, design review, verification plan, integration notes |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | Self-checking testbench |
| model/ | Reference model and the generators of tests/cases/ and tests/sim_cases/ |
| tests/ | Vector cases and the benches of the project's own simulation checks |
| constraints/, upf/ | Timing constraints of the three modes, power intent |
| flow/ | Floorplan, grid, scan, placement, clock-tree, routing and ECO scripts, and the settings of the outline attempts (variants/) |
| scripts/ | The project's own checks, pictures and the GDS merge |
| tools/ | Tool include, synthesis script, simulator settings and equivalence job |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
| runs/ | Table of runs and a record of each run that decided something |
