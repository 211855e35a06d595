# Sesia-VEC

Sesia-VEC is the upstream crosstalk canceller of an eight-line VDSL2 vectoring
processor. For each of the 512 tones of its slice it takes the eight received
samples, after the per-line FEQ, and returns them with an order-two Neumann
series applied, x = z - F (z - F z), using the 56 off-diagonal crosstalk terms
of the tone held in 14 SRAM macros. It is one flat block in IHP SG13G2 at
117.5 MHz. The canceller is on a supply that the board switches off, and a
bypass, the link logic and a 256-bit through bus on its own 150 MHz clock stay
on the always-on supply. A 133.3 MHz grade of the same block, release 1.4,
is release 1.3's layout closed at 7.5 ns by a timing ECO: the same function,
outline, pins and pin order, and every other limit of the specification.
Release 2.0 is a new layout of release 1.3 at lower power, with clock gates
on the canceller's register groups and each macro's write pins held still
between its own writes: 56.1 mW at the peak window against 97.8 mW, with
the same function, clocks, outline, pins and pin order at 117.5 MHz.

![Placed layout](doc/images/layout.png)

The picture shows the placed design of runs 8 to 12 (Sesia-VEC runs), which
share their placement: the two macro columns, the center column with the
lanes, and the always-on band along the south edge.

## Releases

| Release | Commit | Run | What it closed |
|---|---|---|---|
| 2.0 | decb1e7 | 14 | The low-power respin: a new layout from synthesis of release 1.3's sources with 58 register-group clock gates and per-bank write pins, 56.1 mW at the peak window (68.1 mW with the macros charged by counted accesses) against 97.8 mW, pin-compatible with release 1.3 and signed off in every mode with its own configuration (signoff/sesia_vec_lp.toml) |
| 1.4 | 4408ca0 | 13 | The 133 MHz grade: release 1.3's layout closed at 7.5 ns by clocking the 896 macro capture registers 0.36 ns late, sizing and hold cells, signed off in every mode with its own configuration (signoff/sesia_vec_133.toml) |
| 1.3 | c202f3a | 12 | ECO 3 on release 1.2's layout with three of its spare cells and metal only: the isolation hold keeps the clamps closed through scan exit with VDD_SW off, with or without a capture edge (design review, DR-33) |
| 1.2 | 5ebd49f | 11 | ECO 2 on release 1.1's layout: 120 clusters of spare cells (1,606 cells, 2.56% of the cell area) on fill sites, for fixes that change metal masks only |
| 1.1 | c13a43b | 10 | ECO 1 on release 1.0's layout: in scan mode the isolation clamps follow the pc_iso_en pin, so scan test may run with VDD_SW off (design review, DR-28) |
| 1.0 | 7d3c187 | 9 | The specification's outline and targets, signed off in every mode, and the hand-off views |

Release 1.1 is release 1.0's routed layout with one multiplexer in place of
the OR gate that drove the clamps' enable, and two hold cells from repair in
func_off, where release 1.0 repaired in func only. Its sources are release
1.0's with the patches in eco/eco1/, which `make eco1-src` applies to a copy
under build/eco1/src. Run 10 built both releases from a clean checkout of
c13a43b. `make eco1-release` ran the ECO's whole sign-off (SIGNOFF PASS, the
kit's extra DRC rules included) with the project's own checks, the views of
the ECO's layout with their read-back checks, and the sign-off command's
release bars on signoff/sesia_vec_eco1.toml (SIGNOFF PASS). On the same
checkout `make signoff` signed off release 1.0 as run 9 did, from sources
that ECO 1 leaves unchanged. The commits after c13a43b change only documents
and run records. The views are not committed; the records of runs 9 and 10
give how they were built and checked.

