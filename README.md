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

The picture shows the placed design of run 4 (runs/runs.rst): the two macro
columns, the center column with the lanes, and the always-on band along the
south edge.

## Targets and results

The table gives each target of the specification with the figure measured so
far and the run that gave it. Nothing is signed off yet: the flow stops at a
trial global route, and the sign-off command has run only its function and
constraint checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock clk (setup, slow corner, placed, ideal clock) | 8.5106 ns, WNS >= -0.43 ns at placement | WNS -0.189 ns, TNS -0.338 ns | run 4 |
| Clock txclk (setup, slow corner, placed, ideal clock) | 6.6667 ns, WNS >= -0.33 ns at placement | WNS +2.154 ns, TNS 0 | run 4 |
| Cells after synthesis | about 31,000 planned, ceiling 62,000 | 41,459 at seven lanes | run 4 |
| Lanes | 5 to 8 | 7 | run 4 |
| Utilization as the plan defines it | 52% at about 1.3 to 1 | 47.1% at 1.23 to 1 (open) | run 4 |
| Trial global route overflow | none | 1,121, tightest spot 113% | run 4 |
| Tone period at the output, peak symbol | at most 19 cycles | 18 | bench, run 3 |
| Tone latency | at most 64 cycles | 57 | bench, run 3 |
| Symbol of 512 tones | at most 14,687 cycles | 9,243 | bench, run 3 |
| Line coverage, branch coverage | 90%, 90% | 99.0%, 98.0% | CI |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 90%, 80% | run 3 |
| Hold, fast corner, IR drop, DRC, LVS | as specified | not run | |

The layout figures come from commit eee737a, and the bench, coverage and
mutant figures from commit acf62d2. The cell counts at the other lane counts
were 40,803 at five, 43,698 at six and 51,860 at eight, from flat synthesis.
Five lanes gave 78 cycles of latency in the bench, and six lanes about 65 by
the canceller's own measurement plus the band's cycles, so seven is the
smallest lane count that meets 64 cycles, and no legal choice comes near the
planned 31,000 cells.

## What is closed and what is open

Closed: the specification and the design review, the bit-exact reference
model, the full RTL, the self-checking testbench (twelve runs, all passing),
coverage and mutants, the constraints of the three modes, the UPF, synthesis
with equivalence to the RTL, and the flow through scan stitching, placement
and a trial global route on the planned floorplan.

Known weaknesses: five mutants survive that no port shows in any legal
sequence (runs/r03_mutant_survivors.rst), two of them the isolation clamps,
which only the final-netlist run with unknown switched outputs can test.

Open, each in signoff/pending: clock trees, hold, routing, GDS, the whole
sign-off run in every mode, static IR drop, DRC and LVS, the project's own
scan, isolation and BIST simulations of the final netlist, and the frozen
outline.

## Using it

The project needs the `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, Verilator and Python 3.11 with pytest. The synthesis, layout,
simulation and equivalence tools, their versions and the steps that each one
runs are given in tools/README.rst.

The test command is `make ci`, which runs the model's unit tests, checks that
the generated vector cases rebuild exactly, runs the sign-off command's lock,
design, bench, coverage and mutant checks, the bench at five and eight lanes,
and the flow through global placement with equivalence to the RTL, early sign-off and the floorplan
check. `.ci/run` installs what it needs and runs it.

| Folder | Contents |
|---|---|
| doc/ | Specification, block interface, design review, verification plan, integration notes |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | Self-checking testbench |
| model/ | Reference model and the generator of tests/cases/ |
| constraints/, upf/ | Timing constraints of the three modes, power intent |
| flow/ | Floorplan, grid, scan and placement scripts |
| tools/ | Tool include, synthesis script and equivalence job |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
| runs/ | Table of runs and a record of each run that decided something |
