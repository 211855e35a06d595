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

The picture shows the placed design of run 8 (Sesia-VEC runs): the two macro
columns, the center column with the lanes, and the always-on band along the
south edge.

## Targets and results

The sign-off command gave SIGNOFF PASS on the routed layout of run 8, in the
modes func, func_off and shift at the slow and fast corners, with both goals
of the outline met and nothing on the pending list. The table gives each
target with the figure measured and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk setup, slow corner, extracted | 8.5106 ns period | WNS +0.768 ns, TNS 0 | 8 |
| txclk and shift setup, slow corner | 6.6667 ns, 40 ns | met (shift +15.8 ns) | 8 |
| Hold, slow and fast corners, every mode | no negative slack | worst +0.091 ns (func, fast) | 8 |
| Static IR drop at the peak window | 1.6% on each rail | VDD 0.54%, VDD_SW 1.17%, VSS 0.89% | 8 |
| DRC, LVS, antennas, router checks | none | 0, clean, 0, 0 | 8 |
| Die area | at most 3,864,000 um2 | 3,863,507 um2 (2,212.32 x 1,746.36 um) | 8 |
| Aspect ratio, die width over height | 1.2 to 1.4 | 1.267 | 8 |
| Utilization (cells over core less macros and halos) | 52% at freeze | 51.6% routed | 8 |
| Tone period at the output, peak symbol | at most 19 cycles | 18 | 8 |
| Tone latency | at most 64 cycles | 57 | 8 |
| Symbol of 512 tones | at most 14,687 cycles | 9,243 | 8 |
| Cells after synthesis | about 31,000 planned, ceiling 62,000 | 41,612 at seven lanes | 8 |
| Line and branch coverage | 90%, 90% | 99.0%, 98.0% | 8 |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 90%, 80% | 8 |
| Power at the peak window | | 97.8 mW | 8 |

The figures come from commit 5f703b5 and the record of run 8 in runs/. The cell
counts at the other lane counts were 40,803 at five, 43,698 at six and 51,860
at eight, from flat synthesis. Five lanes gave 78 cycles of latency in the
bench, and six lanes about 65 by the canceller's own measurement plus the
band's cycles, so seven is the smallest lane count that meets 64 cycles, and
no legal choice comes near the planned 31,000 cells.

## What is closed and what is open

The RTL was frozen at commit 0730546. The routed layout, its GDS and the
whole sign-off rebuild with `make signoff` from a clean checkout, and the
project's own checks (floorplan with the outline goals, TopMetal2 spacing,
clock skew, scan shift, the netlist run with unknown switched outputs and
isolation on, netlist BIST) pass on the final layout and netlist.

The outline was sized again after the RTL freeze to the specification's
goals, with the RTL unchanged: a band of 40 rows, macro channels of 16 rows
between pin edges and 8 under row 0, and a center column of 613.20 um. The
channels shrank from 20 and 10 rows because the trial route now predicts the
router and because each net now enters a channel once through its mouth
(channel trees, the record of run 7). An ECO stage repairs the routed
database to margins on the layout tool's own extraction before sign-off.

Known weaknesses: the worst channel mouths carry 91% of their usable tracks
(east rows 5/6 and east row 0), and 15-row channels overflowed, so the
channels have little room for growth. Five mutants survive that no port
shows in any legal sequence (the record of run 3), two of them the
isolation clamps, which the netlist run with unknown switched outputs tests
instead. The DRC deck's density rules were not run, and the TopMetal2 straps
cover 20% of the switched region against a minimum density of 25% in the
technology LEF (Sesia-VEC design review, item DR-27), which the chip's fill must
take. The hand-off views of `make views` carry the layout tool's own
parasitics, which read the worst fast hold at +0.07 ns where the sign-off's
extraction gives +0.091 ns (Sesia-VEC integration notes, section 2). The maps of the
static drop of each rail are in doc/images (ir_VDD.png, ir_VDD_SW.png,
ir_VSS.png), and the trial route's congestion map, which has no overflow
left, in doc/images/congestion.png.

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
and the project's own checks.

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