Release 1.2 is release 1.1's routed layout with 23 clusters of spare cells in
the always-on band and 97 in the switched region, on fill sites only, with
their tie nets routed while every nearby net of the design was held. No
cell of the design moved, changed size or changed its wiring, and no
function changed: release 1.2's sources are release 1.1's. The plan is
Sesia-VEC implementation specification, section 11, and the integration
notes, section 13, say how a metal-only fix uses the spares. Run 11 built
all three releases from a clean checkout of 5ebd49f: `make eco2-release` ran
the ECO's whole sign-off (SIGNOFF PASS) with the project's own checks and
the spare report, the views of the ECO's layout with their read-back
checks, and the release bars on signoff/sesia_vec_eco2.toml (SIGNOFF PASS),
and the final DEF, netlist and GDS of releases 1.0 and 1.1 equalled those of
runs 9 and 10.

Release 1.3 is release 1.2's routed layout with the spare flop, buffer and
AND gate of band cluster b18 rewired on Metal1 to Metal5: the flop follows
pc_iso_en outside every scan chain, and the AND gate keeps the clamps'
enable low while it holds isolation on. No cell was added, removed, moved or
resized, the base layers are release 1.2's, and ten nets were routed with
every nearby net held. Its sources are release 1.1's with ECO 3's patch on
top (eco/eco3/rtl.patch, applied by `make eco3-src`), and the requirement
and plan are Sesia-VEC implementation specification, section 12. Run 12
built all four releases from a clean checkout of c202f3a: `make
eco3-release` ran the ECO's whole sign-off (SIGNOFF PASS) with the
project's own checks, the views of the ECO's layout with their read-back
checks, and the release bars on signoff/sesia_vec_eco3.toml (SIGNOFF PASS),
and the final DEF, netlist and GDS of releases 1.0, 1.1 and 1.2 equalled
those of runs 9, 10 and 11. The commits after c202f3a change only documents
and run records.

![Close-up of ECO 3](doc/images/eco3.png)

The close-up shows the ten nets that ECO 3 routed, thick where new and
dashed where release 1.2's wires were taken off, with the three used spares,
the multiplexer and pc_iso_q outlined; iso_n's long branch to tree_354 is
clipped at the east edge. `make eco3-picture` drew it from the working
build, whose final DEF equals run 12's (f8011638f996c777).

Release 1.4 is the 133 MHz grade (Sesia-VEC implementation specification,
section 13). It is release 1.3's routed layout after a timing ECO under
eco/grade133/: a delay cell and a buffer before the clock pins of the 896
macro capture registers on each of their 129 leaf nets, which clocks them
0.36 ns after the rest of the canceller at the slow corner so that the
macros' read has the cycle; 219 cells sized up in the lanes, the
accumulator, the output merge and the scheduler; a buffer on ECO 3's long
iso_n branch; and ten hold cells. No cell was removed, no start cell moved
but resized ones, registers keep their cells and names, and the function is
release 1.3's, so the grade's sources and synthesis are release 1.3's. Its
constraints are constraints/grade133/, its configuration
signoff/sesia_vec_133.toml with the locked limits of that name, and its
targets are the grade133 ones (`make grade133-release`). Run 13 built all
five releases from a clean checkout of 4408ca0: `make grade133-release` ran
the grade's whole sign-off (SIGNOFF PASS) with the project's own checks,
the views of its layout with their read-back checks, and the release bars
on signoff/sesia_vec_133.toml (SIGNOFF PASS), and the final DEF, netlist
and GDS of releases 1.0 to 1.3 equalled those of runs 9 to 12. The commits
after 4408ca0 change only documents and run records.

![The 133 MHz grade's layout](doc/images/grade133.png)

The picture shows release 1.4's final layout, drawn by `make
grade133-picture` from the working build of run 13, with the cells that the
ECO added or resized marked: the clock offset cells red (in the macro
channels, next to the capture registers), the hold cells and the branch
buffer blue and green, and the resized cells orange (the lanes and the
accumulator in the upper center column).

![Spare clusters of release 1.2](doc/images/spares.png)

The picture shows release 1.2's final layout, drawn by `make eco2-picture`
from the working build whose final DEF equals run 11's (9490f539eb12044d),
with each spare cluster marked, red in the band and blue in the switched
region. The commits after 5ebd49f change only documents and run records.

Release 2.0 is the low-power respin (Sesia-VEC implementation
specification, section 14). Its sources are release 1.3's with one more
patch (respin/lp/rtl.patch, applied by `make lp-src` to a copy under
build/lp/src): 58 kit clock gates through the clock_gate wrapper on the
capture and pass-2 words of each bank, the beats, passes and lines of the
tone registers and the 16 rows of the output buffer, with scan_en as their
test enable; each bank's write select on its own A_WEN and gating its
write data and mask; and the isolation select as the kit's multiplexer.
It is laid out anew by the release flow with the respin's settings
(respin/lp/settings.tcl), which the flow takes by variable, so releases
1.0 to 1.4 rebuild unchanged. Its configuration is
signoff/sesia_vec_lp.toml with the locked limits of that name, which keeps
release 1.3's ports, pins, pin order and outline frozen; its own checks are
`make lp-own`. The isolation hold stays out of every chain as a stated
exception, and a scan test step screens it (DR-45, DR-46). Run 14 built
all six releases from a clean checkout of decb1e7 (runs/r14_lp.rst):
`make lp-release` ran the respin's whole sign-off (SIGNOFF PASS) with the
project's own checks, the views of its layout with their read-back checks,
and the release bars on signoff/sesia_vec_lp.toml (SIGNOFF PASS), and the
final DEF, netlist and GDS of releases 1.0 to 1.4 equalled those of runs 9
to 13. Release 2.0's final DEF, netlist and GDS are adf9d844a5666367,
eaa9d84b214253e7 and 613cebe545509d26. The commits after decb1e7 change
only documents and run records, and add a proof of a surviving mutant
(`make lp-mark-proof`).

![The low-power release's layout](doc/images/lp.png)

The picture shows release 2.0's final layout, drawn by `make lp-picture`
from the working build of run 14 (final DEF adf9d844a5666367), with the 58
register-group clock gates red (in the center column, beside the tone
registers and the output buffer, and at the macro channels' mouths), the
canceller's clock gate black in the band, and the spare clusters green in
the switched region and blue in the band.

## Targets and results

### The low-power release (release 2.0)

The table gives each target of release 2.0 with the figure of run 14's
whole sign-off, in the working build and again on the clean checkout of
decb1e7 with equal figures, and the check that measured it.
Targets that the respin shares with release 1.3 and that read the same
(throughput and latency in cycles, outline, coverage) are in the next
table. Everything in it is signed off.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Power at the peak window of the locked workload | at most 85 mW | 56.06 mW (97.80 mW for release 1.3) | sign-off power and goals |
| The same with the macros charged by counted reads and writes | at most 85 mW | 68.11 mW | lp-power |
| clk setup, slow corner, extracted, func, func_off, shift | 8.5106 ns, 40 ns in shift | WNS +0.642, +0.642, +15.700 ns, TNS 0 | sign-off slack |
| Hold, slow, typical and fast corners, every mode | no negative slack | worst +0.058 ns (fast, every mode) | sign-off slack |
| Static IR drop at the peak window | 1.6% on each rail | VDD 0.51%, VDD_SW 0.61%, VSS 0.69% | sign-off ir |
| DRC, LVS, antennas, router checks | none | 0 (extra rules included), clean, 0, 0 | sign-off drc, lvs, antenna, routing |
| Ports, pins, pin order and outline of release 1.3 | unchanged | 0 changes; the abstract's 710 pins equal shape for shape | sign-off frozen, lp-floorplan |
| Clock slew at every pin of the trees, gates included, slow and fast | 150 ps | 139.6 ps, 93.1 ps (register clock pins 108.2, 48.0 ps) | lp-clocks |
| Skew by group, slow corner | 0.3 ns | at most 0.160 ns (registers behind the group gates) | lp-clocks |
| Scan | every flop chained but stated exceptions | 6,497 of 6,497 in 24 chains; the isolation hold alone outside, with its reason; all 58 gates' test enables on scan_en | lp-scan, lp-floorplan |
| Isolation hold screen | a hold stuck at isolation off fails | clamps hold from the pin's fall to the next edge | lp-hold-screen |
| Spare clusters: reach in both domains, area | 150 um, at most 3% | 146.76 um band, 146.94 um switched, 2.56% (25 and 87 clusters) | lp-spares |
| Cells after synthesis | ceiling 62,000 | 34,177 (41,609 for release 1.3) | sign-off size |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 96.7%, 90% (85% by the locked bench alone) | sign-off mutants |
| Final netlist against the respin's patched RTL with scan_mode free | equal | equal | lp-equivalence |
| Isolation, BIST and four-state checks | as release 1.3 | check-iso and cases A to F pass; BIST of all 14 macros passes; no unknown control output | lp-iso, lp-iso-scan, lp-bist, lp-xctrl |
| Hand-off views read back | each view agrees with the layout | abstract, 9 models, power intent and netlist pass | lp-check-views |

### The 117.5 MHz grade (release 1.3)

The table gives each target with the figure of run 12 (release 1.3) and the
check that measured it. Everything in it is signed off, and nothing is
pending; the spare figures are held to the plans of Sesia-VEC implementation
specification, sections 11 and 12, whose misses are listed under open items.

| Target | Limit | Measured | Check |
|---|---|---|---|
| clk setup, slow corner, extracted | 8.5106 ns period | WNS +0.768 ns, TNS 0 | sign-off slack |
| txclk and shift setup, slow corner | 6.6667 ns, 40 ns | met (shift +15.8 ns) | sign-off slack |
| Hold, slow, typical and fast corners, every mode | no negative slack | worst +0.092 ns (func and shift, fast) | sign-off slack |
| Static IR drop at the peak window | 1.6% on each rail | VDD 0.54%, VDD_SW 1.17%, VSS 0.89% | sign-off ir |
| DRC, LVS, antennas, router checks | none | 0 (extra rules included), clean, 0, 0 | sign-off drc, lvs, antenna, routing |
| Die area | at most 3,864,000 um2 | 3,863,507 um2 (2,212.32 x 1,746.36 um) | sign-off goals |
| Aspect ratio, die width over height | 1.2 to 1.4 | 1.267 | sign-off goals |
| Utilization (cells over core less macros and halos) | 52% at freeze | 52.9% with the spares, 51.6% without | floorplan check |
| Tone period at the output, peak symbol | at most 19 cycles | 18 | sign-off goals |
| Tone latency | at most 64 cycles | 57 | sign-off goals |
| Symbol of 512 tones | at most 14,687 cycles | 9,243 | sign-off goals |
| Cells after synthesis | about 31,000 planned, ceiling 62,000 | 41,612 at seven lanes (41,609 for ECO 3's patched RTL) | sign-off size |
| Line and branch coverage | 90%, 90% | 99.0%, 97.7% | sign-off coverage |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 93%, 85% (ECO 3's patched RTL) | sign-off mutants |
| ECO 3 against its plan: cells added, removed, moved, resized, nets routed | 0, 0, 0, 0, at most 10 | 0, 0, 0, 0, 10; base layers and clock tree kept but for the two used spares | sign-off frozen and goals |
| ECO 2 against its plan (run 11) | at most 1,606, 0, 0, 0, 383 | 1,606, 0, 0, 0, 383 (the tie nets; no net of the design changed) | sign-off frozen and goals |
| Spare clusters, complete, by domain | 23 band, 97 switched | 22 (b18 used by ECO 3), 97; every other spare input on its tie, every pin of ECO 3's table on its net | check-spares |
| Spare area | at most 3% of the cell area | 20,842 um2, 2.56% | check-spares |
| Reach from each cell to a complete cluster of its domain | 150 um; 220 um at the band's ends (plan) | 149.82 um switched, 213.96 um at the band's ends, 149.70 um in the band before ECO 3 and 158.34 um after it (reported) | check-spares |
| Power at the peak window | | 97.8 mW | sign-off power |
| Clock pin slew, slow and fast corners | 150 ps | 96.8 ps, 42.1 ps | check-clocks |
| Netlist run with every switched output unknown and isolation on | no unknown into the band | 0 unknown cycles, 102 clamps held, 91 of 91 records | check-iso |
| The same in scan shift, capture and scan exit with and without a capture edge, rst_n high and low, pulses on pc_iso_en between clk edges, and the canceller's chains through open clamps | every clamp at 0, no unknown output, no clamp change | cases A to F pass (releases 1.1 and 1.2 fail D to F) | check-iso-scan |
| Final netlist against ECO 3's patched RTL with scan_mode free | equal | equal (release 1.2's netlist: no proof, exit 2) | eco3-equivalence |
| Netlist BIST of all 14 macros | every macro passes | 10,245 cycles, bist_fail 0000 | check-bist |
| Scan shift of all 24 chains | every chain shifts | all 24, the hold flop and the 119 unused spare flops in none | check-scan |
| Hand-off views read back | each view agrees with the layout | abstract, 9 models, power intent and netlist pass | check-views |

### The 133 MHz grade (release 1.4)

The table gives each target of the grade with the figure of run 13's whole
sign-off in the working build, before the release commit 4408ca0, whose
clean checkout gave the same final files and passed again, and the check
that measured it. Targets that the grade shares with release 1.3 and that
the ECO cannot move (outline, throughput and latency in cycles, coverage,
mutants) read as above. Everything in it is signed off.

| Target | Limit | Measured | Check |
|---|---|---|---|
| clk setup, slow corner, extracted | 7.5 ns period | WNS +0.047 ns (func), +0.048 ns (func_off), TNS 0 | sign-off slack |
| txclk and shift setup, slow corner | 6.6667 ns, 40 ns | met (shift +15.8 ns) | sign-off slack |
| Hold, slow, typical and fast corners, every mode | no negative slack | worst +0.092 ns (fast, every mode) | sign-off slack |
| Port budgets | sym_in 3.4, sym_out 4.25, tb 3.0 ns, pc_ and scan_ 3.75 ns | met; eight capture registers on scan port paths listed as clocked apart | sign-off slack, clocks |
| Static IR drop at the peak window at 7.5 ns | 1.6% on each rail | VDD 0.56%, VDD_SW 1.35%, VSS 0.96% | sign-off ir |
| DRC, LVS, antennas, router checks | none | 0 (extra rules included), clean, 0, 0 | sign-off drc, lvs, antenna, routing |
| Die area, aspect | 3,864,000 um2, 1.2 to 1.4 | release 1.3's outline, 3,863,507 um2, 1.267 | sign-off goals |
| Tone period, tone latency, symbol at 7.5 ns | 19, 64, 14,687 cycles | 18, 57, 9,243 | sign-off goals |
| The ECO against its plan: cells added, removed, moved, resized, nets routed | at most 350, 0, 250, 250, 1,500 | 269, 0, 94, 219, 1,127; ports, pins, pin order, outline and logic kept | sign-off frozen and goals |
| Capture registers' clock offset, slow and fast | 0.30 to 0.50 ns, 0.12 to 0.22 ns | +0.360 ns, +0.158 ns; every other group within 0.3 ns, clock pin slew 96.8 ps | check-clocks with eco/grade133/offsets.tsv |
| Power at the peak window | | 110.3 mW at 7.5 ns (97.8 mW at 8.5106 ns) | sign-off power |
| Final netlist against release 1.3's patched RTL with scan_mode free | equal | equal | grade133-equivalence |
| Scan, isolation, BIST and spare checks | as release 1.3 | all 24 chains shift; check-iso and cases A to F pass; BIST of all 14 macros passes; every spare but ECO 3's three on its ties | sim-checks, check-iso-scan, check-spares |
| Hand-off views read back | each view agrees with the layout | abstract, 9 models (within 29.7 ps), power intent and netlist pass | grade133-check-views |

The cell counts at the other lane counts were 40,803 at five, 43,698 at six
and 51,860 at eight, from flat synthesis. Five lanes gave 78 cycles of latency
in the bench, and six lanes about 65 by the canceller's own measurement plus
the band's cycles, so seven is the smallest lane count that meets 64 cycles,
and no legal choice comes near the planned 31,000 cells.

## What is closed and what is open

The RTL was frozen at commit 0730546, and release 1.0's sources stay as they
were; ECO 1 changes one line of them through a patch. The outline was sized
again after the freeze to the specification's goals, with the RTL unchanged:
a band of 40 rows, macro channels of 16 rows between pin edges and 8 under
row 0, and a center column of 613.20 um (the record of run 7). An ECO stage
repairs the routed database to margins on the layout tool's own extraction,
which now uses the technology LEF's cut resistances as the sign-off does. The
hand-off views are described, with their limits, in Sesia-VEC integration
notes, section 2. ECO 2 adds spare cells to release 1.1's layout and changes
no source. ECO 3 rewires three of those spares on metal only for the
isolation hold, and its sources carry the change as a patch on top of ECO
1's. The 133 MHz grade (release 1.4) changes no source and no function:
it is release 1.3's layout after a timing ECO, with its own constraints,
configuration and locked limits, and both grades build from one checkout.
Release 2.0 is a new layout from synthesis of release 1.3's sources with
the respin's patch, by the release flow with the respin's settings; every
release builds from the same checkout, and releases 1.0 to 1.4 rebuild to
the final files of runs 9 to 13.

Release 2.0 has no open item: every target of its table is met and signed
off, and nothing stands in a pending list. What was left unchecked or
found weak is listed with the other releases' below.

Open item of release 1.4: the plan meant the grade to hold at the kit's
newer Liberty (revision 0.1.4) as well as at the sign-off's (0.1.3). On the
sign-off's parasitics with the kit's Liberty, five endpoints of the output
merge miss 7.5 ns: u_bypass.read_ptr_q into port_data_q[52] by 0.111 ns
(a221oi_1 and o21ai_1 stages on long wires, which have no larger drive in
the library) and four from sym_out_ready by up to 0.012 ns. The layout
stages' own extraction read them up to 0.25 ns better, so the repair left
them; the sign-off, with its Liberty, reads +0.047 ns (the record of run
13, section 6).

Open item of release 1.3: ECO 3 used cluster b18, which is then no longer
complete, so 34 band cells between x = 965 and 1,196 um lie beyond the
intended reach of 150 um from a complete cluster, the worst 158.34 um
(check-spares with the fix's table, design review, DR-49).

Open item of release 1.2: the band's two ends miss the intended reach of
150 um from every cell to a complete spare cluster. Their cells fill the
rows, so no free site lies near enough without moving cells, which ECO 2
must not; the plan gives them 220 um, and 504 cells at the west end and 98
at the east end lie beyond 150 um, the worst 213.96 um away (Sesia-VEC
implementation specification, section 11.3, and design review, DR-44).

Known weaknesses, none of which fails a check:
- The 133 MHz grade's worst setup slack is +0.047 ns at the sign-off's slow
  corner, on the output merge's paths above. Its offset cells are
  sg13g2_dlygate4sd1_1 cells, held to the same 5% derate as every other
  cell; the kit gives no statistical data for them (DR-51 to DR-58 list the
  grade's review and run findings). The layout tool's extraction read
  band paths up to 0.25 ns better than the sign-off's, and the last-path
  stage takes its endpoints from a sign-off run by hand
  (eco/grade133/last_paths.tsv).
- In the 133 MHz grade, eight capture registers on scan port paths are
  exempt from the sign-off's port-register skew limit, and the mean clock
  arrival that every port budget counts from lies 0.055 ns later at the
  slow corner than it would without the offset (integration notes,
  section 14). A spare flop must not hang on the grade's delayed clock
  nets g133_ofs_clk_*.
- Release 1.3's hold flop is in no scan chain and, outside scan mode,
  equals pc_iso_q, so a manufacturing defect that keeps it at isolation off
  is not screened by scan or by a functional test (DR-45). Release 2.0
  screens it with a scan test step that the integrator must run
  (Sesia-VEC implementation specification, section 14.4, and
  lp-hold-screen); releases 1.3 and 1.4 have the same logic and can use
  the same step. Remaining spare
  flops have the same clocking limit as before: most leaf nets carry the
  fanout limit of 8, so a fix hangs the cluster's buffer one level above the
  leaves (DR-39). A fix that adds a clamp must extend the power intent and
  the netlist checks of isolation, which count 102 clamps (DR-40).
- Release 2.0, the first layout built from release 1.3's sources, keeps
  the hold flop out of the chains as a stated exception that the floorplan
  and scan checks take by name with its reason (DR-46). Its tree stage
  resized the hold to sg13g2_sdfrbpq_1; no stage after the scan stage
  restitches the chains (DR-64).
- Release 2.0's power run charges the macros from independent pin duties
  and credits their writes with 0.77 mW against 7.31 mW by count, so the
  signed-off 56.06 mW is 12 mW below the count-based 68.11 mW. Both meet
  85 mW; lp-power holds the counted total, each gate's pulses and each
  macro's write pins. Glitch power is left out of both. VDD_SW's drop at
  the counted power was estimated (about 0.83%), not run.
- Release 2.0's registers draw 26.7 mW against about 24 mW in the plan:
  the gated output rows and tone lines still see their shared data buses
  toggle in every cycle.
- Release 2.0's clock arrives 0.21 ns later than release 1.3's at the slow
  corner (mean 1.883 ns), so its models differ from release 1.3's in every
  clocked arc (integration notes, section 15). Its worst tree pin and gate
  pin read 139.6 and 139.0 ps, about 10 ps under the limit. Its spare flops
  must be hung above the group gates and one level above the leaves
  (DR-60).
- In the draw of release 2.0's patched RTL, three mutants survive that no
  port shows (Sesia-VEC verification plan, section 7.2): mutant 106 of the
  write queue's second mark place, which a property proof on the scheduler
  and the queue shows is never used (`make lp-mark-proof`, not part of
  the sign-off or CI), and mutants 20 and 98, argued from the RTL. The
  sign-off's RTL check rests 357 compare points of the lanes' products on
  random cycles, which the project's own equivalence proves in full.
- ECO 2's and ECO 3's layout stages hold the nets near the routed ones as
  fixed copies of their wires, a method of the project's own
  (eco/eco2/hold.tcl); the sign-off's routing, DRC and LVS checks found the
  results clean. ECO 3 routes each of its ten nets again as a whole, so
  _3340_, tree_49_net, clknet_10_7__f_clk and iso_n took new paths.
- Release 1.1's hand-off power intent listed ECO 1's new fill cells among
  the switched domain's elements, which the netlist does not hold; the
  generator now skips fill by master (DR-43). Release 1.1's views were not
  built again.
- The test program must hold pc_iso_en still while scan_mode is high
  (DR-34). In release 1.3 a low pulse between two clk edges opens no clamp
  and no capture edge is needed before scan_mode falls (DR-33 is closed),
  but a low pulse across a clk edge opens the clamps until the pin rises and
  leaves the hold released until a later edge samples the pin high, so
  scan_mode must not fall before that edge (DR-47). Releases 1.1 and 1.2
  still need the capture edge, and their targets report check-iso-scan's
  cases D to F as a listed miss.
- The worst channel mouths carry 91% of their usable tracks, and 15-row
  channels overflowed, so the channels have little room for growth.
- Four ends stay under the ECO's hold margin of 0.08 ns on the layout tool's
  extraction, where the repair found no free site (two through-bus inputs
  and scan_out[19] and scan_out[20]); the sign-off reads at least +0.091 ns.
- Mutants survive that no port shows in any legal sequence (the record of
  run 3 and Sesia-VEC verification plan, section 6): five in the draw of
  ECO 3's patched RTL, one of them on the clamps' enable ('~pc_iso_q' stuck
  at 1). With the hold, that mutant differs from the design only in the
  first cycle after a scan exit, and the netlist checks of isolation test
  the clamps instead.
- The DRC deck's density rules were not run, and the TopMetal2 straps cover
  20% of the switched region against a minimum density of 25% in the
  technology LEF (item DR-27), which the chip's fill must take.
- The timing models' rst_n and tx_rst_n arcs lie within 30 ps of the block's
  own timing, the other arcs within 5 ps; the views' parasitics give port
  slacks within 36 ps of the layout's (release 1.3, typical corner, shift). The fast SRAM model is characterized
  at -55 C against -40 C for the cells.

The maps of the static drop of each rail are in doc/images (ir_VDD.png,
ir_VDD_SW.png, ir_VSS.png), and the trial route's congestion map, which has
no overflow left, in doc/images/congestion.png; both are from run 8's layout,
which runs 9 to 12 keep but for the hold cells, ECO 1's multiplexer, ECO
2's spares and ECO 3's ten nets.

## Using it

The project needs the `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout, Verilator and Python 3.11 with pytest. The synthesis,
layout, simulation and equivalence tools, their versions and the steps that
each one runs are given in tools/README.rst.

The test command is `make ci`, which runs the model's unit tests, checks that
the generated vector cases rebuild exactly, runs the sign-off command's lock,
design, bench, coverage and mutant checks, the same model, case, lock, design
and bench checks on ECO 1's patched copy, the lock and description of ECO 2's
configuration, the lock, design and bench checks on ECO 3's patched copy,
the lock, design and bench checks of the 133 MHz grade (every bench run at
7.5 ns), the bench at five and eight lanes, the flow through global placement with
equivalence to the RTL, early sign-off and the floorplan check, and for
release 2.0 its lock, design and bench checks and its flow through global
placement with the equivalence of that netlist and the early sign-off
(`make ci-lp`). `.ci/run`
installs what it needs and runs it. `make signoff` builds every stage to the
GDS and runs the whole sign-off and the project's own checks, `make views
check-views` builds the hand-off views and reads them back, and `make release`
runs all of them and the sign-off command's release bars. For release 1.1,
`make eco1-signoff`, `make eco1-views eco1-check-views` and `make
eco1-release` do the same on ECO 1's layout, and for release 1.2 the eco2
targets on ECO 2's layout, with `make eco2-plan` (the plan's table written
again and compared), `make check-spares` (the spare report) and `make
eco2-picture`, and for release 1.3 the eco3 targets on ECO 3's layout, with
`make eco3-picture`. For release 1.4, the 133 MHz grade, `make
grade133-baseline` times release 1.3's layout at 7.5 ns by class, `make
grade133-final` runs the ECO's stages, `make grade133-signoff` (the
sign-off and `make grade133-own`), `make grade133-views
grade133-check-views` and `make grade133-release` sign it off, build its
views and run the release bars on signoff/sesia_vec_133.toml, and `make
grade133-picture` draws its changed cells. For release 2.0, `make lp-src`
patches its sources, `make lp-final` lays them out, `make lp-signoff` runs
the whole sign-off on signoff/sesia_vec_lp.toml and the own checks (`make
lp-own`, with `make lp-power` for the counted power and the gates),
`make lp-views lp-check-views` builds and reads back its views, `make
lp-release` runs all of them and the release bars, and `make lp-picture`
draws its gates and spares.

| Folder | Contents |
|---|---|
| doc/ | Specification, block interface, design review, verification plan, integration notes |
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | Self-checking testbench |
| model/ | Reference model and the generators of tests/cases/ and tests/sim_cases/ |
| tests/ | Vector cases, the benches of the project's own simulation checks, the planted faults of ECO 1, ECO 3 and the respin, and the respin's extra bench and spare-clock tables (tests/lp/) |
| constraints/, upf/ | Timing constraints of the three modes (the 133 MHz grade's in constraints/grade133/), power intent |
| flow/ | Floorplan, grid, scan, placement, clock-tree, routing and ECO scripts, and the settings of the outline attempts (variants/) |
| respin/ | The low-power respin (release 2.0): its RTL patch, layout settings, spare planner, own checks, duty run and make includes |
| eco/ | ECO 1: the patches to the sources, its layout stages and make include; ECO 2: the spare plan's generator and table, its layout stages and make include; ECO 3: its patch, its table of connections, its layout stages and make include; grade133: the 133 MHz grade's baseline timing and classes, offset windows, layout stages, last-path and branch tables, and make include |
| scripts/ | The project's own checks, pictures and the GDS merge |
| tools/ | Tool include, synthesis script, simulator settings and equivalence job |
| signoff/ | Sign-off configurations of release 1.0, ECOs 1 to 3, the 133 MHz grade and the low-power respin, and the locked limits of each |
| runs/ | Table of runs and a record of each run that decided something |
