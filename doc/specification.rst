.. ============================================================================
.. specification.rst - design, pipeline, floorplan and power grid
.. ============================================================================

======================================
Sesia-VEC implementation specification
======================================

1. Design
=========

Sesia-VEC is the upstream crosstalk canceller of an eight-line VDSL2 vectoring
processor, built in IHP SG13G2. For each tone it takes the eight received
samples z, after the per-line FEQ, and returns the result of an order-two
Neumann series, x1 = z - F z and x2 = z - F x1. F holds the 56 off-diagonal
normalized crosstalk terms of the tone. The coefficients of all 512 tones of
the block's slice are kept in 14 SRAM macros and written by the host through
in-band configuration words. A 256-bit through bus on a second clock crosses
the block unchanged.

The block is one flat hard macro with two power domains. The canceller
(instance u_canceller, with the lanes, the coefficient store, the operand
registers and the memory BIST) is on the switched supply VDD_SW, which the
board removes while the canceller is not needed. The link logic, the bypass,
the registers, the isolation clamps, the clock gate and the through bus are on
the always-on supply VDD. VSS is common to both. While the canceller is off,
tones take the bypass and leave with z unchanged.

The main figures are listed below.

.. table:: Main figures

   ========================== ================================================
   Figure                     Value
   ========================== ================================================
   clk                        117.5 MHz (8.5106 ns)
   txclk                      150 MHz (6.6667 ns), asynchronous to clk
   Scan shift                 25 MHz (40 ns) on both clock ports
   Cycles in one symbol       14,687 (117.5 MHz at 8,000 symbols/s)
   Lanes (parameter LANES)    7, legal from 5 to 8
   Slot length T              ceil(112 / LANES), 16 cycles at seven lanes
   Tone latency limit         64 clk cycles
   Coefficient store          14 x RM_IHPSG13_1P_512x64_c2_bm_bist
   Size estimate              about 31,000 cells
   Outline (first estimate)   about 2,180 x 1,675 um
   Outline (frozen)           core 2,192.16 x 1,723.68 um, die 2,212.32 x 1,746.36 um
   ========================== ================================================

Release 3.0 (section 15) holds the same coefficients in seven
RM_IHPSG13_1P_1024x64_c2_bm_bist macros, two slices to a macro, on a smaller
outline. Its other figures are those of the table.

2. Data formats
===============

The beat format, type codes, configuration words and status words are
specified in Sesia-VEC block interface, sections 3 to 5, and the rounding of a
row result in section 6.2 of that document. Inside the block a tone is held as
a 256-bit word in the order of its four beats, with line i in bits
[32i+31:32i] and its 16-bit I value in the low half.

Coefficients are 8-bit two's complement codes in Q1.7, one for I and one for
Q. Term k = 7i + m of a tone is the crosstalk from line j into line i, with
j = m for m < i and j = m + 1 otherwise. A complex product of a sample and a
code needs 25 bits, and a row sum of seven products with 128 z[i] and the
rounding constant fits in 27 bits. Sums are kept at full width, and the only
rounding is the one of the row result.

3. Canceller pipeline
=====================

3.1 Slots
---------

The canceller works in slots of T = ceil(112 / LANES) cycles. A slot carries a
stream of 112 complex products. Positions 0 to 55 are pass 1 of tone n in term
order, and positions 56 to 111 are pass 2 of tone n-1. In slot cycle c, lane l
computes stream position LANES c + l, and positions above 111 are idle. Pass 2
of a tone therefore runs one slot after its pass 1, when its x1 is complete. A
slot starts when a tone is complete in z_in or a pass 2 is owed, and only when
the output buffer has room for the tone that its pass 2 finishes. A slot that
carries only a pass 2 still lasts T cycles. Such a slot waits up to three
cycles for a first beat that is admitted late, as one behind a line join of
14 writes is, so that tone costs those cycles and not a whole slot.
Releases 2.6 and 3.6 wait for a held tone whose source pauses only while
the tone ahead of it can wait, start the slot without it after that, and
open the admission window two cycles earlier (section 19).

The stages are listed below.

.. table:: Pipeline stages

   ===== =========== ==========================================================
   Stage Unit        Work
   ===== =========== ==========================================================
   S0    slot_sched  Slot counter and cycle, schedule tables fixed at
                     elaboration
   S1    operand_sel Each lane picks its coefficient and x value, with the
                     mask applied
   S2    mac_lane    One complex 16 x 8 multiply per lane
   S3    row_accum   Segmented sum of the cycle's products into at most two
                     rows
   S4    row_accum   Accumulation in a one-cycle loop, finished row sums
                     registered
   S5    row_finish  128 z[i] minus the row sum, rounding and saturation,
                     result written to x1_wr or the output buffer
   ===== =========== ==========================================================

Each stage ends in a register. The x operands are held in five 256-bit
registers. z_in assembles the arriving tone, z_p1 holds tone n for pass 1 and
z_p2 holds tone n-1 for pass 2. x1_wr collects the pass-1 rows of tone n and
moves to x1_rd, which pass 2 reads in the next slot. The last cycle of a slot
carries pass-2 terms of row 7 at all legal lane counts. The registers that S1
reads (z_p1, z_p2, x1_rd and the pass-2 coefficient words) change at the S1
boundary, one cycle after the S0 boundary. A row takes its z[i] in the cycle of
its first term and carries it to S5. A row that finishes after the boundary therefore
still subtracts the right sample.

3.2 Slot arithmetic
-------------------

A cycle's products belong to at most two rows, because a row has seven terms
and LANES is at most 8. Two rows end in the same cycle only at eight lanes,
and row_finish accepts two rows per cycle for that case. Lane l only sees
stream positions congruent to l modulo LANES, and its coefficient multiplexer
is fixed at elaboration. All pass-1 rows must reach x1_wr before the S1
boundary, which leaves T - ceil(56 / LANES) cycles after the last pass-1 term
for the five stages S1 to S5. The figures for each legal lane count are listed
below.

.. table:: Slot arithmetic by lane count

   ===== == =========== ============ ============= ============ =========== ===========
   LANES T  Lane-cycles Idle         Last pass-1   Cycles for   Coefficient x inputs
            per slot    lane-cycles  term cycle    S1 to S5     inputs per  per lane
                                                                lane
   ===== == =========== ============ ============= ============ =========== ===========
   5     23 115         3            11            11           24          16
   6     19 114         2            9             9            20          16
   7     16 112         0            7             8            16          4
   8     14 112         0            6             7            14          16
   ===== == =========== ============ ============= ============ =========== ===========

At seven lanes the stream fills all lane-cycles, and slot cycle c carries row
c alone. Lane l then always handles term column m = l, and its x operand is
line l or l+1 of z_p1 in pass 1 and of x1_rd in pass 2. At the other lane
counts, 7 and LANES have no common factor, and a lane meets all seven term
columns.

3.3 Tone admission and latency
------------------------------

The input paces itself. While a slot runs, the first beat of the next tone is
passed to the canceller (beat_admit) only in a window that lets its four beats
reach z_in as the next slot starts. Outside the window a waiting first beat
stays in the input register, which recognizes it by its type code. A first
beat presented in the first cycle of its window loses no cycle to the slot,
and a full-rate stream gets one tone every T cycles.

Tone latency is counted as in Sesia-VEC block interface, section 10. For a
tone whose first beat is presented in the first cycle of its window, it is the
sum of two cycles of input path, three further beats, the 2T cycles of the
tone's two slots, the five stages S1 to S5, and three edges of output path
(the band register behind the clamps, the port register and the transfer),
which gives 2T + 13. In a back-to-back stream without configuration words, the
first beat of each tone is taken right behind beat 3 of the previous tone and
waits T - 4 cycles for its window, which gives 3T + 9. A first beat that
waits its longest for a window, taken as a slot starts that it cannot join,
is allowed T + 2 cycles more than one presented in its window, which gives
3T + 15: 63 cycles at seven lanes, 57 at eight, 72 at six and 84 at five.
The testbench holds every tone whose four beats are offered on consecutive
cycles to the 64-cycle limit at seven and eight lanes and to 3T + 15 at
five and six, where two slots and the wait for a window exceed the limit.
These counts are estimates until the testbench measures them as FIGURE
tone_latency, and they are listed below with the time that 512 tones take at
full rate.

.. table:: Throughput and latency by lane count (latency estimated)

   ===== == ================ ============ ================== ==================
   LANES T  512 tones        Share of a   Latency, first     Latency, tones
            (cycles)         symbol       beat in window     back to back
   ===== == ================ ============ ================== ==================
   5     23 11,776           80.2%        59                 78
   6     19 9,728            66.2%        51                 66
   7     16 8,192            55.8%        45                 57
   8     14 7,168            48.8%        41                 51
   ===== == ================ ============ ================== ==================

The link carries one beat or configuration word per cycle, so at seven lanes a
slot leaves 12 link cycles for configuration words at full tone rate. A line
join that writes 14 terms after each tone puts 18 items per tone on the link,
and the tone period during a join is then 18 cycles (9,216 cycles for 512
tones). This is within the tone period limit of 19 cycles.

3.4 Choice of seven lanes
-------------------------

LANES is 7. At six lanes a first beat taken right behind the previous tone
waits up to T - 4 = 15 cycles for its window, which takes a back-to-back
stream to about 66 cycles of latency, over the 64-cycle limit. Five lanes are
worse on latency and use 80% of the symbol. Seven lanes are the smallest count
that meets the limit on a back-to-back stream, with about 7 cycles of margin.
They also fill all lane-cycles, give one row per cycle and cut each
lane's x multiplexer to four inputs. LANES stays a parameter from 5 to 8, and
the final choice follows the first synthesis and the latency test.

4. Units
========

The units are listed below, one module per file.

.. table:: Units

   ============ ========= =================================================================
   Unit         Domain    Function
   ============ ========= =================================================================
   sesia_vec    both      Top level, ports, domain boundary
   in_port      always-on Input port registers and the waiting first beat
   cfg_parser   always-on Beat position, tone index, framing errors, configuration words
   ctrl_regs    always-on CTRL, MASK, flags, counters and status word snapshots
   path_ctrl    always-on ready, path choice between tones, drain and zero completion
   bypass       always-on Passes tones with z unchanged while the canceller is not used
   out_merge    always-on Output port register, canceller, bypass and status beats in
                          stream order
   iso_clamp    always-on One clamp of a canceller output (sg13g2_and2_1)
   clock_gate   always-on Gate of the switched clock branch (sg13g2_slgcp_1)
   reset_sync   always-on Two-flop reset synchronizer with asynchronous assertion
   through_bus  always-on Two txclk stages of the 257-bit through bus
   canceller    switched  Top of the switched domain
   slot_sched   switched  Slot counter, admission window, schedule tables (S0)
   tone_regs    switched  z_in, z_p1, z_p2, x1_wr and x1_rd
   operand_sel  switched  Coefficient and x operand of each lane, mask applied (S1)
   mac_lane     switched  Complex 16 x 8 multiply (S2)
   row_accum    switched  Segmented sum and accumulation (S3, S4)
   row_finish   switched  Subtraction, rounding and saturation (S5)
   out_buf      switched  Output buffer of two tones
   coef_store   switched  Coefficient macros, write queue and BIST
   write_queue  switched  Coefficient writes held in stream order
   coef_bank    switched  One macro with its capture and pass-2 word registers
   sram_512x64  switched  Wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
   mbist        switched  March C- controller for the 14 macros
   ============ ========= =================================================================

The flow finds the following instances by name: u_canceller,
u_canceller/u_store/g_bank[m].u_bank (m = 0 to 13) with u_sram/u_macro inside,
u_clock_gate, u_rst_sync, u_tx_rst_sync, u_through_bus and the clamp instances
u_iso*.

5. Coefficient store
====================

5.1 Organization and reads
--------------------------

Term k of a tone lives in macro k/4 (integer division) at the word address
equal to the tone index, in bits [16s+15:16s] with s = k mod 4 and the I code
in the low byte. The address, write data, bit mask and BIST nets are common to
all 14 macros, and only the enables are per macro. A write drives the term
four times on A_DIN and sets A_BM over the 16 bits of its slot. The 64 data
pins and 64 mask pins of a macro are thus driven from 16 and 4 nets.

All 14 macros are read once per tone, together, two cycles before the tone's
slot, and a tone uses one coefficient value in both passes. A read started in
cycle t is sampled by the macros at the end of cycle t, and the capture
register of each bank loads A_DOUT at the end of cycle t+1. A_DOUT arrives
6.48 ns after the clock at the slow corner, which leaves 1.78 ns of the clk
period after setup uncertainty for the wire, the capture register's setup and
the derate. A_DOUT therefore feeds the capture register next to the macro pins
and nothing else, and no write is scheduled in cycle t+1. The capture
registers hold the pass-1 words. At the S1 boundary each word moves to its
pass-2 register, which pass 2 reads during the next slot. If the capture
registers load at the same edge, the pass-2 registers take the old words.

5.2 Write ordering
------------------

Writes follow stream order. A tone uses all coefficient writes taken before
its first beat and none taken after it. Configuration words are accepted only
between tones, as Sesia-VEC block interface, section 4.1 states. Writes wait
in a queue of eight entries and land in cycles without a read. Taking a first
beat marks its tone, and at most one tone is marked and unread at once. A
first beat is admitted only with z_in empty, z_in empties only when its tone's
slot starts, and that slot waits for the tone's read, which clears the mark.
The write queue of releases 1.0 to 2.0 keeps a second mark place, which a
property proof shows is never used (Sesia-VEC verification plan, section 7.2),
and release 3.0 removes it (section 15.1). A tone is read only when the
writes ahead of it have landed. A write behind a marked, unread tone with the
same index waits until that tone is read, which is at most a few cycles. A first beat is not admitted while the queue holds
more writes than can land before its read. The band refuses writes during BIST
and while ready is clear, and none reach the store then.

5.3 Memory BIST
---------------

mbist runs March C- on all 14 macros at once through their BIST ports, with
A_BIST_EN high. The six elements are up (w0), up (r0, w1), up (r1, w0), down
(r0, w1), down (r1, w0) and down (r0). They run once with a solid background
and once with a checkerboard that alternates by address. The BIST data pins
therefore take two nets and the mask pins a tie. This is 10 accesses per
address, 10,240 access cycles for both backgrounds. The quiet cycles and the
compare pipeline bring a run to the figure in Sesia-VEC block interface,
section 6.4. Both clock pins of each macro take the gated clk, and switching
between the functional and BIST ports switches no clock. All macro enables are
low in the cycle before and the cycle after each change of A_BIST_EN, as the
macro's datasheet requires. A_DLY is tied high on all macros. Each macro has a
comparator and fail bit, and the store's contents are invalid after a run.

6. Clocks, resets and modes
===========================

clk drives both domains. The switched branch is gated by the clock gate
u_clock_gate in the band, next to the domain boundary. Its enable is the
registered pc_clk_en, and scan_mode forces it on. No generated clock is
defined at the gate, so the gated branch is timed as clk. txclk drives only
the through bus, and no signal crosses between clk and txclk.

The reset behaviour and minimum lengths are specified in Sesia-VEC block
interface, section 7. rst_n and tx_rst_n are asserted asynchronously and
released through u_rst_sync and u_tx_rst_sync on their clocks. The canceller's
reset is asserted while the synchronized rst_n or the registered pc_rst_n is
low, and from releases 2.3 and 3.3 on also while the registered pc_iso_en is
high, but for the BIST controller and, from releases 2.4 and 3.4 on, the
registers that it takes data from (section 19.2). scan_mode holds the internal
resets inactive.

The three timing modes are listed below, with the names that the constraints
and the sign-off configuration use.

.. table:: Timing modes

   ======== ========= ========= ============================== ================================
   Mode     clk       txclk     Case analysis                  Scope
   ======== ========= ========= ============================== ================================
   func     8.5106 ns 6.6667 ns scan_en = 0, scan_mode = 0     Both domains, power-control
                                                               ports timed
   func_off 8.5106 ns 6.6667 ns scan_en = 0, scan_mode = 0,    Always-on logic, clamps and
                                pc_iso_en = 1, pc_clk_en = 0   through bus
   shift    40 ns     40 ns     scan_en = 1, scan_mode = 1,    Shift paths of all 24 chains
                                pc_iso_en = 0
   ======== ========= ========= ============================== ================================

Setup uncertainty is 3% of each period (0.2553 ns, 0.2 ns and 1.2 ns) and hold
uncertainty is 50 ps. Derates are 5% early and late on cells and nets. Setup
and hold are checked at the slow corner (1.08 V, 125 C) and hold at the fast
corner as well.

The 133 MHz grade (section 13) has the same three modes with clk at 7.5 ns
in func and func_off and a setup uncertainty of 0.225 ns on it; txclk, the
shift clocks, the hold uncertainty and the derates are as above. Its
constraints are the files func.sdc, func_off.sdc and shift.sdc under
constraints/grade133/, which set the periods and source the same clock and
port files.

.. table:: clk by grade

   ========= ============ ============ ================= ================
   Grade     func         func_off     Setup uncertainty Hold uncertainty
   ========= ============ ============ ================= ================
   117.5 MHz 8.5106 ns    8.5106 ns    0.2553 ns         0.05 ns
   133.3 MHz 7.5 ns       7.5 ns       0.225 ns          0.05 ns
   ========= ============ ============ ================= ================

7. Power domains and isolation
==============================

The switched domain is u_canceller and everything below it. Both domains run
at the same voltage and need no level shifter. Nothing is retained. Each
output of u_canceller passes an isolation clamp (iso_clamp, an instantiated
sg13g2_and2_1 kept through synthesis) placed in the band next to the boundary.
The clamps hold the outputs at zero while the registered pc_iso_en is high,
and in scan mode while the pc_iso_en pin is high. In release 1.0 scan_mode
opened the clamps whatever pc_iso_en was (design review, DR-28); ECO 1
changed this in release 1.1. From release 1.3 on they also hold while the
isolation hold, a copy of the registered pc_iso_en in no scan chain, is high
(section 12).
Signals into the canceller need no clamp. The clamped outputs are listed
below.

.. table:: Clamped canceller outputs

   ====================================== =====
   Outputs                                Width
   ====================================== =====
   out_data                               64
   out_valid, idle                        2
   beat_admit, wr_room                    2
   bist_busy, bist_done                   2
   bist_fail                              14
   scan_out (chains 0 to 17)              18
   Total                                  102
   ====================================== =====

Releases 2.4 to 3.6 add window_shut, pass2_waiting, pass2_alone and
stall_wait, 106 clamps in all (section 19.3); releases 2.3 and 3.3 had the
first and the last, 104.

Outside scan mode the clamps and the clock gate are driven by the same
registered copies of pc_iso_en and pc_clk_en that steer the tones, and ready uses the registered
pc_rst_n too. While the clamps hold, the band reads no admission, no write
room and no output beat, and ready is clear. The power sequence is specified
in Sesia-VEC block interface, section 6.3. The UPF describes both domains, the
clamps and the supply nets VDD, VDD_SW and VSS. Release 1.2's spare cells take the
domain of the region they sit in, and a switched spare may reach the band only
through a clamp (section 11.4).

8. Floorplan
============

8.1 Macro stack and outline
---------------------------

The macro is 784.48 um wide and 191.34 um tall. The 14 macros stand in two
columns of seven, flush with the west and east core edges, macros 0 to 6 in
the west column and 7 to 13 in the east column, counted from the south. Each
macro has a 5 um halo on all four sides, which holds no standard cell. From
the south, the orientations are R0, MX, R0, MX, R0, MX, R0 in both columns.
The pin edge of an R0 macro faces south. Row 0 faces a channel of its own
above the band, and rows 1 and 2, 3 and 4, and 5 and 6 face each other across
channels between pin edges. Rows 0 and 1, 2 and 3, and 4 and 5 stand back to
back, 5 um apart, where their halos overlap.

The outline has two goals: a die area of at most 3,864,000 um2, which is the
frozen design's 819,818 um2 of standard cells at 52% of the core area outside
the macros and their halos, plus the core-to-die margins; and an aspect ratio
(die width over die height) from 1.2 to 1.4. The macro stack sets the height,
and the width follows from the area goal. The floorplan stage makes the band
and the channels whole multiples of the 3.78 um row and rounds the core
height up to whole rows. The first estimate uses round figures; the frozen outline has the
channel heights of section 8.5. Both are listed below.

.. table:: Vertical budget

   ================================================= ============== ==================
   Item                                              First estimate Frozen, on the
                                                     (um)           row grid (um)
   ================================================= ============== ==================
   Always-on band (section 8.2)                      150.00         151.20 (40 rows)
   Channel of row 0, including row 0's halo          30.00          30.24 (8 rows)
   Seven macro rows, 7 x 191.34                      1,339.38       1,339.38
   Three channels between pin edges                  3 x 45.00      3 x 60.48 (16 rows)
   Three back-to-back gaps and the north halo, 4 x 5 20.00          20.00
   Sum                                               1,674.38       1,722.26
   Core height                                       about 1,675    1,723.68 (456 rows)
   ================================================= ============== ==================

The two macro columns and their inner halos take
2 x (784.48 + 5) = 1,578.96 um of the width. The die adds 21 sites
(10.08 um) on the west and east and 3 rows (11.34 um) on the south and north,
so that the die corner stays on the track origin. At the frozen height the
die is 1,723.68 + 22.68 = 1,746.36 um tall, and the area goal allows
3,864,000 / 1,746.36 = 2,212.6 um of width, a core of 2,192.4 um. On the
site grid of 0.48 um this is 4,567 sites, 2,192.16 um, which leaves a center
column of 613.20 um. The frozen core is then 2,192.16 x 1,723.68 um, and the
die 2,212.32 x 1,746.36 um, 3,863,507 um2 at an aspect ratio of 1.267.

The macro rows of the frozen outline are listed below, in core coordinates.
The west column stands at x = 0 and the east column at
x = 2,192.16 - 784.48 = 1,407.68 um.

.. table:: Macro rows

   === ============ ============= =========== ================
   Row Macros       Orientation   Pin edge    Lower edge y (um)
   === ============ ============= =========== ================
   0   0 and 7      R0            south       181.44
   1   1 and 8      MX            north       377.78
   2   2 and 9      R0            south       629.60
   3   3 and 10     MX            north       825.94
   4   4 and 11     R0            south       1,077.76
   5   5 and 12     MX            north       1,274.10
   6   6 and 13     R0            south       1,525.92
   === ============ ============= =========== ================

The outline frozen at RTL freeze, a die of 2,199.36 x 1,799.28 um with
channels of 20 and 10 rows, was 49.1% utilized and missed the 52% target.
It was sized again to the goals above from the frozen design's own cell
area, with the RTL unchanged (section 8.5 and design review item DR-21),
and the outline above replaces it.

8.2 Always-on band
------------------

The band runs the full width along the south edge. Its height is set by the
west and east edges, which carry 325 signal pins each within the band. The
west edge holds the symbol input (68 pins) and the through-bus input
(257 pins), and the east edge holds the symbol output and the through-bus
output in the same numbers. The pins lie on Metal3 and Metal5, which are
horizontal with a 0.42 um pitch in the kit's technology LEF. Each layer uses
every second track, and the two layers take turns, so successive pins are
0.42 um apart and the centres of the 325 pins span 324 x 0.42 = 136.08 um.
The floorplan stage centres 163 pairs of tracks (136.92 um) in the band of
40 rows (151.2 um), and the last one holds a single pin, so the pin column
ends 7.14 um above the band's south edge and 7.98 um below its north edge. The through bus lies lowest and the symbol interface
nearest the switched region, in the same order on both edges, so bit i of
tb_in_data and of tb_out_data sit at the same height.

The south edge holds the remaining 57 pins on Metal2 and Metal4: the three
power-control inputs, clk, txclk, rst_n, tx_rst_n, scan_en and scan_mode in
the middle of the edge next to the clock gate, and the scan_in and scan_out
pins of each chain below the middle of its share of the width. The through
bus's first stage sits at the west end of the band and its second stage at the
east end, with the repeaters between them. The band also holds the input and
output port registers, the parser, the registers, the bypass, the clamps and
the clock gate. The clamps and the clock gate sit along the band's north side,
below the center column.

8.3 Channels and center column
------------------------------

The channels are placement area between the halos. The channel of row 0 leaves
six whole rows below the halo of row 0. A channel between pin edges leaves
60.48 - 2 x 5 = 50.48 um and offers 60.48 / 0.42 = 144 horizontal tracks on
each of Metal3 and Metal5. Its edges fall off the row grid, since a macro
and a gap are no whole number of rows, so the channel of rows 1 and 2 holds
13 whole rows and those of rows 3 and 4 and rows 5 and 6 hold 12. It holds
the facing macros' pin edges, whose signal pins are on Metal2, the branches
of the shared macro nets and the capture registers of those macros. Each
capture register sits in the two rows next to its macro's pin edge, every
bit below or above its A_DOUT pin. The macro LEF obstructs Metal1 to Metal4
only, but Metal5 is horizontal and no vertical signal layer crosses a macro,
so every net of a channel between pin edges leaves through the channel's
mouth at the center column (section 8.5). The channel of row 0 also opens
south into the band, and the two share that edge: in the frozen layout 136
nets cross it on Metal2 or Metal4 under the macro columns, 52 of them with a
pin in the channel and 77 band nets that run up into it.

Every net with loads in a channel enters it once: the buffers of synthesis
are removed before placement, and the layout's buffer trees give each net
that loads two or more channels, or has 64 loads or more, one root in each
channel that it loads, at the channel's mouth. Each load of a tie cell gets
a tie cell of its own next to it.

The center column, 613.20 um wide, runs from the band to the north edge. It
holds the lanes, the schedule, the z and x1 registers, the pass-2 word
registers and the output buffer. Read data runs from both columns toward the
middle, while the x operands fan out within the column.

8.4 Utilization
---------------

Utilization is the standard-cell area after placement and design repair, with
scan flops and clock gates and without fill, divided by the core area less the
macros and their halos. A column blocks its width of 789.48 um over a height
of the seven macros plus the south halo of row 0, the three gaps, the north
halo and the two halos of each channel between pin edges, which is
1,339.38 + 55 = 1,394.38 um. The resulting figures are listed below.

.. table:: Area

   ================================================ ============== ==============
   Item                                             First estimate Frozen
                                                    (um2)          (um2)
   ================================================ ============== ==============
   Core                                             3,651,500      3,778,582
   Two columns of 789.48 x 1,394.38 (macros, halos) 2,201,670      2,201,670
   Macros alone, 14 x 150,102.40                    2,101,434      2,101,434
   Area for standard cells                          1,449,830      1,576,912
   Standard-cell area at 52%                        753,911        819,994
   ================================================ ============== ==============

At 31,000 cells the 52% figure means a mean cell area of about 24 um2. The
frozen design's 819,818 um2 of standard cells (run 6) are 52.0% of the
frozen outline's area for standard cells; the routed layout's own figure is
in the README. Release 1.2's spare clusters (section 11) take free sites of
the routed layout and add their own area to that figure.

8.5 Channel heights
-------------------

The channels must carry every net that leaves them through their mouths on
Metal3 and Metal5. The routing stage's global route holds back 0.20 of
Metal3 and 0.05 of Metal5, so a channel carries
(0.80 + 0.95) / 0.42 = 4.17 nets per um of height. The trial global route of
the placed design holds back the same shares, so that it predicts the
routing stage; with the placement's shares (0.50 and 0.15) it showed 3,367
tracks of overflow on a layout that the routing stage took with none (run 6).

The first outline's channels of 20 and 10 rows came from the trial route at
the placement's shares. Run 6's routing-stage route then took at most 233
nets across a mouth between pin edges and 129 across a row 0 mouth. Of the
233, only 175 to 181 came from distinct drivers: the rest were branches of
one net that crossed the same mouth up to 11 times, because the buffers of
synthesis and of design repair that fed a channel's loads stood in the
center column. The channel trees of section 8.3 take such a net across each
mouth once. With them, at most 205 nets crossed a mouth between pin edges on
the same outline. Channels of 14 and 15 rows then overflowed, and the frozen
channels of 16 rows (252 usable tracks) and 8 rows (126) take at most 230
and 115 nets, 91% of their tracks, without overflow. The row 0 figure counts
only the nets that leave at the center column, since the channel of row 0
also trades nets with the band below it.

The band's height stays at 40 rows (section 8.2). At the west edge of the
center column up to 517 nets cross the band horizontally, the through bus's
257 among them, and 40 rows offer 630 usable tracks there. A band of 30 rows
with the side pins at three to every two tracks overflowed there by 328
tracks, and one of 36 rows left 5 tracks at the east edge of the center
column.

The attempts are listed below, each judged at the trial global route with
the routing stage's shares and with placed timing, and the last four also at
the routing stage's own global route. The record of run 7 holds their
figures.

.. table:: Outline attempts

   ======= ================ ===================== ============= ========= ========= ==================
   Attempt Band, channels   Die (um)              Channel trees Overflow, Overflow, Limited by
           (rows)                                               trial     routing
                                                                          stage
   ======= ================ ===================== ============= ========= ========= ==================
   a       40, 17 and 10    2,188.80 x 1,765.26   no            59        n/r       the mouths (87%)
   b       30, 20 and 10    2,193.60 x 1,761.48   no            328       n/r       the band's routing
   c       40, 17 and 10    2,188.80 x 1,765.26   yes           0         n/r       nothing (77%)
   d       40, 14 and 8     2,241.60 x 1,723.68   yes           166       183       the mouths (101%)
   e       40, 15 and 8     2,226.72 x 1,735.02   yes           2         3         the east row 0
                                                                                    mouth (98%)
   f1      36, 16 and 8     2,231.52 x 1,731.24   yes           2         5         the band's routing
   frozen  40, 16 and 8     2,212.32 x 1,746.36   yes           0         0         nothing (91%)
   ======= ================ ===================== ============= ========= ========= ==================

n/r: not run.

9. Power grid and IR drop
=========================

Metal1 to Metal5 carry signals, and Metal5, TopMetal1 and TopMetal2 carry the
grid. The layers are used as listed below.

.. table:: Power grid layers

   ========= ========== ============================================================
   Layer     Direction  Use
   ========= ========== ============================================================
   Metal1    horizontal Cell rails (0.44 um), on VDD_SW and VSS in the switched
                        region and on VDD and VSS in the band
   Metal4    vertical   Macro supply pins (VDD!, VDDARRAY! and VSS!), inside the
                        macros
   Metal5    horizontal Strap pairs across each macro row, over the Metal4 supply
                        pins
   TopMetal1 vertical   Strap pairs north to south, VDD_SW and VSS over the
                        switched region, VDD and VSS over the band, VSS joined
                        across the band edge by a bridge of strap width
   TopMetal2 horizontal Strap pairs east to west and the supply taps
   ========= ========== ============================================================

The macros' VDD! and VDDARRAY! pins connect to VDD_SW and their VSS! pins to
VSS. In an R0 macro the VDD! pins lie in the lower 38.8 um (the interface) and
the VDDARRAY! pins from 45.5 um up, while VSS! runs the full height. One
Metal5 pair, centred at 15 and 25 um, crosses the interface part and a
second pair, 100 um higher, crosses the array. In an MX macro the pairs are
centred at 64.34 and 74.34 um and 100 um higher, counted from the macro's
lower edge, 2 um short of a true mirror but over the same pins. Metal5 straps
over a macro are kept to these two pairs, which leaves the rest of Metal5
over the macros to signals. The strap sizes are listed below.

.. table:: Straps

   ========= ========== ============================ ==========
   Layer     Width (um) Spacing within a pair (um)   Pitch (um)
   ========= ========== ============================ ==========
   Metal5    2.0        8.0                          100.0
   TopMetal1 6.0        4.0                          75.6
   TopMetal2 10.0       6.0                          100.0
   ========= ========== ============================ ==========

Offsets place a pair's first strap by its centre. The first TopMetal1 pair
is centred 20 um from the core's west edge, so its first strap spans 17 to
23 um. In the band the TopMetal2 pairs are centred at 20 and 120 um above
the core's south edge and span 15 to 41 um and 115 to 141 um. In the
switched region the first pair is centred at 180 um (175 to 201 um), and the
last spans 1,675 to 1,701 um, 22.68 um below the core's north edge.

Supply enters on TopMetal2 at the die edge, through taps 20 um wide over the
ends of TopMetal1 straps, spread evenly along the edge. Each tap runs from
the die edge to 10 um inside the core (21.34 um). The band's first strap
keeps exactly the 5 um of rule TM2.bR from the south taps, and the last
switched pair keeps 12.68 um from the north taps. The
taps are listed below.

.. table:: Supply taps

   ====== ========== ==========================================
   Edge   Net        Taps
   ====== ========== ==========================================
   North  VDD_SW     4, from its own board regulator
   North  VSS        3
   South  VDD        4
   South  VSS        3
   ====== ========== ==========================================

The kit's technology LEF gives TopMetal2 a minimum width and spacing of 2 um,
and a spacing of 5 um between lines where one is wider than 5 um and they run
side by side for over 50 um (rule TM2.bR). The TopMetal2 straps are 10 um
wide, so the two lines of a pair are 6 um apart, and the taps keep 5 um from
any strap that they do not join. The spacing is measured on the final layout.

The static IR drop limit of the specification is 1.6% on each rail at the peak
workload's power. Because static drop scales with current, this is 2% (24 mV
of 1.2 V) at 1.25 times that power. The peak workload is the full-rate part of
the testbench's sustained run, between FIGURE peak_start_ns and FIGURE
peak_end_ns, with all eight lines at order two and line-join writes running.
The drop is taken from the TopMetal2 taps.

10. Scan
========

There are 24 scan chains. Each stays within one domain and one clock and needs
no lockup latch. The chains are listed below.

.. table:: Scan chains

   ========== ===================== ========== ===========
   Chains     Logic                 Domain     Clock
   ========== ===================== ========== ===========
   0 to 17    Canceller             switched   gated clk
   18 to 21   Band logic on clk     always-on  clk
   22 and 23  Through bus           always-on  txclk
   ========== ===================== ========== ===========

In the RTL the scan outputs are low, and the canceller's 18 scan outputs leave
u_canceller as ports tied low and pass clamps like the other canceller
outputs. The flops are swapped for scan flops after the floorplan, and the
chains are stitched by location after a first global placement. Each chain
holds at most about 300 flops, which shifts in 12 us at 25 MHz. scan_mode
forces the clock gate on and holds the internal resets inactive. The
registered pc_iso_en sits in chain 20, so in scan mode the clamps follow the
pc_iso_en pin. With the pin low, VDD_SW must be on and chains 0 to 17 pass
their clamps. With the pin high, the band's chains shift with VDD_SW off and
scan_out[0] to scan_out[17] read 0. The rules for pc_iso_en in scan mode and
for leaving it are given in Sesia-VEC block interface, section 9.

Release 1.2 adds one spare flop to each spare cluster (section 11). No spare
flop is in a chain: its scan enable, scan input, D and clock are tied low and
its reset high, and the 24 chains are release 1.1's. Release 1.3 uses the
spare flop of cluster b18 as the isolation hold (section 12). Its scan
enable and scan input stay tied low, so it is in no chain either and is not
tested by scan, and the 24 chains are unchanged.

11. Spare cells
===============

Releases 1.0 and 1.1 hold no spare cells, so ECO 1 changed the base layers.
ECO 2 adds clusters of spare cells to release 1.1's routed layout, so that a
functional fix found after the base masks are made needs new metal masks
only. It changes no function and moves, resizes or rewires no cell of the
design, and its result is release 1.2. This section is its plan, written
before the layout run; the plan's table of sites, eco/eco2/spares.tsv, is
generated by eco/eco2/plan.py from release 1.1's final DEF and holds every
figure below in its header.

11.1 Cluster
------------

A cluster holds the cells that fixes in the control logic most often need:
the power control, the parser, the registers, the path control, the
schedule, the write queue, the BIST control and the ports' handshakes. A band
cluster also holds the clamp cell of the power intent, so that a new output
of the canceller can get its clamp. Each spare input is tied to a tie cell of
its own cluster, so no input floats.

.. table:: One cluster

   ================= ============ ===================================== ==========
   Cell              Count        Inputs tied                           Width (um)
   ================= ============ ===================================== ==========
   sg13g2_sdfrbpq_1  1            D, SCD, SCE, CLK low; RESET_B high    16.80
   sg13g2_mux2_1     1            low                                   4.80
   sg13g2_xor2_1     1            high                                  3.84
   sg13g2_a21oi_1    1            low                                   2.40
   sg13g2_o21ai_1    1            high                                  2.40
   sg13g2_buf_2      1            low                                   2.40
   sg13g2_nand2_1    1            high                                  1.92
   sg13g2_nor2_1     1            low                                   1.92
   sg13g2_inv_1      2            low                                   2.88
   sg13g2_and2_1     1, band only low                                   2.40
   sg13g2_tielo      2, band 3    15 loads, band 17                     3.84, 5.76
   sg13g2_tiehi      1            8 loads                               1.92
   Total             13, band 15                                        45.12, 49.44
   ================= ============ ===================================== ==========

The flop is the design's own scan flop with reset. Its clock is tied low and
its reset high, so it is never clocked or reset, and its scan enable and
scan input are tied low. Each tie cell drives at most 8 inputs, the kit's
default fanout limit, and lies within its cluster, so each tie net is short
and far below any antenna ratio. No spare output is wired. A switched cluster
takes 170.55 um2 and a band cluster 186.88 um2.

Spares serve the control logic only. A fix in the lanes' datapath (a
product, a sum or a rounding) changes wide words of many bits on paths that
use most of the 8.51 ns period; a handful of small gates some 100 um away
cannot mend it, and such a fix needs new base layers.

11.2 Sites
----------

A spare takes only free sites, where the routed layout has fill, and only
where no Metal1 wire or Via1 cut of a signal net lies within one Metal1
spacing (0.18 um) of its footprint, so that no existing net has to be routed
again around it. Release 1.1 routes no signal on Metal1, so the Via1 cuts at
the pins of neighbouring cells are what this rule takes off. Each pin that a
tie reaches (every spare input and each tie output) must also keep one Via1
site on a Metal2 track that no other net's Metal2 wire or via comes within
0.355 um of (half a via pad and one spacing), across and along the track, so
that the ties can be routed without moving another net. Supply rails are the
spare's own and do not count.

The cells of one cluster lie within 30 um and five rows of its anchor. The
plan places the flop first, then the other cells from the widest, each on the
nearest free site within that window that keeps its pins reachable.

11.3 Reach and count
--------------------

Every standard cell of the design should have a complete cluster of its own
domain within 150 um, measured as the Manhattan distance between the cell's
origin and the origin of every cell of that cluster; the reach to a cluster
is its farthest cell. The count follows from the reach: the plan chooses
clusters greedily, each time for the uncovered cell that the fewest possible
clusters reach, the one among those that reaches the most uncovered cells,
until every cell is reached.

The band's two ends cannot meet 150 um. The through bus's first stage and the
symbol input registers fill the west end, and its second stage and the output
registers the east end: within 150 um of the band's south-west corner lie
only 6.24 um of fill, in runs far shorter than the flop's 16.8 um. Meeting
150 um there would move cells of the design, which ECO 2 must not. The plan
gives the band cells with origins at x < 60 um and x >= 2,040 um (die
coordinates) a reach of 220 um and keeps 150 um for every other cell. On the
plan's clusters 504 cells at the west end and 98 at the east end lie beyond
150 um, which misses the intended reach for them and is an open item of
release 1.2.

The spare area may be at most 3% of the standard-cell area.

.. table:: Plan of ECO 2 (from the header of eco/eco2/spares.tsv)

   ============================================ ==================================================
   Figure                                       Plan
   ============================================ ==================================================
   Clusters, always-on and switched             23 and 97
   Spares and tie cells                         1,223 and 383
   Spare area                                   20,842.0 um2, 2.56% of 813,870.9 um2 (limit 3%)
   Worst reach, switched region                 149.82 um (limit 150 um)
   Worst reach, band, x from 60 to 2,040 um     149.70 um (limit 150 um)
   Worst reach, band ends                       209.10 um (west), 213.96 um (east) (limit 220 um)
   Fill cells removed under the spares          1,995
   Cells added (spares and ties)                1,606
   Cells removed, moved, resized                0, 0, 0
   Nets of the design routed again              0 (the sign-off counts the 383 tie nets)
   New nets                                     383 tie nets
   ============================================ ==================================================

The gaps that spares leave in a run of fill get new fill cells, which are
not cells of the design.

11.4 Domains
------------

A spare in the switched region sits on VDD_SW rows, is powered from VDD_SW
and may only take part in switched logic. It is named under u_canceller's
hierarchy (u_canceller/eco2_spare_sNN_ROLE), belongs to the layout's switched
region, and so belongs to PD_SW in the netlist and in the hand-off power
intent, which assign domains by instance. A band spare
(eco2_spare_bNN_ROLE) is on VDD and always-on. Tie cells take their
cluster's domain.

A fix never lets a switched spare drive always-on logic except through the
clamps: a switched spare's output may reach the band only at the data pin of
a clamp. A new signal out of the canceller needs a new clamp: a band
cluster's sg13g2_and2_1 with iso_n on one input, which the power intent must
then list with the other clamps, and the netlist checks of isolation count.
Band spares may drive switched logic, since inputs of the canceller need no
clamp. While VDD_SW is off the switched spares are unpowered like the rest
of the canceller, and nothing in the band reads them. The spare report
traces every net with a driver in the switched region and fails on any load
in the band other than a clamp's data pin.

11.5 Scan, equivalence and simulation
--------------------------------------

No spare flop is in a scan chain (section 10). A fix that uses a spare flop
leaves it out of the chains unless the fix also restitches a chain, which
changes the test program; a flop used without restitching is not tested by
scan. To clock it, the fix must find a clock net with a free load under the
kit's fanout limit of 8. 729 of the 853 leaf nets of the tree carry 8 loads
already, so a fix usually hangs the cluster's buffer on the nearest tree net
with a free slot, one level above the leaves, and clocks the flop from it;
the flop is then clocked about one buffer early, and hold must be checked.

Before the layout run two checks were made on scratch layouts. A short
sign-off run on a layout with two clusters, whose tie routing had moved five
nets of the design, passed structure, equivalence, gate-level simulation and
the frozen layout, with the spares under the exception, which the logic and
clock-tree items each used for the two spare flops; no entry was needed
otherwise. A second run on a layout of an earlier table of the whole plan
(119 spare flops) passed the constrained, clocks, exceptions and electrical
checks, so the flops' clock pins tied low need no entry. The whole sign-off
of release 1.2 is in the record of run 11.

12. Isolation hold
==================

In releases 1.1 and 1.2 the registered pc_iso_en (pc_iso_q) sits in chain
20, so after a shift with VDD_SW off it holds whatever the last shift left.
When scan_mode falls with no capture edge before it, the clamps follow that
value and can pass the unpowered canceller outputs into the band until the
next clk edge, and holding rst_n low across the fall still leaves a pulse
while the reset reaches the register (design review, DR-33). ECO 3 adds a
second copy of the registered pc_iso_en outside every scan chain, which
keeps the clamps closed, and makes the change on release 1.2's routed layout
with its spare cells and new metal only. Its result is release 1.3. This
section is its requirement and plan.

12.1 Required behaviour
-----------------------

The isolation hold must meet the following.

* With pc_iso_en high, every clamp holds 0 through shift, capture and the
  fall of scan_mode, with or without a capture edge before the fall, and
  with rst_n high or low across it.
* In func and func_off nothing changes cycle for cycle. The clamps follow
  the registered pc_iso_en, timed to the output beats as in release 1.2.
* In scan mode with VDD_SW on and pc_iso_en low, chains 0 to 17 pass the
  clamps from the first rising edge of clk after pc_iso_en falls, and all 24
  chains shift.
* A low pulse on pc_iso_en in scan mode that contains no rising edge of clk
  leaves every clamp closed. A low pulse across a rising edge still opens
  the clamps from that edge to the end of the pulse and releases the hold
  until a later edge samples the pin high, so the block interface keeps
  pc_iso_en static while scan_mode is high (DR-34).

12.2 Logic
----------

The hold flop u_power_ctrl.u_iso_hold takes pc_iso_en on every rising edge
of clk in every mode, and is reset with pc_iso_q by the synchronized rst_n,
to isolation on. Outside scan mode it therefore always equals pc_iso_q, and
in scan mode it keeps following the pin, since it is in no chain. The
clamps' enable becomes

    iso_n = (scan_mode ? ~pc_iso_en : ~pc_iso_q) & iso_hold_n

where iso_hold_n is the flop's output, low while it holds isolation on. In
func and func_off the new term equals the old one, so iso_n is unchanged.
In scan mode with the pin high the flop holds iso_hold_n low from the first
edge on, and iso_n stays low whatever pc_iso_q and scan_mode do. The reset
only drives the flop to the value that it already has there.

The sources of release 1.3 carry the change as eco/eco3/rtl.patch, applied
after ECO 1's patches to a copy under build/eco3/src. The patch instantiates
the flop as the kit's sg13g2_sdfrbpq_2 with its scan enable and scan input
tied low. The layout's scan swap and stitching take only sg13g2_sdfrbpq_1
and sg13g2_sdfrbp_1, so an implementation from these sources also leaves
the flop out of every chain, and synthesis keeps the instance. The
project's floorplan and scan checks would count that flop as a scan flop
outside every chain and fail, so they must learn it before such an
implementation is signed off (design review, DR-46); no layout was built
from these sources. The patch
also updates the comment of the power intent, whose isolation signal is
still iso_n.

12.3 Plan
---------

The change uses three cells of band cluster b18, the complete cluster
nearest u_power_ctrl. Its flop lies 77 um from pc_iso_q and its AND gate
23 um from the iso_n buffer tree_353. The cluster's flop is the hold, its
buffer clocks the flop and its AND gate gates iso_n. The connections are
listed below, as in eco/eco3/rewire.tsv, which the layout script reads.

.. table:: Connections of ECO 3

   ==================== ======= ================== ==================
   Cell                 Pin     Release 1.2        Release 1.3
   ==================== ======= ================== ==================
   eco2_spare_b18_sdff  D       eco2_spare_b18_lo0 _3340_
   eco2_spare_b18_sdff  CLK     eco2_spare_b18_lo0 eco3_hold_clk
   eco2_spare_b18_sdff  RESET_B eco2_spare_b18_hi0 tree_49_net
   eco2_spare_b18_sdff  Q       open               eco3_iso_hold_n
   eco2_spare_b18_buf   A       eco2_spare_b18_lo1 clknet_10_7__f_clk
   eco2_spare_b18_buf   X       open               eco3_hold_clk
   eco2_spare_b18_and2  A       eco2_spare_b18_lo0 eco3_iso_sel
   eco2_spare_b18_and2  B       eco2_spare_b18_lo1 eco3_iso_hold_n
   eco2_spare_b18_and2  X       open               iso_n
   eco1_iso_mux         X       iso_n              eco3_iso_sel
   ==================== ======= ================== ==================

_3340_ is the inverted pc_iso_en at the D pin of pc_iso_q, which holds the
complement too, so the spare flop's reset to 0 means isolation on.
tree_49_net is pc_iso_q's own reset net and carries 6 loads after the
change. Every leaf net of clk near the cluster carries 8 loads already, so
the cluster's buffer hangs on clknet_10_7__f_clk, one level above the
leaves, which then carries 7 loads. The flop is clocked through that buffer
in place of a leaf buffer, which puts its clock about 60 ps ahead of
pc_iso_q's at the slow corner, and its hold times are checked in every mode.
The flop's scan enable and scan input stay on their ties, so it is in no
chain, and every unused spare input stays on its tie.

Ten nets are routed: the three new nets, four nets of the design that gain
or change pins (_3340_, tree_49_net, clknet_10_7__f_clk and iso_n) and the
cluster's tie nets eco2_spare_b18_lo0, lo1 and hi0, which lose pins. They
are routed on Metal1 to Metal5 with every signal net near them held as it
is, by ECO 2's method (section 11). No cell is added, removed, moved or
resized, the fill stays as it is, and the frozen layout keeps the base
layers of release 1.2. Cluster b18 is then no longer complete, and the reach
of its region is taken from the clusters that remain.

.. table:: Plan of ECO 3

   ============================================ ==============================
   Figure                                       Plan
   ============================================ ==============================
   Spares used                                  3, of cluster b18
   Cells added, removed, moved, resized         0, 0, 0, 0
   Nets routed                                  10 (3 new)
   Loads on clknet_10_7__f_clk, tree_49_net     7 and 6 (limit 8)
   Wires and vias                               Metal1 to Metal5 only
   Complete band clusters after the fix         22 of 23
   Worst band reach after the fix               158.34 um, 34 cells beyond 150 um
   ============================================ ==============================

12.4 Checks
-----------

The sign-off's equivalence and gate-level simulation compare in functional
mode with scan_mode at 0, where the hold changes nothing, so release 1.2's
netlist would pass them against the patched sources. The final netlist is
therefore also proved against the patched sources with scan_en at 0 and
scan_mode free, as for ECO 1. check-iso-scan judges the fall of scan_mode
without a capture edge, with rst_n high and with it low across the fall,
and the low pulse on pc_iso_en of section 12.1. Releases 1.1 and 1.2 fail
these cases, which their own targets list as a miss of those releases. The
spare report reads the plan and checks every used pin and every tie.

13. Faster grade
================

The 133 MHz grade is the same block with clk at 7.5 ns: the same function,
outline, pins and pin order, and every other limit of the specification as
it is (txclk 150 MHz, shift 25 MHz, setup uncertainty 3% of each period, 50
ps for hold, 5% OCV, the port budgets, hold at the slow and fast corners,
static IR drop of 1.6% at the peak window's power at the new period, and
the throughput, latency and outline goals). The power-control and scan
budgets are half the period, 3.75 ns. The grade's level is sesia_vec_133, and its
release is 1.4. It is made by a timing ECO on release 1.3's routed layout,
so it keeps release 1.3's sources and synthesis. This section is its
requirement and plan, written before any ECO run from the baseline of run
13 (release 1.3's final layout timed with the grade's constraints on the
sign-off's parasitics). It was reviewed before the ECO run (design
review, section 10), and the review's faults are taken into it.

13.1 Baseline and causes
------------------------

The baseline fails setup in func at the slow corner only: 873 of 16,018
endpoints, by up to 0.212 ns (sign-off). The layout stages read the kit's
Liberty (revision 0.1.4), which is slower than the sign-off's (the open
flow platform's, revision 0.1.3) on some cells, and there 933 endpoints
fail. No hold check fails in any mode. The classes, their causes as read
from the paths, and the fix at each cause:

.. table:: Classes of the baseline (func, slow corner) and their fixes

   ============================ ==================== ================================= ==============================
   Class                        Count, WNS (ns)      Cause                             Fix
                                sign-off / kit
   ============================ ==================== ================================= ==============================
   Macro capture registers      873, -0.216 /        A_DOUT at 6.48 ns of access, then Clock the 896 capture
                                887, -0.239          the enable's a22oi and an inv     registers later than the
                                                     (0.28 ns) into the register: the  macros (section 13.2)
                                                     read takes the cycle
   Band to canceller            1, -0.032 /          pc_iso_q through ECO 3's spare    Sizing in the scheduler's
   (pc_iso_q to beat_admit)     1, -0.183 (two)      and2_1 into the iso_n tree, then  admission cone; the ECO 1
                                                     16 cells of weak drive (nand3b_1  and ECO 3 cells stay as they
                                                     0.67 ns) in the scheduler         are
   Lanes and accumulate loop    0 / 43, -0.249       Multiplier cones of about 30      Sizing and buffering in the
                                                     cells, slower in the kit's        cones
                                                     Liberty (sign-off +0.079 ns)
   Bypass to output merge       0 / 1, -0.183;       a221oi_1 of 1.41 ns on the        Sizing of the output
   (func and func_off)          func_off -0.111      output multiplexer                multiplexer's cells
   Ports (sym_out_ready)        0 / 1, -0.022        The input's cone into             Sizing; the port and its
                                                     port_type_q; 0.85 ns less room    buffer keep their places
                                                     than at 8.5106 ns, and the
                                                     offset's move of the mean
                                                     arrival (section 13.2)
   ============================ ==================== ================================= ==============================

The pass-2 registers, the x and operand fan-out, the write path into the
store, the other ports, the clock gate's enable and the through bus meet
setup at both Liberty revisions, and need no change. The grade closes to
the sign-off's Liberty and repairs to the kit's, so that it also holds at
the newer tables.

13.2 Clock offsets
------------------

The capture registers g_bank[k].u_bank.capture_q (896, 64 a bank) are
clocked later than the macros and the rest of the canceller. The offset is
derived as follows, with the figures of run 13's baseline.

* Setup into the capture registers. The worst captured slack is -0.216 ns
  (sign-off) and -0.239 ns (kit). The added delay lies on the capture
  clock, which takes the early derate of 0.95, so the least offset at the
  slow corner is 0.239 / 0.95 = 0.25 ns, and 0.36 ns leaves 0.1 ns at the
  kit's Liberty.
* Setup of the paths that they launch (into the operand selection, the
  BIST compare and the pass-2 registers). The worst launched slack is
  2.074 ns (kit) at the slow corner, and the launch clock takes the late
  derate of 1.05, so the offset may be at most 1.98 ns there.
* Hold into the capture registers, at the fast corner. At the D pins the
  worst captured hold slack is 0.245 ns (kit) and 0.251 ns (sign-off), from
  read_q through the enable's a22oi. With the late derate on the added
  delay and the layout stages' hold margin of 0.08 ns, an offset of up to
  (0.245 - 0.08) / 1.05 = 0.157 ns at the fast corner needs no hold cell
  there. At the scan inputs the worst is 0.087 ns (kit) and 0.113 ns
  (sign-off), in func and in shift: 16 capture registers take their scan
  input from a register that is not delayed (scan_in[0], [1], [16] and [17]
  directly, and read_q, pass2_q, z_pass2 and lane product registers), and
  any offset takes these under the margin, so they get hold cells
  (design review, DR-52).

The offset is built on each of the 129 leaf nets of the tree that carry
capture registers: a delay cell sg13g2_dlygate4sd1_1 and a buffer
sg13g2_buf_4 in series, inserted before the capture registers' clock pins
of that net only (insert_buffer -load_pins, once for the buffer and once
for the delay cell ahead of it). 117 of these nets carry only capture
registers; the other 12 also carry 43 registers of the lanes, the
accumulator, the tone registers, the pass-2 registers, read_q, the write
queue and the BIST, which stay on the leaf buffer. Each capture register
then sees the leaf buffer (sg13g2_buf_4 on 103 nets, sg13g2_buf_8 on 26),
the delay cell and a new sg13g2_buf_4, so the clock pins keep a buffer's
slew (DR-55). The Liberty tables give
the offset below, for 5 to 8 loads of 2.75 fF (slow) and 15 fF of wire;
the leaf buffer, which then drives one delay cell, gains a little.

.. table:: Planned clock offset of the capture registers

   ======= ============== ============ ========= ========== ================ ===============
   Corner  Leaf buf_4     Delay cell   New buf_4 Offset     Window (check)   Clock pin slew
   ======= ============== ============ ========= ========== ================ ===============
   slow    0.191 -> 0.156 0.243        0.197     0.40 ns    0.30 to 0.50 ns  84 ps
   typical 0.135 -> 0.111 0.152        0.123     0.25 ns    -                56 ps
   fast    0.099 -> 0.082 0.101        0.081     0.165 ns   0.12 to 0.22 ns  38 ps
   ======= ============== ============ ========= ========== ================ ===============

With 0.40 ns at the slow corner the worst captured setup slack comes to
about +0.16 ns (sign-off) and +0.14 ns (kit), and the worst launched one to
about 1.65 ns. At the fast corner 0.165 ns takes the worst captured hold
slack to about 0.07 ns, so hold repair adds a few cells there (section
13.3). The offset is intended skew. The project's clock check takes the
capture registers as a group of their own (eco/grade133/offsets.tsv): their
mean arrival less the mean of the other switched registers must lie in the
window above at each corner, and their own skew within 0.3 ns. Every other
group, and both clk branches without the capture registers, hold to the
present limits of 0.3 ns, and every clock pin to 150 ps of slew at the slow
and fast corners. The macros' clock pins stay as they are.

Three consequences of the offset reach beyond the capture registers
(design review, section 10):

* Chains 0, 1, 16 and 17 start and end in capture registers of banks 0
  and 7, so eight capture registers lie on the scan ports' paths, which
  are timed in func with half the period. The sign-off holds registers on
  port paths to 0.5 ns of the mean clock arrival at every corner, and
  these come to 0.42 to 0.51 ns at the slow corner. They are listed in the
  grade's configuration as registers clocked apart on purpose, with this
  reason (DR-51).
* The port budgets count from the mean clock arrival of all clk
  registers, which the offset moves by about +0.055 ns at the slow corner
  and +0.022 ns at the fast one. Input setup and output hold lose that
  much: sym_out_ready into u_out_merge (+0.047 ns at the sign-off's
  Liberty) then fails by about 0.01 ns, and output hold at the fast corner
  loses about 22 ps. Every stage reads the constraints again after the
  layout's extraction, so that repair works to the new reference, and the
  setup repair takes these paths in func and func_off (DR-53).
* A spare flop hung on one of the new delayed nets would be clocked about
  0.4 ns late. A later fix hangs spare flops only on the tree's own nets,
  and the clock check's skew limit on the switched group catches one that
  is not (DR-54).

13.3 Repair
-----------

After the offsets, the ECO repairs in turn, each stage on the database of
the one before, with the grade's constraints and the kit's Liberty at the
slow and fast corners, on the layout tool's extraction of the routed nets
and the global route of the new ones:

1. Setup in func, then in func_off, to a margin of 0.05 ns, by sizing,
   buffering, gate cloning and swaps of like pins only: no remapping of
   logic, no copies of registers, no cell moves and no change of the clock
   tree. Registers, macros, the clock tree with the new offset cells, the
   isolation clamps, the clock gate, ECO 1's multiplexer, every spare cell
   (the three that ECO 3 uses too), the tie cells and the port buffers are
   dont_touch, so that the registers keep their cells and names, the band's
   through-bus flops and every port keep their places, and the spares stay
   on their ties.
2. Hold at the fast and slow corners in func, func_off and shift in turn,
   to the layout stages' margin of 0.08 ns, with setup kept: hold cells
   only, on the nets into the ends under the margin, the 16 capture
   registers' scan inputs and the ports' outputs among them.
3. Legalization of the new and resized cells with every other cell locked,
   so that a start cell moves only where it was resized; the fill is taken
   out and put back where no new cell landed.
4. Incremental global and detailed routing of every net whose pins changed
   or moved, antenna repair and a new check of the antennas, and fill.
5. Check stages in func, func_off and shift with the grade's constraints,
   as for ECO 3: any setup, hold, slew, capacitance or fanout violation
   stops the ECO. The last writes the final DEF and netlist.

Each stage saves its database. A stage that leaves a violation is judged
from its paths before the next run, and its fix is made at the cause.

13.4 Expected figures
---------------------

.. table:: Plan of the grade

   ============================================ ===========================================
   Figure                                       Plan
   ============================================ ===========================================
   Clock offset cells                           258 (129 delay cells, 129 buffers)
   Setup repair                                 up to 40 buffers and 250 resized cells
   Hold repair                                  up to 50 cells (16 or more at capture
                                                scan inputs)
   Cells added (goal)                           at most 350
   Cells removed, moved (goal)                  0, at most 250 (resized cells only)
   Cells resized (goal)                         at most 250
   Nets rerouted (goal)                         at most 1,500
   Worst setup slack, func slow (sign-off)      +0.1 ns or more
   Worst hold slack, fast (sign-off)            +0.05 ns or more
   Clock pin slew, slow                         under 100 ps
   Power at the peak window, 7.5 ns             about 113 mW (97.8 mW x 8.5106 / 7.5, and
                                                about 2 mW for the offset cells)
   IR drop, VDD / VDD_SW / VSS                  about 0.62 / 1.35 / 1.03% (limit 1.6%)
   Spares                                       every spare that ECO 3 does not use on its ties
   ============================================ ===========================================

The frozen layout keeps ports, pins, pin order, outline and logic against
release 1.3's final DEF, with the goals above set in the grade's sign-off
configuration before its sign-off run.

13.5 Checks
-----------

The grade's own checks are those of release 1.3, on its layout and netlist:
the floorplan check with the plan (macros, band, pin sides), TopMetal2
spacing, clock slew and skew with the offsets of section 13.2, the scan
shift of all 24 chains, check-iso, check-iso-scan (cases A to F), the
netlist BIST of all 14 macros, the four-state run, the spare report (every
unused spare on its ties, and the reach) and the equivalence with
scan_mode free. Every bench run of the sign-off runs at the grade's period,
the power workload included. If three different, well-founded attempts
miss 7.5 ns, the grade is not released; a respin would then take a
register stage after the macro read, against the tone latency of 57 of 64
cycles.

13.6 As built
-------------

The ECO was run as planned with four changes, each made after a run whose
paths were read, and each recorded in run 13:

* Setup repair aims at 0.10 ns on the layout tool's extraction, not 0.05
  ns. With 0.05 ns, the sign-off still failed pc_iso_q to beat_admit by
  0.011 ns and sym_out_ready to port_type_q by 0.003 ns, both of which the
  layout tool read as met.
* The incremental global route of the ECO holds back less of Metal2 to
  Metal5 (0.20, 0.15, 0 and 0) than the routing stage, since the start
  layout's routed nets already take their tracks. With the routing stage's
  shares, 218 resized lane cells left two vertical edges of the centre
  column one track over. The detailed router then leaves no marker.
* A stage for the last paths that the sign-off failed (eco/grade133/
  last_paths.tsv) takes the slowest stage of each path one drive up:
  nor3_1 to nor3_2 on beat_admit's path, where the layout tool read the
  path 0.11 ns better than the sign-off.
* The same stage puts a buffer on ECO 3's iso_n branch to tree_354, 368 um
  from its spare and2_1 (eco/grade133/branches.tsv). Across that branch the
  views' timing models read the scan outputs' paths up to 107 ps away from
  the layout, and the project's view check failed.

.. table:: The grade as built (run 13)

   ============================================ ===========================================
   Figure                                       As built
   ============================================ ===========================================
   Clock offset cells                           258 on 129 leaf nets (12 shared)
   Offset, slow and fast corner                 +0.360 and +0.158 ns by the clock check;
                                                +0.368 and +0.164 ns by the layout tool
   Setup repair, func                           218 cells resized, 93 of them moved by
                                                legalization; func_off needed none
   Last paths                                   1 cell resized, 1 branch buffer
   Hold repair                                  10 cells in func, none in func_off and shift
   ============================================ ===========================================

The grade closes to the sign-off's Liberty in every mode, with +0.047 ns of
setup slack at the slow corner in func. It does not hold in full at the
kit's Liberty, as section 13.1 meant: on the sign-off's parasitics with the
kit's tables, five endpoints of the output merge miss by up to 0.111 ns
(u_bypass.read_ptr_q into port_data_q[52], through a221oi_1 and o21ai_1
stages that have no larger drive, and four from sym_out_ready). The layout
tool's extraction read them up to 0.25 ns better, so the repair left them.
A fix would buffer the long wires behind those stages.

14. Low-power respin
====================

Release 2.0 is release 1.3 at lower power: the same function, clocks,
outline, pins and pin order at 117.5 MHz, with every limit of the
specification as it is and the power at the peak window of the sustained
workload at most 85 mW, against 97.8 mW signed off for release 1.3. Its
level is sesia_vec_lp. It is a new layout from synthesis, built from
release 1.3's sources (release 1.0's with ECO 1's and ECO 3's patches) and
one more patch of its own (respin/lp/rtl.patch), with the release flow and
the respin's settings (respin/lp/settings.tcl). This section is its plan,
written from the baseline of run 14 (section 1 of that record) and a trial
layout of the patched netlist, before the layout that is signed off, and
reviewed before that layout (design review, section 11).

14.1 Baseline and causes
------------------------

The sign-off's power run of release 1.3 splits as below (typical corner,
func, peak window of 9,216 clk cycles).

.. table:: Release 1.3 at the peak window (run 14, section 1)

   ================== ====== ===================================================
   Group              mW     Cause
   ================== ====== ===================================================
   Registers          37.8   Every flop is clocked in every cycle; enables are
                             multiplexers. 3,584 capture, pass-2, operand and
                             output-row flops load in at most 5.6% of cycles
                             and draw 14.9 mW, almost all of it clock-pin
                             energy.
   Macros             26.6   The shared write data and mask (A_DIN, A_BM) of
                             all 14 macros change in 83% and 81% of cycles at
                             0.16 pJ a bit in each macro, enabled or not (14.2
                             mW); A_WEN is the shared write_fire (duty 0.78),
                             so the writes' A_CLK energy is charged on every
                             macro's duty (11.5 mW as signed off).
   Combinational      19.9   Logic 9.2 mW, of which the enable multiplexers are
                             a part; buffers of repair, trees and ports 10.6 mW.
   Clock network      13.5   The gated branch's 831 buffers (10.4 mW) toggle
                             in every cycle down to every leaf.
   Total              97.8
   ================== ====== ===================================================

Counted from the simulator's run of the workload, every macro is read 512
times and written 511 or 512 times in the window, never both in one cycle.
At the kit's typical energies (68.9 pJ a read, 80.0 pJ a write) the reads
take 6.3 mW and the writes 7.3 mW. The power run evaluates each A_CLK
condition of the Liberty from the pin duties as if A_MEN, A_WEN and A_REN
were independent, which credits the reads with 0.16 mW and the writes with
10.7 mW. By counted accesses release 1.3's macros draw 28.5 mW, 1.9 mW
above the figure signed off.

14.2 Fixes
----------

Each fix acts at the cause of its group. The RTL changes are one patch on
release 1.3's sources, applied by make lp-src to a copy, so rtl/ and tb/
stay as they are.

1. Clock gates on the register groups whose load enable the RTL knows: the
   capture and pass-2 words of each bank (read_q and shift), each of the
   four beats of z_in (beat_load), z_pass1 (start_pass1), z_pass2 with
   x1_read (end_pass1), each of the eight lines of x1_write and each of the
   16 rows of the output buffer (their write decodes). That is 58 gates for
   3,584 flops, each the kit's latch-based gate sg13g2_slgcp_1 through the
   clock_gate wrapper. The enable multiplexers of these flops go.
2. Write pins of each macro held still between its own writes: the bank's
   write select (write_fire and the term's bank) drives its A_WEN, and
   gates its 16 data and 4 slot bits to zero before they are spread over
   A_DIN and A_BM. A_ADDR keeps its shared multiplexer, whose toggles cost
   0.006 mW.
3. The isolation select of ECO 3 becomes the kit's multiplexer
   (u_power_ctrl.u_iso_select, sg13g2_mux2_1), since synthesis had merged
   it with the hold's AND into terms that kept a path from the pc_iso_en
   pin through the clamps into the write queue (0.68 ns of setup missed at
   placement, a path that cannot switch in func).

Gating was also tried by inference in synthesis, on the register groups
with shared enables that no gate of the RTL covers. It gave none: the
enables behind the canceller's clock gate were not taken, and 31 in the
band were rated late or untimed. The remaining ungated groups either load
in most cycles (the input port, the feed, the bypass, the write queue, the
through bus) or have no enable (the lanes' products and the accumulate
stages), so inferred gates would save little there. The macros' own clocks
are not gated: the Liberty charges an A_CLK edge without an access nothing
but the pin's switching, about 0.05 mW for all 28 clock pins.

.. table:: Expected power at the peak window (typical corner)

   ================== ============ ============ ======================================
   Group              Release 1.3  Release 2.0  Basis
   ================== ============ ============ ======================================
   Registers          37.8         about 24     14.9 mW of gated flops down to their
                                                load duty, plus the 58 gates
   Clock network      13.5         about 9      leaves behind the gates toggle at
                                                their enable's duty
   Combinational      19.9         about 17     synthesis without the enable
                                                multiplexers: 34,191 cells against
                                                41,623
   Macros, signed off 26.6         about 3      A_DIN and A_BM of a bank toggle on
                                                its own writes only
   Total, signed off  97.8         about 53     limit 85 mW
   Macros, counted    28.5         about 15     reads 6.3, writes 7.3, pins about 1.5
   Total, counted     99.7         about 65     limit 85 mW
   ================== ============ ============ ======================================

With each bank's A_WEN at its own duty (0.056) the power run's independent
evaluation puts the writes' A_CLK energy at about 0.8 mW, well below their
counted 7.3 mW. The sign-off's power_mw is the figure held to the limit,
and the count-based total of the same run (scripts/power_breakdown.py with
the simulator's access counts) must meet 85 mW as well; run 14 reports
both.

14.3 Gates, clocks and test
---------------------------

Every new gate lies in u_canceller, so the power intent and the layout's
domain assignment, which go by instance name, place it in the switched
domain with the flops that it clocks. Its CLK is the canceller's gated
clock behind u_clock_gate, so the gates are a second level of gating.

The gates' test enable (SCE) is scan_en. In shift every gate is open, so
each chain shifts through every flop; in capture the functional enable
decides, so the enable logic is tested. u_clock_gate keeps scan_mode as
its test enable. In func and func_off scan_en is held at 0 by case
analysis.

An enable is launched by a register at the leaf of the gated branch (about
1.94 ns at the slow corner) and is needed at the gate's CLK, which sits
about 0.95 ns earlier, one level below the branch root. On the trial layout
the worst enable had 1.92 ns of setup slack at the slow corner (the shift
enable of the pass-2 gates, which crosses the die to all 14 banks) and the
least hold slack was 0.46 ns at the fast corner. The tree is built through
the gates to 150 ps of slew at the slow corner at every pin of the tree,
gates included. A gate's subtree is balanced against the branch by the tree
builder, and the clock check reports skew by branch and group.
u_clock_gate keeps its site in the band, and a buffer of its own beside it
(sg13g2_buf_8) drives the wire to the first buffer of the switched branch,
which the gate alone drove at 261 ps of slew (design review, DR-61). The
tree stage takes each tree net whose slew reads over 110 ps on the placement
estimate one buffer size up.

While VDD_SW is off the gates are unpowered with the rest of the
canceller. At power-up the latches open with clk low and take their enable,
which the canceller's reset holds inactive (the enables are decodes of
reset registers, or read_q and the scheduler's strobes); the flops behind
the gates have no reset, as before, and their first load is a functional
one. The four-state run covers the first accesses after each reset.

14.4 Isolation hold in a new layout
-----------------------------------

The isolation hold (section 12) stays a kit scan flop with its scan enable
and input tied low, out of every chain, as a stated exception: in a chain,
shift would leave it and pc_iso_q at any value and scan exit could open the
clamps while VDD_SW is off (DR-33). The floorplan check and check-scan take
u_power_ctrl.u_iso_hold as the one unchained scan flop, with that reason,
and fail on any other (DR-46). A screen of the hold settles DR-45: with
VDD_SW on and scan_mode high, pc_iso_en is held high across one clk edge
and then taken low; before the next edge the clamps must still hold, so the
scan outputs of chains 0 to 17 read 0. A hold stuck at isolation off fails
that step. It runs as an own check on the final netlist, and a test step
of the same form is given to the integrator.

14.5 Floorplan and spares
-------------------------

The die, macros, band, channels and pin sides are release 1.3's, and the
pins and pin order equal its final layout's. On the trial layout the
channel mouths carry 71 to 93% of their usable tracks (release 1.0: 91% at
most), and the utilization is 48% against 50% in release 1.0.

The spare clusters of section 11 are placed with the design, after the last
global placement and before legalization, with names that begin ``lp_spare_``.
They cannot go in earlier, because the scan stage after the first placement
stitches every scan flop of the design into a chain and the tie repair would
rewire their inputs. The planner (respin/lp/spare_sites.py) covers every
site of each domain's rows, not only the cells placed so far, so the buffers
that the tree and repair stages add later are in reach as well. Every site
lies within 147 um (the 150 um reach less a margin of 3 um) of a complete
cluster of its own domain, the band's ends included, and the clusters take
at most 3% of the standard-cell area. The planner tries a greedy cover, one
row of clusters through the middle of the domain and a lattice of diamonds
at several pitches and offsets, fills each with clusters where sites are
left uncovered, drops redundant clusters and keeps the trial with the
fewest.

A spare flop of a later fix must be clocked from a net of its domain's
branch above the group gates. Behind a gate it would load only when that
group loads (design review, DR-60).

14.6 Checks
-----------

The respin's own checks run on its final layout and netlist: the floorplan
check with the hold's exception and release 1.3's pins, TopMetal2 spacing,
clock slew at every pin of the tree at each corner and mode, skew by branch
and group, the scan shift of all 24 chains, check-iso, check-iso-scan
(cases A to F), the netlist BIST of all 14 macros, the four-state run, the
spare report in both domains, the screen of the hold, and the final
netlist's equivalence with the respin's patched RTL with scan_mode free.
The sign-off configuration signoff/sesia_vec_lp.toml keeps release 1.3's
ports, pins, pin order and outline frozen against its final DEF. It carries
release 1.3's planted fault, applied after the respin's patch, and one for
the gates, whose test enables it ties low in the final netlist, so that
check-scan must fail (design review, DR-65).

14.7 As built
-------------

Release 2.0 was built and signed off as run 14 (final DEF adf9d844a5666367).
Its cell count, power and clock figures are given below beside release
1.3's (run 12).

.. table:: Release 2.0 against release 1.3

   ====================================== =================== ===================
   Figure                                 Release 1.3         Release 2.0
   ====================================== =================== ===================
   Cells after synthesis                  41,609              34,177
   Placed cells, spares aside             49,000              41,628
   Standard-cell area                     834,713 um2         780,292 um2
   Utilization, with and without spares   52.9%, 51.6%        49.5%, 48.2%
   Clock gates                            1                   59
   Clock tree buffers                     1,059               1,177
   Mean clk arrival, slow corner          1.673 ns            1.883 ns
   Skew, both clk branches, slow corner   0.166 ns            0.144 ns
   Power at the peak window, signed off   97.80 mW            56.06 mW
   Power with counted macro accesses      99.71 mW            68.11 mW
   Clock network, registers,              13.54, 37.76,       8.42, 26.65,
   combinational, macros (mW)             19.88, 26.62        18.10, 2.89
   VDD and VDD_SW (mW)                    21.62, 76.18        21.74, 34.32
   Static IR drop, VDD_SW                 1.17%               0.61%
   ====================================== =================== ===================

The registers draw 26.7 mW against about 24 in the plan of section 14.2,
because the gated output rows and tone lines still see their shared data
buses toggle in every cycle. The other groups came within 1.1 mW of it. The
setup slack of func at the slow corner is +0.642 ns and the least hold
slack +0.058 ns at the fast corner. The gate enables and the trees behind
the gates are as section 14.3 gives them, and the clock check holds every
pin of the trees, gates included, to 139.6 ps at the slow corner.

15. Seven-macro derivative
==========================

Release 3.0 is release 2.0 with its coefficient store in seven
RM_IHPSG13_1P_1024x64_c2_bm_bist macros in place of fourteen
RM_IHPSG13_1P_512x64_c2_bm_bist, two coefficient slices to a macro, on an
outline sized again for 52% utilization. Function, ports, register map,
clocks, modes, power domains, throughput, tone latency, port budgets and the
IR drop and power limits are those of release 2.0. Its level is sesia_vec_m7,
configured in signoff/sesia_vec_m7.toml with the locked limits of
signoff/sesia_vec_m7.limits.toml (die area at most 3,520,000 um2, aspect ratio
1.2 to 1.4, 85 mW at the peak window, 1.6% static IR drop). It is a new layout
from synthesis, built from release 2.0's sources (make lp-src) and one more
patch, derivative/m7/rtl.patch, which make m7-src applies to a copy. This
section is its plan, written before the layout that is signed off.

The 1024x64 macro is 784.48 um wide, as wide as the 512x64, and 336.46 um
tall, so the seven macros take 1,847,623 um2 against 2,101,434 um2 for the
fourteen, 12% less. The changes against release 2.0 are listed below.

.. table:: Release 3.0 against release 2.0

   ================================== ====================== ==========================
   Item                               Release 2.0            Release 3.0
   ================================== ====================== ==========================
   Coefficient macros                 14 x 512x64            7 x 1024x64
   Macro area                         2,101,434 um2          1,847,623 um2
   Reads of a tone                    each macro once        each macro twice, in
                                                             consecutive cycles
   A_CLK to A_DOUT, slow corner       6.31 to 6.73 ns        7.16 to 7.58 ns
   Capture registers' clock           on the balanced tree   0.30 to 0.50 ns late at
                                                             the slow corner
   Mark places in the write queue     2, one of them used    1
   BIST run                           10,245 clk cycles      20,485 clk cycles
   Die area limit                     3,864,000 um2          3,520,000 um2
   ================================== ====================== ==========================

15.1 Store
----------

Term k (0 to 55) lives in slice s = k/4 as before, in bits 16(k mod 4) to 16(k
mod 4) + 15 of the slice's 64-bit word. Slice s is held by macro m = s mod 7
at the word address {s/7, tone index}, so A_ADDR[9] selects a half of the
macro. The low half of macro m holds slice m and its high half slice m + 7, as
listed below. The macros sit behind the new wrapper sram_1024x64, and the
banks are g_bank[0] to g_bank[6].

.. table:: Slices by macro

   ===== ====================== ======================= ======================
   Macro Low half, A_ADDR[9] 0  High half, A_ADDR[9] 1  Terms
   ===== ====================== ======================= ======================
   0     slice 0                slice 7                 0 to 3, 28 to 31
   1     slice 1                slice 8                 4 to 7, 32 to 35
   2     slice 2                slice 9                 8 to 11, 36 to 39
   3     slice 3                slice 10                12 to 15, 40 to 43
   4     slice 4                slice 11                16 to 19, 44 to 47
   5     slice 5                slice 12                20 to 23, 48 to 51
   6     slice 6                slice 13                24 to 27, 52 to 55
   ===== ====================== ======================= ======================

Pass 1 issues the terms in order, so slices 0 to 6 (terms 0 to 27) are needed
first and slices 7 to 13 only from term 28 on. All seven macros are read twice
per tone. rd_go, with release 2.0's timing, reads the low halves at {0, tone},
and the next cycle reads the high halves at {1, tone} with the tone held from
the rd_go cycle. Each half of a macro has its own 64 capture registers behind
a clock gate of its own, enabled by a read of that half in the cycle before,
so the low words load at the end of the cycle after rd_go and the high words
one cycle later. Both groups load the pass-2 registers on shift. coef_p1 and
coef_p2 keep their 896-bit layout by slice, so operand_sel and everything
after it are unchanged.

The cycles around a tone's slot at seven lanes are listed below for a
full-rate stream, in which the read comes as early as the scheduler allows.
The capture registers load 0.30 to 0.50 ns after the edges named (section
15.2).

.. table:: A tone's reads and slot at seven lanes

   ================== ====================== =============================== ===========================
   Cycle              Macros                 Capture and pass-2 registers    Terms selected by S1
   ================== ====================== =============================== ===========================
   Slot n-1, 12       free for a write       as loaded                       pass 2 of tone n-2, while
                                                                             the first beat of tone n
                                                                             is taken and marked
   Slot n-1, 14       low read, {0, n}       as loaded                       pass 2 of tone n-2
   (T-2, rd_go)
   Slot n-1, 15       high read, {1, n}      at the end, the low words take  pass 2 of tone n-2
   (T-1)                                     slices 0 to 6 of tone n, and
                                             the pass-2 registers take tone
                                             n-1's words (shift)
   Slot n, 0          free for a write       at the end, the high words take terms 0 to 6 of tone n
                                             slices 7 to 13 of tone n
   Slot n, 1 to 3     free for writes        as loaded                       terms 7 to 27
   Slot n, 4          free for a write       as loaded                       terms 28 to 34, the first
                                                                             from a high word
   Slot n, 5 to 7     free for writes        as loaded                       terms 35 to 55
   Slot n, 8 to 13    free for writes        capture words no longer read    pass 2 of tone n-1
   Slot n, 14 and 15  reads of tone n+1      as in slot n-1                  pass 2 of tone n-1
   ================== ====================== =============================== ===========================

Term 28, the first term of slice 7, is stream position 28. S1 selects it in
slot cycle floor(28 / LANES), that is cycle 5 at five lanes, cycle 4 at six
and seven lanes and cycle 3 at eight. capture_busy allows rd_go in a pass-1
slot only in its last two cycles, and a slot starts only a cycle after its
tone's read has been registered, so a tone's slot starts two cycles after
rd_go at the earliest. Its low words then load at the start of slot cycle 0
and its high words at the start of cycle 1, three cycles before their first
use at seven lanes, two at eight lanes and four at five. A slot that starts
later finds both groups loaded earlier in relation to it. No capture
overwrites a word still in use. The last pass-1 term is selected in slot cycle
ceil(56 / LANES) - 1 (cycle 7 at seven lanes, at most T - 3 at every lane
count), the low words of the next tone load at the edge at which shift moves
the present ones to the pass-2 registers, which take the old words, and the
high words load one edge after that.

A write takes one free cycle of the macros and never either read cycle. The
write queue takes the rule as an input, read_busy, high in the rd_go cycle and
in the cycle of the high read, so that it does not rest on the registered
ready, which in release 2.0 already kept the cycle after rd_go free of writes.
A write to term k goes to macro (k/4) mod 7 at the address {(k/4)/7, tone}
with the byte mask of slot k mod 4, through that macro's own A_WEN, with the
data and mask of the other macros held at zero as in release 2.0 (section
14.2). A tone therefore leaves T - 2 = 14 cycles free for writes at seven
lanes, against at most T - 4 = 12 configuration words that a slot's link
cycles can carry. During a line join of 14 writes a tone, at a tone period of
18 cycles (section 3.3), 16 cycles are free, so the line-join rate is kept.
The ordering rules of section 5.2 and design review item DR-1 are unchanged. A
tone is read only when the writes ahead of it have landed, and a write to the
index of a marked, unread tone waits for its read. Since no write lands in the
cycle of the high read, a write that follows a tone in the stream misses the
tone's high words as well as its low ones.

A first beat is admitted only with z_in empty, which needs the previous tone's
slot to have started, and that slot needs the previous tone's read, which
clears its mark (section 5.2). The second mark place of the write queue is
therefore never used, as the property proof of release 2.0's mutant 106 shows
(make lp-mark-proof, Sesia-VEC verification plan, section 7.2). Release 3.0
removes it, so the queue has one mark place and each entry one bit for the
marked tone ahead of it. An immediate assertion in the queue's register block
requires that a mark arrives only while the place is empty or freed by the
same cycle's read, so any simulation of the RTL flags a second mark.

The write queue holds at most one write, and never a write behind a marked
tone (design review, DR-68). A configuration word is taken only between
tones, and a tone's read comes before its third beat can be taken, while a
queued write lands in the next cycle because no read falls in it. The ahead
bit, head_blocked and the admission slack therefore never act, and the
ordering rules of section 5.2 guard orders that the link does not produce.
They stay in the RTL as release 2.0 has them. ``make m7-queue-proof`` proves
the invariant on the derivative's patched RTL by k-induction (Sesia-VEC
verification plan, section 8.5).

15.2 Read timing
----------------

Release 1.3 reads the macros in one cycle. The capture register loads A_DOUT
at the end of the cycle after the read, through the enable multiplexer of its
bank, with 0.768 ns of setup slack at the slow corner (run 12). The 512x64's
slow Liberty gives 6.31 to 6.73 ns from A_CLK to A_DOUT over its table. In
release 2.0 the capture groups' clock gates replaced the multiplexer, and the
read has 1.032 ns (run 14, g_bank[11] A_DOUT[35] into its capture register).
The 1024x64's slow Liberty (RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C,
cell_rise and cell_fall of A_DOUT) gives 7.16 to 7.58 ns over input slews of 8
to 595 ps and loads of 0.8 to 64 fF, 0.86 ns more than the 512x64 at every
point of the table. At the slew of the macro's clock pin (78 ps) and the load
of two capture registers and their wire (about 10 fF) it gives 7.333 ns, which
is 7.700 ns with the late derate, against 6.781 ns in release 2.0.

On release 1.3's path the read would miss by 0.15 ns (0.768 - 0.919). On
release 2.0's path it would meet by 0.11 ns. That margin holds only while the
capture clocks and the macros' clocks stay balanced. In release 2.0 both
arrive at 1.84 ns before derates, and the 0.18 ns between them in the check is
the derate alone. The skew of release 2.0's clk branches is 0.144 ns at the
slow corner, more than the margin, so a new tree can lose it.

Two fixes were considered. A clock offset on the capture registers keeps the
single-cycle read and every schedule of section 15.1, and costs intended skew,
hold cells at the capture registers' scan inputs and about 0.5 ns on the paths
that the capture registers launch. A two-cycle read under a multicycle path
needs no skew, but each read then holds the macros for two cycles, four a
tone, which leaves T - 4 = 12 cycles for writes against 12 link words at full
rate and 14 against 14 writes during a line join, with no margin in either. It
would also need rd_go one cycle earlier, a new capture_busy rule and a timing
exception. The offset is chosen.

The capture registers (896, two groups of 64 in each bank) are clocked later
than the macros and the rest of the canceller. The offset is built after the
tree stage at the output of each of the 14 capture gates, ahead of the subtree
that the tree builder hung there, so that the gates keep their place on the
balanced tree and their enables keep the timing that the tree was built with.
By the Liberty tables one delay cell sg13g2_dlygate4sd1_1 that drives the
subtree's root (10 to 20 fF) gives 0.28 to 0.32 ns at the slow corner with 81
to 141 ps of slew, and the gate, which then drives only the delay cell, gets a
little faster. On a trial layout one cell gave 0.22 ns, below the window. Two
delay cells in series are therefore placed behind each gate, 28 in all. The
windows that the clock check holds are listed below.

.. table:: Planned clock offset of the capture registers

   ======= =============== ===============
   Corner  Planned offset  Window (check)
   ======= =============== ===============
   slow    0.40 ns         0.30 to 0.50 ns
   typical 0.25 ns         none
   fast    0.16 ns         0.12 to 0.22 ns
   ======= =============== ===============

The setup budget of the read at the slow corner in func is given below line by
line. The clock arrivals are release 2.0's, and the derates are those of
section 6.

.. table:: Setup budget of the macro read, slow corner (ns)

   ================================================ =========== =========== ===========
   Item                                             Release 2.0 Release 3.0 Release 3.0
                                                                no offset   0.40 ns
   ================================================ =========== =========== ===========
   Macro A_CLK arrival, late                        1.935       1.935       1.935
   A_CLK to A_DOUT x 1.05                           6.781       7.700       7.700
   Wire to the D pin                                0.001       0.001       0.001
   Data arrival                                     8.716       9.636       9.636
   Clock period                                     8.511       8.511       8.511
   Capture clock arrival, early                     1.752       1.752       1.752
   Offset x 0.95                                    0           0           0.380
   Reconvergence pessimism removed                  0.064       0.064       0.064
   Setup uncertainty                                -0.255      -0.255      -0.255
   Setup time of the capture register               -0.324      -0.324      -0.324
   Data required                                    9.748       9.748       10.128
   Slack                                            +1.032      +0.112      +0.492
   ================================================ =========== =========== ===========

Over the window the expected slack is +0.40 ns (0.30 ns) to +0.59 ns (0.50
ns). The paths that the capture registers launch take the offset with the late
derate, at most 0.525 ns at the top of the window. Their slacks are given
below. The BIST compare reads only the low capture registers (section 15.3),
so it gains no stage.

.. table:: Paths from the capture registers, slow corner (ns)

   ============================================ ============== ==============
   Endpoint                                     Release 2.0    Release 3.0,
                                                               expected
   ============================================ ============== ==============
   operand_sel's S1 registers (lane_coef)       +3.903         about +3.4
   Pass-2 registers                             +5.252         about +4.7
   BIST compare (mismatch_q)                    +2.710         about +2.2
   ============================================ ============== ==============

Hold into the capture registers is checked at the fast corner. The fast
Liberty's least A_CLK to A_DOUT is 2.64 ns for the 1024x64 (2.32 ns for the
512x64), 2.51 ns with the early derate, against an offset of at most 0.22 ns
there, 0.23 ns with the late derate. Release 2.0's least hold slack at a
capture D pin is 2.160 ns, and with the slower macro and the offset it comes
to about 2.24 ns. The low words load at the edge at which the macros sample
the high read, and the high words at the edge at which a write of the next
cycle is sampled, and in both cases the old A_DOUT stays for at least 2.51 ns.
The scan inputs are the hold risk. Release 2.0's least hold slack at a capture
register's scan input is 0.127 ns (capture_q[0] of g_bank[8]), which the
offset takes to about -0.1 ns, so hold repair puts cells at every capture scan
input whose driver is not delayed (design review, DR-52).

Two consequences reach beyond the capture registers, as in release 1.4
(section 13.2). The port budgets count from the mean clock arrival of the clk
registers, which the offset moves by about 896 / 5,961 x 0.40 = 0.06 ns at the
slow corner, and input setup and output hold lose that much (DR-53). A capture
register at the start or end of a chain would lie on a scan port's path, which
the sign-off holds to 0.5 ns of the mean arrival, so the scan stitching keeps
capture registers out of the first and last place of every chain. Release 1.4
listed such registers in its configuration instead (DR-51). The project's
clock check takes the capture registers as a group of their own. Their mean
arrival less the mean of the other switched registers must lie in the window
above at each corner, and their own skew within 0.3 ns. Every other group and
both clk branches hold to release 2.0's limits.

15.3 BIST
---------

mbist runs March C- on all seven macros at once over 1024 words, with the six
elements and two backgrounds of section 5.3 and a 10-bit address (parameter
ADDRESS_WIDTH). That is 20 accesses per address over both backgrounds, 20,480
cycles, and a quiet cycle on each side of both changes of A_BIST_EN and the
drain cycle bring a run to 20,485 clk cycles. The RTL's controller gives
exactly this count in simulation, as release 2.0's gives 10,245. Every BIST
read lands in the low capture registers, whatever its address, and the compare
stays registered.

bist_fail keeps one bit per coefficient slice, so bits [29:16] of status page
0 and the register map are unchanged. A failing macro m sets bits m and m + 7
of bist_fail, so a pair of bits seven apart points at one macro. At the ports
a run looks as in release 2.0 but twice as long. bist_busy reads 1 for
20,486 cycles (174.3 us at 117.5 MHz), longer than one symbol of 14,687
cycles, where release 2.0's 87.2 us fitted in one. Tones take the bypass for
that time, and bist_done rises 10,240 cycles later than in release 2.0.

The reference model waits for a run with a drain of BIST_DRAIN_CYCLES, which
release 3.0's copy of the model raises from 11,000 to 22,000. The cases that
make m7-src generates with it differ from release 2.0's only in the drain
record of the bist and refused cases, and their expected outputs are
unchanged. The locked testbench must run on the copy unchanged and give
release 2.0's figures (tone_cycles 18, tone_latency 57, symbol_cycles 9,243),
since the schedule of section 15.1 moves no tone. The netlist BIST check runs
all seven macros.

15.4 Floorplan
--------------

Seven macros in two columns need four rows in one of them, 1,345.84 um of
macros, and that column sets the core height with the band and its channels (a
column of five would take 1,682 um of macros alone). The west column holds
banks 0 to 3 and the east column banks 4 to 6, both flush with their core
edges. In the west column the rows pair MX below R0, so row 0 turns its back
to the band, row 3 its back to the north edge, and the pin edges of rows 0 and
1 and of rows 2 and 3 face each other across two shared channels. That is the
least height for four macros with pins on one edge. The east column leaves its
row 1 empty. Bank 4 (row 0, MX) and bank 5 (row 2, R0) then read into an open
area of 789 x 420 um that joins the center column over its whole height and
has no mouth, and the lanes and the operand logic spread into it. Bank 6 (row
3, R0) faces bank 5's back across a channel of its own. Read data of all seven
macros runs from the west and east toward the center column, 438.0 um wide
between the halos, where the lanes, the schedule, the z and x1 registers, the
pass-2 registers and the output buffer sit and x fans out. Each bank's 128
capture registers stand in four rows of 32 next to its pin edge, every bit
under its A_DOUT pin, placed at the floorplan. Each macro has a 5 um halo on
every side. The macros of the trial layout are listed below, in die
coordinates.

.. table:: Macros of release 3.0

   ==== =========== ====================== =========== ===================================
   Bank Column, row Lower-left corner (um) Orientation Pin edge faces
   ==== =========== ====================== =========== ===================================
   0    west, 0     10.08, 167.54          MX          north, channel shared with bank 1
   1    west, 1     10.08, 583.38          R0          south, channel shared with bank 0
   2    west, 2     10.08, 924.84          MX          north, channel shared with bank 3
   3    west, 3     10.08, 1,340.68        R0          south, channel shared with bank 2
   4    east, 0     1,242.56, 167.54       MX          north, open area shared with bank 5
   5    east, 2     1,242.56, 924.84       R0          south, open area shared with bank 4
   6    east, 3     1,242.56, 1,340.68     R0          south, channel to bank 5's back
   ==== =========== ====================== =========== ===================================

The vertical budget of the west column, which sets the core height, is listed
below.

.. table:: Vertical budget of release 3.0

   ================================================= ==================
   Item                                              Height (um)
   ================================================= ==================
   Always-on band                                    151.20 (40 rows)
   Gap between the band and row 0's back (halo)      5.00
   Four macro rows, 4 x 336.46                       1,345.84
   Two channels between pin edges, halos included    2 x 79.38 (21 rows)
   Back-to-back gap between rows 1 and 2             5.00
   North halo of row 3 and rounding to whole rows    8.74
   Core height                                       1,674.54 (443 rows)
   ================================================= ==================

A channel of 79.38 um offers 189 horizontal tracks on each of Metal3 and
Metal5. The global routes of the derivative hold back 0.25 of Metal2, 0.10 of
Metal3 and none of Metal4 and Metal5, which leaves 359 usable tracks at a
mouth. On the trial layout the routing stage's global route takes 297 and 292
nets across the two west mouths (83% and 81%) and 203 across bank 6's (57%),
and 1,125 across the open area's edge with the center column, 59% of its 1,904
tracks. About 210 of a west mouth's nets are capture outputs, about 50 the
channel trees of the shared macro nets (section 8.3), and the rest clock,
gate, scan, hold and spare tie nets. With release 2.0's shares (0.20 of
Metal3, 0.05 of Metal5) a first arrangement with the east row 2 empty
overflowed by 146 tracks at the trial route.

The always-on band is release 2.0's, 40 rows (151.20 um) along the full width
of the south edge, with the side pins within it. The pin sides, layers and
order equal those of release 2.0's final layout, with 325 pins on each of the
west and east edges on Metal3 and Metal5 at the same heights, and 57 on the
south edge on Metal2 and Metal4, spread over the narrower core with the scan
pins below their chains and the clock, reset, power-control and test pins in
the middle. The switched region is everything above the band, from y = 162.54
um to the core's north edge.

The outline follows from the stack. The core height is 1,674.54 um and the die
adds 21 sites (10.08 um) on the west and east and 3 rows (11.34 um) on the
south and north, as in release 2.0. The width is the least that keeps the
aspect ratio at 1.2 or more. The resulting figures are listed below.

.. table:: Outline of release 3.0

   ============================================ ==================================
   Figure                                       Trial layout
   ============================================ ==================================
   Core                                         2,016.96 x 1,674.54 um, 3,377,480 um2
   Die                                          2,037.12 x 1,697.22 um
   Die area                                     3,457,441 um2 (limit 3,520,000)
   Aspect ratio, die width over height          1.2003 (limits 1.2 to 1.4)
   Macros and halos                             1,910,715 um2
   Area for standard cells                      1,466,765 um2
   Standard-cell area, final                    759,161 um2
   Utilization                                  51.8% (goal 52% within 1 point)
   ============================================ ==================================

The die is 10.5% smaller than release 2.0's 3,863,507 um2 and 1.8% under the
ceiling. The 52% goal and an aspect ratio of about 1.3 cannot both hold with
this stack. At 52% and 1.3 the die would be about 1,631 um tall, which leaves
about 2 x 12.7 rows for the two west channels against the 2 x 19 rows that
their 292 to 297 nets need even at the derivative's routing shares. The
outline therefore stands at the aspect limit of 1.2, where one site less of
width fails it, and the utilization comes to 51.8%. This is an open item of
the derivative. A smaller cell area can no longer shrink the outline, and the
utilization then falls below the goal.

The grid follows section 9 with the derivative's outline. TopMetal1 pairs (6
um wide, 4 um apart) run north to south at a pitch of 75.6 um from 20 um
inside the core's west edge, 27 pairs, VDD_SW and VSS over the switched region
and VDD and VSS over the band, with VSS joined across the band edge. TopMetal2
pairs (10 um wide, 6 um apart) run east to west at a pitch of 100 um, which
leaves 74 um between pairs. In the band the VDD straps are centred at y =
31.34 and 131.34 um with VSS 16 um above. In the switched region VDD_SW runs
from y = 191.34 to 1,591.34 um every 100 um with VSS 16 um above, and the last
pair ends 63.5 um below the north taps. The 1024x64 is taller than the 512x64,
so each macro takes four Metal5 pairs (2 um wide, 8 um apart, pitch 100 um) in
place of two. Over an R0 macro they are centred at 15, 115, 215 and 315 um
from its south edge with VSS 10 um above each, so the first VDD_SW strap
crosses the short VDD! pins (0 to 38.8 um) and the others the VDDARRAY! pins.
Over an MX macro VSS comes first at 9.46 um and VDD_SW at 19.46 um and each
100 um higher, so that the strap at 319.46 um crosses the mirrored VDD! pins.
TopMetal2 lines keep the 5 um of TM2.bR where they run side by side (6 um
within a pair, 74 um between pairs), and the taps keep 5 um from every strap
that they do not join. The supply taps are listed below, each 20 um wide over
the end of a TopMetal1 strap and running 21.34 um in from the die edge.

.. table:: Supply taps of release 3.0 (centres, um)

   ====== ====== ====== ==================================
   Edge   Net    Taps   x of the centres
   ====== ====== ====== ==================================
   North  VDD_SW 4      256.88, 786.08, 1,239.68, 1,768.88
   North  VSS    3      342.48, 1,022.88, 1,703.28
   South  VDD    4      256.88, 786.08, 1,239.68, 1,768.88
   South  VSS    3      342.48, 1,022.88, 1,703.28
   ====== ====== ====== ==================================

On the trial layout, with the flow's own extraction, every mode meets setup
and hold at both corners. The reads have +0.449 to +0.542 ns of setup slack at
the slow corner and +2.26 ns or more of hold slack at the fast corner, and the
paths that the capture registers launch +2.75 ns or more. The capture
registers arrive 0.478 ns after the other switched registers at the slow
corner and 0.189 ns at the fast one, within both windows, and no clock pin
reads over 124 ps of slew at the slow corner.

15.5 Power and IR drop
----------------------

The expected power is taken from release 2.0's figures at the peak window (run
14, 9,216 clk cycles, 78,428 ns) with the macros charged by their counted
accesses at the 1024x64's energies. The typical Liberty
(RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C) gives 91.83 pJ a read and
110.92 pJ a write on A_CLK, against 68.90 pJ and 80.02 pJ for the 512x64, and
792 nW of leakage a macro, against 396 nW. A tone still takes 14 reads (seven
macros twice) and the workload's line join 14 writes, so the window holds
7,168 reads and 7,165 writes as in release 2.0. The reads then draw 8.39 mW
and the writes 10.13 mW. The other macro pins draw about 1.34 mW, which is
release 2.0's 1.32 mW with the 1024x64's 1.5% higher data pin energy, because
half as many macros now take twice the writes each and the write pins toggle
as often in all. Leakage is the same 5.5 uW. The groups are listed below
against 85 mW.

.. table:: Expected power at the peak window, typical corner (mW)

   =================================== =========== ============ ==============================================
   Group                               Release 2.0 Release 3.0  Basis
                                       (run 14)    expected
   =================================== =========== ============ ==============================================
   Clock network                       8.42        about 8.4    the same 58 group gates, the clock pins of 7
                                                                macros in place of 14, 28 delay cells at their
                                                                groups' load duty of 0.056
   Registers                           26.65       about 26.6   6,477 flops at synthesis against 6,498, in the
                                                                same gated groups
   Combinational                       18.10       about 18     33,165 cells at synthesis against 34,191, and
                                                                half as many macro loads on the shared nets
   Macros, by counted accesses         14.93       about 19.9   reads 8.39, writes 10.13, other pins 1.34
   Total, by counted accesses          68.11       about 73     limit 85
   Macros, as the power run charges    2.89        about 5.4    A_CLK from independent pin duties (A_MEN
   them                                                         0.222, A_WEN and A_REN 0.111 a macro), 4.0,
                                                                and other pins 1.34
   Total, as the power run charges     56.06       about 59     limit 85
   =================================== =========== ============ ==============================================

The counted total leaves about 12 mW to the limit. The sign-off's power_mw is
the figure held to the limit, and the count-based total of the same run must
meet 85 mW as well, as in release 2.0 (section 14.2).

The drop on VDD_SW is estimated from release 2.0's sign-off (0.612% at 34.32
mW on the rail) in proportion to the rail's current, with the grid of section
15.4. The macros' extra power is all on VDD_SW, so the rail carries about 36.8
mW at the power run's figure and about 51.3 mW with the macros' counted
accesses. The estimates are listed below, with the share of the 2% at 1.25
times peak power as Sesia-VEC integration notes, section 4, defines it.

.. table:: VDD_SW drop, estimated (linear in current, not run)

   ============================== =========== ============= ================= ============= ====================
   Power basis                    VDD_SW (mW) Drop at peak  Drop at 1.25 x    Share of the  Left to the chip's
                                                            peak              2%            grid
   ============================== =========== ============= ================= ============= ====================
   Release 2.0, signed off        34.32       0.61%         0.77% (9.19 mV)   38%           14.81 mV
   Release 3.0, power run         about 36.8  about 0.66%   0.82% (9.85 mV)   41%           14.15 mV
   Release 3.0, counted accesses  about 51.3  about 0.92%   1.14% (13.73 mV)  57%           10.27 mV
   ============================== =========== ============= ================= ============= ====================

The estimate assumes the drop scales with the rail's current alone. The die is
49 um shorter and 175 um narrower than release 2.0's, which shortens the paths
from the taps, and each macro draws about twice the current of a 512x64
through four Metal5 pairs in place of two. The sign-off's IR run on the
derivative's layout replaces these figures.

15.6 Clock gates, spares and scan
---------------------------------

The clock gates are release 2.0's 58 group gates and u_clock_gate. Each bank
has four: the low and high capture gates and the low and high pass-2 gates, 28
in the seven banks as in release 2.0's fourteen. The tone, line, pass and
output-row gates are unchanged. The 14 capture gates carry the offset of
section 15.2 behind them. Every gate lies in u_canceller and in the switched
domain, with scan_en as its test enable.

The spare clusters follow section 14.5. They are placed with the design after
the last global placement, every site lies within the 150 um reach of a
complete cluster of its own domain in both domains, the band's ends included,
and the clusters take at most 3% of the standard-cell area. On the trial
layout release 2.0's planner places 89 clusters (24 in the band and 65 in the
switched region), 2.09% of the cell area, with a worst reach of 145.56 um in
the band and 146.88 um in the switched region. A spare flop of a later fix is
clocked from its domain's branch above the group gates, and never from a net
behind the offset cells.

The scan chains stay within one domain and one clock, 24 as before, with no
capture register at either end of a chain (section 15.2). The isolation hold
stays the one scan flop outside every chain, as the stated exception of
section 14.4.

The first synthesis of the derivative gives 33,165 cells with its seven
macros, 31,740 without buffers and ties, with 6,477 flops and 59 clock gates.
That is 7% above the planned 31,000 and about half the configuration's ceiling
of 62,000. Release 2.0's synthesis gives 34,191 by the same count (34,177
without its 14 macros, section 14.7).

15.7 Checks
-----------

The derivative's own checks run on its final layout and netlist as release
2.0's do (section 14.6), with its own figures. They are listed below.

* The floorplan check with the outline of section 15.4, utilization, macro
  keep-outs and orientations, the isolation hold's exception, and pin sides
  and pin order against release 2.0's final DEF
* TopMetal2 spacing (TM2.bR)
* Clock slew at every pin of the trees, gates and offset cells included, at
  the slow and fast corners in each mode
* Skew by branch and group, with the capture registers as a group of their
  own held to the offset windows of section 15.2
* The scan shift of all 24 chains, each gate's test enable traced to
  scan_en, and no capture register at the end of a chain
* check-iso, and check-iso-scan with cases A to F
* The netlist BIST of all seven macros (20,485 cycles, bist_fail 0)
* The four-state run of the patched RTL
* The spare report in both domains
* The screen of the isolation hold (section 14.4)
* Counted power against 85 mW, with gate pulses against their groups'
  loads, each macro's write pins against its writes, and two reads a tone
  on every macro
* Equivalence of the final netlist with the derivative's patched RTL, with
  scan_en at 0 and scan_mode free

The sign-off configuration signoff/sesia_vec_m7.toml carries release 2.0's
planted faults, applied after the derivative's patch (release 1.3's isolation
fault, which the bench must catch, and the group gates' test enables tied low,
which the scan check must catch), and one on the store. That one holds
A_ADDR[9] of the high read at 0, the slice select of the high half, so that
the high capture registers take the low words again and every tone with a
nonzero term from 28 to 55 leaves the canceller wrong, which the bench must
catch.

15.8 As built
-------------

Release 3.0 was laid out and signed off as run 15, on the final layout of
the release commit 0373b57 (final DEF aea80178ac457cef). Its figures are
given below against
the plan of sections 15.2 to 15.6. The sign-off's figures are at the slow
corner with extracted parasitics, and the clock offsets are those of the
project's clock check.

.. table:: Release 3.0 against its plan

   ========================================== ========================= =========================
   Figure                                     Plan                      As built
   ========================================== ========================= =========================
   Die                                        2,037.12 x 1,697.22 um    2,037.12 x 1,697.22 um
   Die area, aspect ratio                     3,457,441 um2, 1.2003     3,457,441 um2, 1.2003
   Utilization                                51.8%                     51.9% (761,057 um2)
   Cells after synthesis                      33,165 with the macros    33,158 without them
   Nets at the west mouths, share of tracks   297 and 292, 83% and 81%  299 and 291, 83% and 81%
   Nets at bank 6's mouth                     203, 57%                  208, 58%
   Capture offset, slow and fast corners      0.40 and 0.16 ns          0.476 and 0.193 ns
   Read setup slack, slow corner              +0.40 to +0.59 ns         +0.423 ns
   Read hold slack, fast corner               about +2.24 ns            +2.283 ns
   Setup from the capture registers, slow     about +2.2 ns at least    +2.504 ns at least
   Power at the peak window, power run        about 59 mW               58.72 mW
   Macros as the power run charges them       about 5.4 mW              5.33 mW
   Macros by counted accesses                 about 19.9 mW             19.86 mW
   Power with counted macro accesses          about 73 mW               73.24 mW
   Clock network, registers, combinational    about 8.4, 26.6, 18 mW    9.18, 27.49, 16.72 mW
   VDD_SW at the power run, its drop          about 36.8 mW, 0.66%      36.96 mW, 0.69%
   VDD_SW share of the 2% at 1.25 x peak      41%                       43%
   BIST run                                   20,485 clk cycles         20,485 clk cycles
   Spare clusters, band and switched          24 and 65, 2.09%          24 and 64, 2.07%
   Spare reach, band and switched             145.56 and 146.88 um      144.66 and 146.94 um
   Worst clock tree pin slew, slow corner     150 ps at most            133.1 ps
   ========================================== ========================= =========================

The outline is the one planned. The capture offset lies 24 ps under the top of
its window at the slow corner and 27 ps under it at the fast one. The read
meets setup by +0.423 ns (g_bank[3], A_DOUT[37] into capture_high_q[37]), at
the low end of the planned range, because the earliest capture register sets
it. Bank 3's high capture registers are clocked from 2.532 ns at the slow
corner, against a mean of 2.609 ns for the group. The clock network draws 0.8
mW more than planned, in the gated branch above the group gates (4.61 against
4.24 mW in release 2.0) and in the ungated and txclk trees (3.88 against 3.55
mW), and the combinational logic 1.3 mW less. Both power totals came within
0.5 mW of the plan. The plan's spare and mouth figures came from the trial
layout, which was built again from the floorplan stage for the chain ends of
DR-66.

16. Tapeout database
====================

Release 2.1 is release 2.0's routed layout (section 14) with metal and
front-end fill added, held to the kit's density rules, and signed off with the
macros' counted power in the power and IR checks. Cells, wiring, ports, pins,
outline and function are release 2.0's, and so is every limit. Its level is
sesia_vec_lp_fill, whose locked limits are release 2.0's with the density
rules on.

16.1 Density before fill
------------------------

The sign-off's DRC was run with the density rules on release 2.0's unfilled
GDS, as built by make lp-final (final DEF adf9d844a5666367). The deck counts
each layer's drawing, filler and, for Activ, mask shapes over the die
(3,863,507 um2), with the SRAM macros' own shapes as the merged GDS holds
them, and less any slit. Its windows are 800 um squares at a step of 400 um,
with one more row and column flush with the die's top and right edges, 20 in
all. The figures are listed below, with the lowest window of each layer.

.. table:: Density of release 2.0's GDS against the kit's rules

   ========= ======= =========== ============== ========== ============================
   Layer     Global  Global rule Lowest window  Window     Failing rules (windows)
                     (%)         (%)            rule (%)
   ========= ======= =========== ============== ========== ============================
   Activ     33.45%  35 to 55    32.51          25 to 65   AFil.g
   GatPoly   21.12%  15 or more  19.35          none       none
   Metal1    31.71%  35 to 60    28.72          25 to 75   M1.j
   Metal2    24.36%  35 to 60    14.11          25 to 75   M2.j, M2Fil.h (9)
   Metal3    29.40%  35 to 60    19.42          25 to 75   M3.j, M3Fil.h (4)
   Metal4    31.65%  35 to 60    20.70          25 to 75   M4.j, M4Fil.h (2)
   Metal5    10.24%  35 to 60    7.50           25 to 75   M5.j, M5Fil.h (20)
   TopMetal1 15.52%  25 to 70    14.78          none       TM1.c
   TopMetal2 20.58%  25 to 70    19.75          none       TM2.c
   ========= ======= =========== ============== ========== ============================

No window is over its maximum and no plate needs a slit (Slt.i). The macros
(784.48 x 191.34 um, 54% of the die) hold 35% Activ, 20% GatPoly and 38 to
48% of Metal1 to Metal4 of their own area and nothing above Metal4, so
Metal5 and both top metals are short over the whole die. The windows that fail
on Metal2 to Metal4 are those over the center column, where the lanes and
the operand registers use few long wires on these layers.

16.2 Fill
---------

The metal fill is made by the layout tool on the routed database, as the
last stage, and stands in the database (DEF FILLS) and in the GDS on the
filler datatype (22). The sign-off's routing trace then reads it, so that a
fill shape that touches a wire, a pin or a macro's obstruction is a short,
and an ECO can remove and add fill with the same tool. Every fill shape is a
square, and the sizes, spacings and margins are listed below.

.. table:: Metal fill shapes and keep-outs

   ========= ============== ============ ================= ========== ===========================
   Layer     Squares (um)   Between fill From other metal  From the   Not over
                            (um)         of the layer (um) die edge
                                                           (um)
   ========= ============== ============ ================= ========== ===========================
   Metal1    5, 3, 2 and 1  0.42         1.0               1.0        the macros (obstruction)
   Metal2    5, 3, 2 and 1  0.42         0.7               1.0        the macros (obstruction)
   Metal3    5, 3, 2 and 1  0.42         1.0               1.0        the macros (obstruction)
   Metal4    5, 3, 2 and 1  0.42         1.0               1.0        the macros (obstruction)
   Metal5    5, 3, 2 and 1  1.5          1.0               1.0        nothing
   TopMetal1 5              3.0          3.0               3.0        nothing
   TopMetal2 5              3.0          5.0               5.0        nothing
   ========= ============== ============ ================= ========== ===========================

The kit allows fill squares of 1 to 5 um on Metal1 to Metal5 (MnFil.a1 and
MnFil.a2) at 0.42 um from fill and from other metal (MnFil.b and MnFil.c),
and of 5 to 10 um on the top metals (TMnFil.a and TMnFil.a1) at 3 um
(TMnFil.b and TMnFil.c). Fill keeps 1.0 um from signal metal, over twice the
kit's spacing, so that its coupling stays small (section 16.5). The center
column's Metal2 wiring leaves too few such gaps, so Metal2 fill keeps 0.7 um
(DR-69). Metal5 fill keeps 1.5 um between squares, because the macros leave
that layer empty and at 0.42 um it reached 55% global and 66% in the east
column's windows, more coupling than the 35% needs. TopMetal2 fill keeps 5
um from the straps (section 16.4). The pins at the die edge are metal of
their layer, so fill keeps the same distance from them. The macros are black
boxes to the layout tool beyond their obstruction on Metal1 to Metal4, and
their GDS has nothing above Metal4, so fill over them on Metal5 and the top
metals meets nothing but the macro grid.

The front-end fill (Activ) is added to the GDS alone, because Activ is not in
the layout tool's technology and the tool does not fill it. GatPoly is at
21% and needs no fill. The sign-off allows fill in the design's top cell only
and no device layer over a cell, so the Activ filler lies outside every cell
instance, fill cells included.

16.3 Activ where rows are full
------------------------------

Every row is full of cells and the kit's plain fill cells, which hold Activ
of their own (28% of an sg13g2_fill_8). Activ filler can only go where no
cell stands: the 5 um halos around the macros, the 10.08 and 11.34 um between
core and die, and row ends. No cell is changed.

The filler keeps out of each cell's and macro's GDS bounding box grown by 1.1
um. The bounding box holds the NWell and contacts that reach past a cell's
edge (0.39 and 0.08 um in the rows, 0.225 um below a macro), so the margin
keeps AFil.c (1.1 um to GatPoly and Cont), AFil.d (1 um to NWell) and
AFil.c1 (0.42 um to Activ). The filler is squares of up to 5 um at 0.42 um
(AFil.a, AFil.a1 and AFil.b), and keeps 1 um from the die edge. The free
area is about 210,000 um2, of which about 161,000 um2 lies 1.1 um or more
from every cell, and the filler is expected to take Activ from 33.45% to
about 36%, against the 35% of AFil.g. A second step that swapped fill cells
for decap cells was dropped in review (DR-70).

16.4 TopMetal2
--------------

The TopMetal2 straps cover 20% of the switched region, under the kit's global
minimum of 25% (TM2.c, DR-27). TopMetal2 fill between the strap pairs lifts
the global density above 25%. The straps are 10 um wide, so rule TM2.bR asks
5 um between a strap and any TopMetal2 line that runs beside it for over 50
um. Fill squares are 5 um, so the rule does not bind between fill shapes, and
the kit's TM2.bR reads drawn TopMetal2 only. Fill keeps the 5 um from every
strap and tap anyway, against the kit's 3 um of TM2Fil.c, so that no reading
of the rule with fill can fail. The project's TopMetal2 check measures this
with the fill included.

16.5 Timing with the fill
-------------------------

The sign-off extracts parasitics from the DEF afresh, and its extraction does
not see the DEF's fill. The filled layout's sign-off run reads +0.64182 ns of
setup and +0.058259 ns of hold in func, release 2.0's figures to the last
digit, and the open extractor that reads the DEF was seen to add no
capacitance for 491,353 fill shapes, while it adds 20 pF for the same shapes
made part of VSS. The layout tool's own extractor takes fill as floating
metal.

The project's own timing check therefore extracts release 2.1's database
twice with the hand-off parasitics' rules and corner scaling, once with the
fill left out and once with every fill shape made part of VSS. Grounded fill
loads each neighbouring wire more than floating fill does, so the second
extraction bounds every net's capacitance from above. Slack depends on the
difference between nets too, for example two clock branches that floating
fill loads unequally (DR-72), so the check also times with the unfilled
parasitics for early paths and the grounded ones for late paths. It times
func, func_off and shift at the slow, typical and fast corners in all three
cases, and fails on a negative slack with the fill or when the grounded fill
adds no capacitance.

Fill keeps 1.0 um (0.7 um on Metal2) from wires of its own layer, and most
of its capacitance is to the layers above and below. Release 2.0's total net
capacitance is about 800 pF on the layout tool's extraction. The plan
expects the grounded fill to add about 5% of it, and to cost the worst setup
path at the slow corner about 0.1 ns of the +0.64 ns of run 14. The bounded
case takes a few tens of picoseconds of hold at the fast corner.

16.6 Macro power
----------------

The sign-off's power run charges each macro's A_CLK energy from its pins'
duties taken as independent, which gives the 14 macros 2.885 mW over the peak
window in release 2.0, against 14.934 mW from their counted reads and writes
(section 14.7). The difference, 12.049 mW, is charged by [power] macro_mw,
which adds a figure to each macro instance. The counted accesses are even over
the banks (512 reads each, and 511 or 512 writes), so each instance gets the
mean, 0.861 mW, rounded up. A trial of the sign-off's power and IR checks on
release 2.0's layout with that setting gave the figures below.

.. table:: Power and IR drop with the counted macro power (trial on release 2.0's layout)

   ============================ =========== ===========================
   Figure                       Release 2.0 With the counted macro power
                                (run 14)
   ============================ =========== ===========================
   Total at the peak window     56.06 mW    68.11 mW (limit 85)
   Macros                       2.89 mW     14.94 mW
   VDD rail                     21.74 mW    21.74 mW
   VDD_SW rail                  34.32 mW    46.37 mW
   Drop on VDD                  0.51%       0.51%
   Drop on VDD_SW               0.61%       0.76%
   Drop on VSS                  0.69%       0.75%
   VDD_SW share of the 2%       38%         48% (12.55 mV left)
   ============================ =========== ===========================

The share is the drop at 1.25 times the peak power over the 2% of the
specification, as Sesia-VEC integration notes, section 4, defines it. The
fill carries no current and changes neither figure.

16.7 Metal-only ECOs after fill
-------------------------------

The fill is the database's last stage, and the unfilled routed database
stays the base of every ECO. A metal-only ECO makes its change and routes on
the unfilled database, and the fill stage then fills the whole die again with
the same rules, and the GDS is streamed and filled again. A refill is local:
with one net's wiring removed, 9 of 354,908 fill shapes changed, all within
that net's box (DR-75). The ECO's [frozen] table starts from release 2.1's
filled DEF and holds the layers that its change does not route on. The spare
clusters stay reachable, because the ECO routes before any fill is there.

16.8 Checks
-----------

The sign-off configuration signoff/sesia_vec_lp_fill.toml judges the filled
layout with release 2.0's modes, constraints, macros, inserted scan,
crossings and power sources, with [power] macro_mw of section 16.6 and the
density rules. Its [frozen] table keeps release 2.0's netlist, placement,
base layers, clock tree, ports, pins, pin order and outline against release
2.0's final DEF, and its goals hold cells added, removed, moved and resized
at zero. The sign-off counts the fill as one rerouted net (a copy of release
2.0's DEF gives none, and one with its TopMetal2 fill alone gives one), so
nets rerouted is held at one, and the own check of the DEF holds every net's
wiring. It carries release 2.0's planted faults and one
for the fill, TopMetal2 fill with no keep-out beside a strap, which the
TopMetal2 check must catch.

The project's own checks on the filled layout are listed below.

* The floorplan check, as in release 2.0
* TopMetal2 spacing with the fill included: TM2.bR on the grid, and 5 um from
  each fill shape to every other TopMetal2 shape and 3 um between fill shapes
* The timing with the grounded and the bounded fill of section 16.5
* The filled layout's DEF and netlist against release 2.0's, so that the
  netlist checks of release 2.0 stand for release 2.1
* The hand-off views read back, the abstract's pins against the filled GDS
  among them

16.9 As built
-------------

Release 2.1 was filled and signed off as run 16, on the layout of the release
commit 40811fd (final DEF 254c4ccf26ba9864). Its figures are given below
against the plan of sections 16.2 to 16.6.

.. table:: Release 2.1 against its plan

   ========================================== ========================= ==============================
   Figure                                     Plan                      As built
   ========================================== ========================= ==============================
   Activ, global                              about 36%                 36.18% (105,383 um2 of filler)
   Metal1 to Metal5, global                   35 to 60%                 37.45, 38.20, 36.08, 43.45 and
                                                                        42.21%
   Lowest 800 um window, Metal1 to Metal5     25% or more               34.98, 26.72, 26.40, 30.29 and
                                                                        29.03%
   TopMetal1 and TopMetal2, global            25 to 70%                 44.19% and 44.69%
   Cells changed                              none                      none
   Capacitance added by grounded fill         about 5%                  41.7 pF, 5.2%
   Setup, func, slow, grounded fill           about +0.54 ns            +0.507 ns, +0.495 ns bounded
   Hold, fast, bounded                        a few tens of ps less     +0.046 ns (+0.059 ns unfilled)
   Power at the peak window                   68.11 mW                  68.11 mW
   VDD_SW drop, share of the 2%               0.76%, 48%                0.76%, 48%
   ========================================== ========================= ==============================

The fill squares cover 4.74 mm2 of metal and the Activ filler 0.11 mm2. The
sign-off's DRC with the density rules took 2,507 s on the working build
against 2,340 s unfilled. The timing figures are those of the project's
check on the sign-off's Liberty. Metal3's lowest window, over the center
column, is the closest to its bound.

17. Electromigration and the derivative's tapeout database
==========================================================

The sign-off judges the static IR drop of each rail and no current density.
The project's own electromigration check judges every supply, clock and
signal wire and via of a final layout against the kit's current-density
limits, on release 2.1 and on release 3.1. Release 3.1 is release 3.0's
routed layout (section 15) with release 2.1's fill (section 16), held to the
kit's density rules and signed off with the 1024x64 macros' counted power.
Cells, wiring, ports, pins, outline, function and every limit are release
3.0's. Its level is sesia_vec_m7_fill, whose locked limits are release 3.0's
with the density rules on.

17.1 Limits
-----------

The limits are those of the kit's SG13G2 Process Specification (Rev. 1.2),
section 2.15, Maximum Current Densities, given for 11 years of operation at
105 C. The table was read from the kit's copy of the document as text, row by
row, with the measurement condition A.v of its annex, which defines the
figures as the current that gives less than 0.01% failures in 11 years at
105 C. Every figure below agrees with that table.

.. table:: Current-density limits (SG13G2 Process Specification, section 2.15)

   ========== ================== =========================== =====================
   Layer      Width class (um)   Limit                       Name in the table
   ========== ================== =========================== =====================
   Metal1     0.16 to 0.36       0.36 mA                     IMAXM1
   Metal1     over 0.36          1 mA/um                     JMAXM1
   Metal2 to  0.2 to 0.3         0.6 mA                      IMAXM2 to IMAXM5
   Metal5
   Metal2 to  over 0.3           2 mA/um                     JMAXM2 to JMAXM5
   Metal5
   TopMetal1  any                15 mA/um                    JMAXM6
   TopMetal2  any                16 mA/um                    JMAXM7
   Contact    a cut              0.3 mA                      JMAXCNT
   Via1 to    a cut              0.4 mA                      JMAXVIA1 to JMAXVIA4
   Via4
   TopVia1    a cut              1.4 mA                      JMAXTVIA1
   TopVia2    a cut              10 mA                       JMAXTVIA2
   ========== ================== =========================== =====================

The two classes of a layer meet at their boundary (0.36 mA at 0.36 um on
Metal1, 0.6 mA at 0.3 um above), so a width on the boundary has one limit. A
width under a layer's least width has no limit in the table and fails the
check, as does a layer that the table does not name. The router's patches
are the exception: 4,008 of release 2.1's 46,350 patches are narrower than
their layer's width (notch fills and slivers of 5 to 45 nm), and each is
judged at the width of the wire or via pad of its net that it joins, since
the merged metal meets the minimum width. A patch that joins nothing keeps
its own width. A via array carries the limit of one cut times its cuts.

The block is judged at the kit's figures, for 105 C. The slow corner is at
125 C, and the kit gives no SG13G2 figure for 125 C (its annex names 20 years
at 125 C for another process only), so no derating to 125 C is applied. This
is an open gap: a block that runs at 125 C for its life has less than the 11
years that the figures give. The check's limit scale can judge a derated
table when the kit gives one.

17.2 Supply nets
----------------

Each of VDD, VDD_SW and VSS is solved by the layout tool's power-grid
analysis with its current output, on the final database. The database holds
the flow's per-micron resistance estimates (Metal1 1.367 ohm a square, a via
2 ohm), so every routing and cut layer first takes its resistance from the
kit's technology LEF (Metal1 0.135 and Metal2 to Metal5 0.103 ohm a square,
a via cut 20 ohm). The net is fed only at the sign-off's power sources (20 um
squares on TopMetal2 centred on the taps of section 9), and each instance
draws its power at the peak window from the sign-off's power run at the
typical corner, with [power] macro_mw added to each macro (sections 16.6 and
17.8). The peak window is the full-rate part of the workload, so its current
at 1.2 V bounds the 11-year average.

The layout tool's solver loads each cell at the nearest node of the grid, so
the cell rails between two via stacks carry no cell current in its solution.
The check adds it: each rail span carries the currents of the cells whose
supply pins lie on it, split between the span's two ends by the solved
voltages. The sign-off's own IR run solves a finer network (216,923 resistors
on release 2.1's VDD_SW against 26,826), which loads the macros' joins more
unevenly. The check judges both solutions, the layout tool's and the
per-resistor currents that the sign-off's IR run leaves in its folder, and
takes the worse of the two for each net and layer.

Each wire piece is judged against its layer's limit at the narrowest point
along it, where the width at a point is that of the widest drawn shape of the
net there, measured across the piece. The pieces that lie within one drawn
via's box are summed and judged by the via's cuts. The supply via arrays of
both releases have 15 cuts under the TopMetal2 taps and straps (TopVia2), 6
under the Metal5 straps (TopVia1), 24 onto the macros' Metal4 pins (Via4)
and 2 in each cell-rail stack (Via1 to Via4). VSS's TopMetal1 straps stop
at the band edge and a 1.64 um bridge of strap width joins the two ends
(29 in release 2.1, 27 in release 3.1), which the check judges at 6 um. The
fill is in the DEF's FILLS and belongs to no net, so no solver sees it.

The check reports, for each net, the worst piece of each layer and the worst
array of each cut layer from both solutions, the current into each macro's
supply pins with the pieces on them, and the current at each tap. Release
2.1's sign-off IR run, read for the plan, gives the largest currents below
for one resistor, against the limits at the drawn widths and cuts. That
solution splits most arrays into two or three resistors, which the check
sums.

.. table:: Largest supply currents of release 2.1 (sign-off IR run, run 16)

   ================================== ============ ========================== =======
   Piece                              Current (mA) Limit                      Ratio
   ================================== ============ ========================== =======
   TopVia2 array under a VSS tap      10.54        150 mA (15 cuts)           0.07
   TopMetal1 strap (6 um)             10.41        90 mA                      0.12
   TopMetal2 strap (10 um)            3.40         160 mA                     0.02
   Metal5 strap (2 um)                0.59         4 mA                       0.15
   TopVia1 array (6 cuts)             0.54         8.4 mA                     0.06
   Via4 array onto a macro pin        0.31         9.6 mA (24 cuts)           0.03
   Metal1 rail (0.44 um)              0.14         0.44 mA                    0.31
   ================================== ============ ========================== =======

A macro's whole supply current through one join bounds every piece there
whichever solution is taken: in release 3.1 a 1024x64 draws about 2.36 mA
on VDD_SW, 0.59 of a 2 um Metal5 strap's 4 mA and 0.25 of a 24-cut Via4
array.

Release 2.1's taps carry 18.1 mA of VDD (21.74 mW), 38.6 mA of VDD_SW (46.37
mW) and 56.8 mA of VSS, each net over its taps by the grid's resistance. A tap
is limited by the 6 um TopMetal1 strap under it (90 mA) and its 15-cut TopVia2
array (150 mA), so the block's own pins are far from their limit even with
one tap carrying all of VSS, and the chip's grid must bring each tap's
current to it. The source square covers the tap's via, so the tap's own
TopMetal2 carries no current in either solution and is not judged.

17.3 Clock and signal nets
--------------------------

For each routed net the check takes the average current of every wire
segment and via as the charge moved by one transition times the net's
transitions per second. The charge is the capacitance downstream of the
segment times the supply. The check bounds the downstream capacitance by
the whole net's: the wire capacitance of the extraction with the fill
grounded at the slow corner's maximum RC, the input pins of its loads from
the typical Liberty, and the SDC's 0.020 pF at an output port. The bound is
exact for the segment beside the driver, which carries the whole net. The
transitions per second are those of the sign-off's activity over the peak
window (clk at 117.5 MHz, txclk and the through bus at 150 MHz), and the
supply is taken at 1.32 V, the fast corner's. A net whose current reverses
each transition has less average current than this bound, so the bound
judges it safely against the kit's average-current limits.

The supply current is taken at the typical corner's 1.2 V, where the power
run charges it, and the signal current at 1.32 V. The through bus's data
toggles about 0.5 times a txclk cycle in the workload's random data, half the
most it can, and its nets are judged at the workload's rate.

On release 2.1 the grounded-fill extraction gives the txclk root
(clknet_0_txclk, 0.299 pF) 0.119 mA at 150 MHz, 0.30 of its one-cut Via4,
and no other net reaches that. Release 3.0's txclk root is 0.081 pF, and its
worst clock net is a branch of the gated tree. Every judged net stays under a
third of its limit at the single cuts that set the worst item of each net.
The check lists the clock nets first, then the other nets with the highest
ratios.

The method leaves out the peak and rms currents, and with them Joule heating
and self-heating of the wires, the short-circuit current through a driver,
and the wires and contacts inside the cells and macros, which the kit's
libraries own.

17.4 A limit that is missed
---------------------------

Release 3.1 holds release 3.0's cells, wiring and grid by its [frozen] table
and goals, so a supply piece over its limit is fixed at its cause by a
metal-only ECO on release 3.0's unfilled database (section 17.7): a wider
strap or more cuts in the array, with its IR and timing run again, the
whole die filled again, and the [frozen] exception that the change needs
listed with its reason. A clock or signal net over its limit gets a
non-default rule or a stronger split at its root, which adds cells and needs
an exception of cells_added too. A limit that release 2.1 misses is recorded
with its figures, listed in the README, and fixed by a job of its own, since
release 2.1 is frozen.

17.5 Density of release 3.0
---------------------------

The sign-off's DRC was run with the density rules on release 3.0's unfilled
GDS (make m7-final, final DEF aea80178ac457cef), on the die of 2,037.12 x
1,697.22 um (3,457,441 um2), with its own output folder. It failed 12 rules
with 48 markers in 3,052 s. The deck's global figures are listed below,
with the lowest 800 um window of each layer from the project's density
table on the deck's window grid, whose global figures equal the deck's.

.. table:: Density of release 3.0's GDS against the kit's rules

   ========= ======= =========== ============== ========== ============================
   Layer     Global  Global rule Lowest window  Window     Failing rules (windows)
                     (%)         (%)            rule (%)
   ========= ======= =========== ============== ========== ============================
   Activ     33.24%  35 to 55    31.69          25 to 65   AFil.g
   GatPoly   21.45%  15 or more  19.87          none       none
   Metal1    31.86%  35 to 60    30.23          25 to 75   M1.j
   Metal2    24.39%  35 to 60    14.71          25 to 75   M2.j, M2Fil.h (12)
   Metal3    29.56%  35 to 60    21.46          25 to 75   M3.j, M3Fil.h (4)
   Metal4    30.73%  35 to 60    19.44          25 to 75   M4.j, M4Fil.h (4)
   Metal5    10.84%  35 to 60    7.55           25 to 75   M5.j, M5Fil.h (20)
   TopMetal1 15.69%  25 to 70    14.78          none       TM1.c
   TopMetal2 20.01%  25 to 70    18.69          none       TM2.c
   ========= ======= =========== ============== ========== ============================

The figures are within one point of release 2.0's on every layer, since
the macros (53% of the die) and the layers above them are laid out alike.

17.6 Fill
---------

Release 3.1 takes release 2.1's fill stage, rules and Activ filler unchanged
(section 16.2). The derivative's layers are release 2.0's with the same
strap widths and pitches, its macros hold no metal above Metal4, and its
center column and channels carry the same kind of wiring, so the same keep-outs
serve it. A trial on release 3.0's database gave the densities below in the
project's density table, every global figure within its rule and every
window at 26.27% or more.

.. table:: Density of release 3.1's trial fill (project's density table)

   ========= ======= ============== =============== ===============
   Layer     Global  Lowest window  Highest window  Fill (um2)
   ========= ======= ============== =============== ===============
   Activ     35.64%  34.15%         36.99%          82,810
   GatPoly   21.45%  19.87%         22.47%          none
   Metal1    37.14%  35.36%         38.68%          182,761
   Metal2    38.55%  26.44%         42.77%          489,559
   Metal3    37.34%  26.27%         42.71%          269,007
   Metal4    43.60%  29.62%         48.90%          445,216
   Metal5    43.54%  30.65%         50.06%          1,130,387
   TopMetal1 44.24%  43.94%         45.04%          987,125
   TopMetal2 44.44%  43.74%         45.18%          844,850
   ========= ======= ============== =============== ===============

Activ is the closest global figure to its rule (35.64% against 35%), since
the derivative's die leaves less free area around its seven macros than
release 2.0's around fourteen. The lowest Metal2 and Metal3 windows lie over
the center column, as in release 2.1.

TopMetal2 fill keeps 5 um from every strap and tap and 3 um between fill
squares, as in release 2.1, and the TopMetal2 check measures it on the filled
DEF. The fill's effect on timing is measured as in section 16.5, with every
fill shape grounded for the upper bound of capacitance and with unfilled
early and grounded late parasitics. Release 2.1 lost 0.147 ns of setup (func,
slow, bounded) and 0.013 ns of hold (fast). On release 3.0's +0.423 ns of
setup and +0.087 ns of hold the plan expects about +0.28 ns and +0.07 ns.

17.7 ECO refill
---------------

An ECO of release 3.1 is made on release 3.0's unfilled database and the
whole die is filled again, as section 16.7 gives for release 2.1.

17.8 Macro power
----------------

The sign-off's power run charges the seven 1024x64 macros 5.331 mW from their
pins' duties taken as independent, against 19.856 mW from their counted reads
and writes over the peak window (run 15, section 15.5). The difference,
14.525 mW, is charged by [power] macro_mw. The counted accesses are even over
the macros (1,024 reads each and 1,023 or 1,024 writes), so each instance gets
the mean, 2.075 mW (2.07499 mW rounded up). The power and IR expected from
run 15's figures are listed below.

.. table:: Power and IR drop of release 3.1, expected

   ============================ =========== ============================
   Figure                       Release 3.0 Release 3.1 with the counted
                                (run 15)    macro power, expected
   ============================ =========== ============================
   Total at the peak window     58.72 mW    73.24 mW (limit 85)
   Macros                       5.33 mW     19.86 mW
   VDD rail                     21.76 mW    21.76 mW
   VDD_SW rail                  36.96 mW    51.49 mW
   Drop on VDD                  0.50%       0.50%
   Drop on VDD_SW               0.69%       about 0.97%
   Drop on VSS                  0.72%       about 0.90%
   VDD_SW share of the 2%       43%         about 60% (about 9.5 mV left)
   ============================ =========== ============================

The drops scale the run 15 figures with each rail's current. The sign-off's
IR run on release 3.1 replaces them.

17.9 Checks
-----------

The configuration signoff/sesia_vec_m7_fill.toml judges the filled layout with
release 3.0's modes, constraints, macros, inserted scan, crossings, capture
offsets and power sources, with macro_mw of section 17.8 and the density
rules. Its [frozen] table keeps release 3.0's netlist, placement, base
layers, clock tree, ports, pins, pin order and outline against release 3.0's
final DEF. The goals hold cells added, removed, moved and resized at zero and
nets rerouted at one, the fill. It carries release 3.0's planted faults and
one for the fill, TopMetal2 fill with no keep-out beside a strap.

The project's own checks of release 3.1 are listed below. Each new one must
fail on a bad input.

* Cells and wiring unchanged: the filled DEF less its fill and the netlist
  equal to release 3.0's
* The derivative's floorplan check on the filled DEF
* TopMetal2 spacing with the fill included
* The abstract's pins against the filled GDS
* The timing with the grounded and the bounded fill (section 16.5)
* The electromigration check (sections 17.1 to 17.3), which release 2.1's
  own checks run too

17.10 As built
--------------

Release 3.1 was filled and signed off as run 17, on the layout of the
release commit 19ae30d (final DEF e64485a5bc3a77bc). The electromigration
check ran on releases 2.1 and 3.1 in the same run. The figures are given
below against the plan of sections 17.2 to 17.8.

.. table:: Release 3.1 and the electromigration check against their plan

   ========================================== ========================= ==============================
   Figure                                     Plan                      As built
   ========================================== ========================= ==============================
   Activ, global                              35.64% (trial)            35.64% (82,810 um2 of filler)
   Metal1 to Metal5, global                   35 to 60%                 37.14, 38.55, 37.34, 43.60 and
                                                                        43.54%
   Lowest 800 um window, Metal1 to Metal5     25% or more               35.36, 26.44, 26.27, 29.62 and
                                                                        30.65%
   TopMetal1 and TopMetal2, global            25 to 70%                 44.24% and 44.44%
   Cells changed                              none                      none
   Capacitance added by grounded fill         about 5%                  35.1 pF, 4.9%
   Setup, func, slow, bounded                 about +0.28 ns            +0.412 ns (sign-off's Liberty),
                                                                        +0.135 ns (kit's)
   Hold, fast, bounded                        about +0.07 ns            +0.039 ns (shift, scan_out[19])
   Power at the peak window                   73.24 mW                  73.24 mW
   VDD_SW drop, share of the 2%               about 0.97%, about 60%    0.89%, 56%
   Worst supply ratio, release 2.1            0.31 (rail)               0.448 (VDD rail)
   Worst supply ratio, release 3.1            under 0.6 at a macro join 0.428 (VSS rail); 0.366 at a
                                                                        macro join (Metal5)
   Worst clock or signal ratio                about 0.30 (txclk root)   0.296 (2.1), 0.144 (3.1)
   ========================================== ========================= ==============================

The rail figures exceed the plan's reading of the sign-off's solution (0.31)
because the check adds each rail's cell currents to the layout tool's
solution, which the plan took from release 2.1's sign-off solution alone.
The bounded hold of release 3.1 is least on the shift path to scan_out[19],
not in func as the plan took from release 2.1, and it reads +0.010 ns on the
kit's Liberty. Its cause was not traced.

18. Manufacturing test
======================

Releases 2.1 and 3.1 carry 24 scan chains and a memory BIST. This section
plans the stuck-at test of their logic: the test protocol, the structures
that the patterns use, the fault model, the project's own ATPG, the targets,
the timing of scan capture and the hand-off views. Releases 2.2 and 3.2 are
the databases of releases 2.1 and 3.1 with nothing changed, signed off with
scan capture as a fourth timing mode and handed off with their test views.
Their levels are sesia_vec_lp_test and sesia_vec_m7_test, whose locked
limits are those of the tapeout databases with the 25 MHz clock and port
rows binding in capture as well as in shift. The plan was corrected after
its review (design review, section 15).

18.1 Test protocol
------------------

The tester runs the block in scan mode with VDD_SW on. The value or role of
each input in shift and in capture is listed below for the main pattern
set.

.. table:: Inputs in scan test

   ============================== ============== ============== ==========================================
   Input                          Shift          Capture        Reason
   ============================== ============== ============== ==========================================
   scan_mode                      1              1              Forces u_clock_gate on, holds the internal
                                                                resets inactive, opens the scan-out gates
   scan_en                        1              0              Selects shift at every scan flop and opens
                                                                the 58 group clock gates
   pc_iso_en                      0              0              VDD_SW is on, so chains 0 to 17 pass their
                                                                clamps
   rst_n, tx_rst_n                1              1              Not used: scan_mode holds both synchronizers
   clk, txclk                     pulse          one pulse each 25 MHz
   scan_in[23:0]                  chain data     0
   pc_clk_en, pc_rst_n            0              forced         Registered, so they load their flops
   sym_in_*, sym_out_ready,       0              forced         Data of the capture cycle
   tb_in_*
   ============================== ============== ============== ==========================================

In shift only scan_out[23:0] is compared, once a cycle before the shift
edge. In capture every functional output (sym_in_ready, sym_out_*,
tb_out_*) and scan_out[23:0] is compared once, after the inputs of the
capture cycle are applied and before its clock pulse. An output whose good
value the ATPG cannot predict (X) is masked in that pattern.

Two more pattern kinds reach faults that the main set cannot.

* Reset patterns load the chains, then hold both clocks at 0 and take
  scan_mode low for one cycle, with rst_n and tx_rst_n as the pattern
  gives them. The internal resets then follow the loaded synchronizer and
  canceller reset flops, so a flop whose reset is stuck inactive keeps its
  loaded value. scan_mode rises again for one cycle with no clock before
  the unload. The isolation hold is reset to isolation on as well, so the
  clamps close and scan_out[0] to scan_out[17] read 0 until the first clk
  edge of the unload, whose first bit is not compared in those chains.
* The isolated set repeats the chain test and capture with pc_iso_en high
  and VDD_SW still on, which the block interface allows. pc_iso_en changes
  only while scan_mode is low, at a scan exit and entry of its own. The
  clamps then hold every canceller output at 0, so a clamp whose enable is
  stuck open passes a loaded 1 to the band's flops, and scan_out[0] to
  scan_out[17] read 0 throughout the set.

With VDD_SW off the canceller's outputs would be unpowered and a clamp stuck
open would give an unknown value, so the isolated set needs VDD_SW on.

18.2 Load, capture and unload
-----------------------------

Every cycle is 40 ns. Inputs change at 0 ns, outputs are strobed at 15 ns,
and clk and txclk are pulsed high from 20 ns to 30 ns. A pattern is a load
of all 24 chains at once (scan_en 1), one capture cycle (scan_en 0) and the
unload, which overlaps the next pattern's load. The load takes as many
cycles as the longest chain holds flops, and shorter chains take their
padding first. A reset pattern takes two cycles in place of the capture
cycle. The test program's length is then about

    cycles = setup + 4 L (chain tests) + N (L + 1) + L

for N patterns and a longest chain of L flops, plus the same again for the
isolated set.

The capture cycle pulses clk and txclk once each, at the same time. No
register of one clock feeds a register of the other (section 6), and the
capture cycle's combinational logic starts only from the loaded registers
and the inputs, so the order of the two pulses changes no captured value.

18.3 Structures as built
------------------------

The chains are traced from each release's final netlist by the ATPG, which
follows each scan_in port through buffers to a flop's scan input and from
its output to the next, and then through the clamp and the scan-out gate to
scan_out. The traced chains are listed below. Chains 0 to 17 are clocked by
the gated clk behind u_clock_gate (3,584 of their 5,150 flops in release
2.1 also behind a group clock gate), chains 18 to 21 by clk and chains 22
and 23 by txclk, and no chain crosses a domain or a clock.

.. table:: Scan chains as traced from the final netlists

   ========== ============= ============= ========================== =========
   Chains     Release 2.1   Release 3.1   Domain                     Clock
   ========== ============= ============= ========================== =========
   0 to 17    286 or 287    284 or 285    switched (canceller)       gated clk
   18 to 21   207 or 208    207 or 208    always-on band             clk
   22 and 23  258           258           always-on through bus      txclk
   All        6,497 flops   6,476 flops
   ========== ============= ============= ========================== =========

The chain test is two flushes of every chain, each loaded and unloaded:
0011 repeated, then a fixed pseudo-random sequence (a 31-bit maximal LFSR,
x^31 + x^28 + 1, from a seed of 1, the same bits into every chain). The
first finds every fault that stops a chain from shifting: on the scan data
path (scan inputs and outputs of the flops, the buffers between them, the
clamps and scan-out gates on the chain's way out and the scan ports), on
the clock paths of the scan flops, and a flop's reset stuck active. A
flop's scan enable stuck at 0 makes the flop take its functional input
while the chain shifts, which the 0011 flush misses wherever that input
repeats the flush's period of four (829 flops in release 2.1, such as a
copy of another flop of the same chain 32 places away); the second flush
and the loads of the patterns find most of these. The ATPG credits a fault
to the chain test only where its own simulation of the flushes shows that
scan_out differs.

Each of the 58 group clock gates takes scan_en as its test enable, so in
shift it is open and in capture its functional enable decides whether the
flops behind it capture. The ATPG models each gated flop as holding its
loaded value when the gate's enable is 0 in the capture cycle. u_clock_gate
is forced on by scan_mode and passes every pulse.

The flops in no chain are the isolation hold u_power_ctrl.u_iso_hold and
the spare flops: 113 in release 2.1 (112 spares) and 89 in release 3.1 (88
spares). A spare flop's clock and inputs are tied and its output drives
nothing, so it is no observed point and its faults are tied or unused.
The ATPG simulates the isolation hold as a flop on clk whose input is the
inverted pc_iso_en. It holds isolation off through the main set, is reset
to isolation on by a reset pattern, and holds isolation on through the
isolated set. A hold stuck at isolation on closes the clamps and fails the
chain test. The screen of section 14.4 runs as a fixed step of the test
program after the chain test and earns no ATPG credit.

The coefficient macros (14 of 512x64 in release 2.1, 7 of 1024x64 in
release 3.1) are black boxes to the ATPG: their read data is unknown in the
capture cycle and their inputs are not observed. The read data drives the D
pins of the capture_q flops directly, and their group clock gate (enable
read_q) holds them between reads. The reset synchronizers u_rst_sync and
u_tx_rst_sync are held by scan_mode ahead of their flops and at their
outputs, and their flops lie in chains, so the flops capture and shift
like any other, while rst_n and tx_rst_n reach a register only in a reset
pattern.

18.4 Fault model and classes
----------------------------

The faults are single stuck-at 0 and stuck-at 1 on every pin of every logic
cell and on every port of the final netlist. Cells with no logic function
in the kit's Liberty (fill, decap, tap and antenna diodes) carry none. The
list is collapsed by equivalence: two faults on one cell whose faulty cell
functions are equal form one class, as do a net's driver and its single
load. Both the uncollapsed and the collapsed counts are given. The observed
points are every chain flop's captured value, every strobed output, and,
for the proof of redundancy alone, every macro input and the isolation
hold's input. A flop whose output drives nothing and whose clock is tied,
as a spare flop's, is no observed point. Every fault falls into one class,
listed below.

.. table:: Fault classes

   ====== ============================ ================================================================
   Class  Name                         Meaning
   ====== ============================ ================================================================
   DT     Detected                     A pattern's compare fails with the fault in, in the ATPG's
                                       three-valued simulation
   DI     Detected by implication      A chain test's unload differs with the fault in
   PD     Possibly detected            Good value known, faulty value unknown at a compare; no credit
   UD.TI  Tied                         The site is held at the stuck value by a tie cell
   UD.UU  Unused                       No path leads from the site to an observed point
   UD.BL  Blocked                      Every path is blocked by values held by tie cells
   UD.RE  Redundant                    Proved undetectable with every input, flop and macro output free
                                       and the test constraints lifted
   AU     ATPG-untestable              Detectable only where the test constraints are lifted, a macro's
                                       output or input takes part, or a scan enable hides it
   ND     Not detected                 Neither detected nor proved untestable
   ====== ============================ ================================================================

A fault is called redundant only on a proof: the SAT solver finds no input
vector that tells the good and the faulty circuit apart at an observed
point, over the fault's whole cone, with nothing held. A fault that the
test constraints alone make undetectable is ATPG-untestable, not
redundant, and counts against the coverage. Credit and every expected value
come from the three-valued fault simulation only, never from a solver's
model, so a fault behind a macro's unknown output is never credited as
detected.

Test coverage is (DT + DI) / (all - UD), and fault coverage is
(DT + DI) / all, each given collapsed and uncollapsed. PD earns no credit.

18.5 ATPG
---------

The ATPG is the project's own, in Python with NumPy and a fault simulator
in C++. It reads the final netlist and every cell's function from the kit's
Liberty at run time, traces the chains and builds the capture cycle's
combinational model: loaded flops and free inputs drive the logic, and the
observed points are every chain flop's captured value (its loaded value
where its clock gate is closed) and every strobed output. Three values are
simulated, with X from the macros' read data. The chain tests are simulated
cycle by cycle in shift. Random patterns with fault simulation come first,
then a SAT-based search (python-sat) for each fault left, then compaction
by fault simulation in reverse order. Scan enables stuck at 0 that the
chain test leaves are simulated through the shift cycles of every pattern.
Its seed and settings are fixed in the protocol file and the command line,
so the same netlist gives the same patterns byte for byte.

Its own tests run on small netlists written for them, where every fault's
class is known by exhaustive simulation. The ATPG stops with an error on a
broken chain, on a cell whose function it cannot read and on a scan flop
whose reset is not held off in capture.

18.6 Macros and the memory BIST
-------------------------------

The faults of the logic around the macros stay in the list and in the
coverage: the capture_q flops' inputs from the read data, and the write
data, address and control logic that feeds only macro inputs. With the
macros as black boxes these are ATPG-untestable. If they keep the test
coverage under the target, the fix within this job is patterns that write
a macro word in the last shift cycles and read it back into capture_q, with
the ATPG given the macro's function and the loads constrained so that the
BIST and functional enables obey the macro's datasheet in those cycles (in
free shift they do not: A_BIST_MEN can be high in the cycle after
A_BIST_EN rises). The memory BIST earns credit for a fault only by a fault
simulation of its run on the netlist. Neither is planned unless the target
is missed.

18.7 Targets
------------

The targets of each release are listed below.

.. table:: Targets of manufacturing test

   ============================= ===================================================================
   Figure                        Target
   ============================= ===================================================================
   Test coverage, stuck-at       95% or more of the collapsed faults of the final netlist, the logic
                                 around the macros included
   Chain test                    With the patterns' loads, detects every fault on the scan data
                                 paths, the scan flops' clock paths and scan enables stuck at 0,
                                 but those proved redundant or whose flop takes macro read data
   Patterns                      3,000 at most in each set
   Scan test time at 25 MHz      40 ms at most
   Redundant faults              Each proved by the ATPG; 30 or more also by the equivalence tool
   ============================= ===================================================================

A pattern costs L + 1 cycles, 11.5 us at 25 MHz, so 3,000 patterns take
about 35 ms. The project takes 40 ms as the most that a die's stuck-at
test may cost on the tester, against 87 us for the memory BIST; a set
that needs more patterns is compacted further before it is shipped. The
planned coverage is about 96%: the review's structural bound on release 2.1
is 95.9% for the main set, and the reset patterns, the isolated set and
the second flush add up to 1.2 points. A coverage miss is traced to its
classes. ATPG-untestable faults around the macros are met within this job
by the macro patterns of section 18.6. Faults that only a design change
reaches (test points, a scan-controlled macro bypass) make a respin and a
job of their own, listed in the README.

18.8 Capture timing
-------------------

The mode capture has its own constraints, constraints/capture.sdc, from the
same clock and port files as the other modes: clk and txclk at 40 ns,
scan_mode 1, scan_en 0 and pc_iso_en 0 by case analysis, and every port at
half the period. The functional modes time the same data paths at 8.5 ns
and 6.7 ns, so the capture mode adds the paths that only scan_mode or the
25 MHz budgets make: the gated clocks with u_clock_gate forced on by
scan_mode in place of its registered enable, the resets held by scan_mode,
the ports at the 25 MHz budgets and hold at every corner with the test
clocks. Setup at 40 ns has large margins, and hold at the fast corner is the
figure to watch.

scan_en is a constant in every mode, so its own transitions are timed in
none. The tester changes it at 0 ns and the next clock edge comes at 20 ns,
and its tree of five buffer levels to 6,497 flops and 58 gates is about 2 ns
deep at the slow corner. This is a stated margin, not a signed-off one. The
reset patterns' changes of scan_mode are untimed in the same way, with a
whole cycle of stopped clocks after each change.

18.9 Hand-off views and test program
------------------------------------

Each release hands off its patterns in STIL (IEEE 1450) with the signals,
timing, scan structures, procedures and the chain tests, a chain
description (the ordered cells of each chain with its scan_in and
scan_out) and the fault report by class and by unit. The test program runs
in the order power-up with VDD_SW on, reset, memory BIST, scan entry, chain
tests, the isolation-hold screen, the main set, the reset patterns, the
isolated set with its own scan exit and entry, and scan exit, and its time
is given in the Sesia-VEC integration notes. The screen and the isolated
set's entry keep VDD_SW on, under which the block interface lets pc_iso_en
move.

18.10 Checks
------------

The patterns are read back from STIL by the project's own reader into a
serial testbench, and the simulator runs the final netlist with the kit's
cell models through the chain tests and every pattern, comparing every
scan_out and strobed output. At least 200 faults that the ATPG calls
detected, drawn with a fixed seed over cell types, units and both clocks,
are each forced in that simulation and must fail a compare. At least 30
redundant faults (all if fewer) are each proved by the equivalence tool on
the good and the faulty netlist with the test constraints lifted, which
proves them under the constraints as well. Each check is seen to fail on a
bad input: a pattern with one expected bit flipped, a netlist with two
cells of a chain swapped, a fault that is not there, and for the proofs an
ATPG-untestable fault (a flop's reset stuck inactive).

18.11 As built
--------------

Releases 3.2 and 2.2 were signed off and their patterns made in run 18. The
figures are given below against the plan.

.. table:: The manufacturing test against its plan

   ============================================ ============================= ======================================
   Figure                                       Plan                          As built
   ============================================ ============================= ======================================
   Chains, longest chain                        24, 287 and 285 flops         24, 287 (2.2) and 285 (3.2)
   Faults, uncollapsed and collapsed            both counted                  308,646 and 212,831 (2.2),
                                                                              299,944 and 206,703 (3.2)
   Test coverage, collapsed                     95% or more, about 96%        95.609% (2.2), 96.465% (3.2)
   Test coverage, uncollapsed                   given                         95.340% (2.2), 96.566% (3.2)
   Patterns in each set                         3,000 at most                 1,681 (2.2), 996 (3.2), all sets
   Scan test time at 25 MHz                     40 ms at most                 19.41 ms (2.2), 11.44 ms (3.2)
   Redundant faults, collapsed                  each proved; 30 also by the   154 (2.2), 226 (3.2); 30 of 30 proved in each release
                                                equivalence tool
   Capture hold, fast corner                    no negative slack             +0.058 ns (2.2), +0.091
                                                                              ns (3.2)
   ============================================ ============================= ======================================

The coverage stands 0.6 and 1.5 points over the target, against the review's
bound of 95.9% for the main set of release 2.1. The macro logic holds most of
what is left, as planned, and no macro patterns were needed. The redundancy
proof first observed each flop at its captured value, and the equivalence tool
disproved 12 of 30 drawn faults of release 2.1: a clear held off by the reset
that clears the flops it feeds, and data at a flop whose clock gate is closed.
The proof now compares what the equivalence tool compares, and 465 and 479
faults left the redundant class. Five collapsed faults in each release that
can change shifting are detected by neither flush nor by the patterns' loads,
so the chain-test target stands open.

19. Function fixes
==================

Releases 2.6 and 3.6 keep the BIST result out of the status behind a
BIST_START, reset the canceller but for the BIST while it is isolated, and
keep a BIST run going through an isolation pulse. They hold the input port
where a tone once taken would wait past the latency limit, let a canceller
tone's source pause for as long as the tone ahead of it can wait, and then
run that tone's pass 2 alone. Each release is laid out anew from its patched sources with the flow and
settings of releases 2.0 and 3.0, filled as releases 2.1 and 3.1 are and
tested as releases 2.2 and 3.2 are. The changes are one patch on release
2.0's sources (respin/lp/rtl_fixes.patch), which the derivative's patch
follows.

19.1 BIST result in the status
------------------------------

The status shows BIST as running from the start pulse on, one cycle before
the canceller's busy flag rises and its result clears. The same pulse now
masks bist_done and bist_fail in the status, so no word parsed behind a
BIST_START reads the previous run's result.

19.2 Isolation and the canceller's reset
----------------------------------------

power_ctrl drives two reset flops of the canceller. canceller_rst_q follows
the registered pc_rst_n and the registered pc_iso_en low, and resets every
register of the canceller but the BIST and the registers that it takes data
from. bist_rst_q follows the registered pc_rst_n alone and resets mbist,
each bank's read and compare registers (read_q and mismatch_q; low_read_q,
high_read_q and mismatch_q in release 3.6) and the write queue's idle flag,
so that a run goes on through an isolation pulse, compares the words that it
read, and its result reads again after isolation. The write queue's other
registered outputs reset to the values that they hold through a run and
stay on the canceller's reset, so that no write or read is offered to the
queue while it is held in reset. Both resets are held inactive by
scan_mode. The rising edge of
registered pc_iso_en closes the clamps at once and asserts the canceller's
reset one edge later, so nothing that the canceller held before the pulse
leaves it after the pulse. The falling edge opens the clamps and releases the
reset one edge later, as pc_rst_n's release does.

19.3 Input hold
---------------

A tone's latency counts from the edge that takes its first beat, so the input
port takes no word that would wait past the 64-cycle limit. ready_q, the
registered sym_in_ready, falls for the next edge behind a canceller first
beat that may find the admission window shut when it reaches the feed: one
in the feed register without admission while the window is shut; one in the
input register while the window is shut or an
owed pass 2 may start alone in this cycle (pass2_alone); one in the skid
entry or taken at the port, which reaches the feed two edges later, while
the window is shut or a pass 2 is owed with no slot running (pass2_waiting);
and one behind another canceller first beat, in the feed register, admitted
or not, or in the input register, which claims the window first. It also
falls when a STATUS word is in the input register with the bypass queue
full, or a STATUS word in the skid entry or any configuration word taken at
the port meets a bypass queue with at most one entry left; and while a
stalled canceller tone waits (below). The canceller drives window_shut,
pass2_waiting, pass2_alone and stall_wait, all registered, through four more
clamps. The hold is
decided from registers and the word at the port alone, each word judged at
the beat position that follows the input register's word as if that word
moved now, so that the port's ready path stays short; it may hold one cycle
more than needed. The hold behind a waiting first beat keeps a code 1 beat
from starting a new tone while the tone that it cuts short, or a tone ahead
of that one, still waits for its window, and it delays beats 1 to 3 of a
waiting tone by two cycles, which the earlier window of section 19.5 makes
up. With a pass 2 owed and no slot running, the port also holds behind a
first beat at the port where the pass 2 waits for output room and would
have let the beat in first.

While the source offers a word, or a word waits in the skid entry or behind
a first beat in the feed register, the port holds behind a waiting first
beat until the beat is admitted. While the source offers none and none
waits, it holds only while the canceller's window_shut is set: z_in is
taken, or a running slot has not yet reached cycle 4T + 7 - L, with L the
latency limit of section 3.3 (cycle 7 at seven lanes, 11 at six and 15 at
five, and never at eight). The port may then take one word from slot cycle
4T + 8 - L on. A code 1 tone taken then, cutting the waiting tone short,
waits for two slots and still leaves a cycle within the limit, and a source
that counts its own pause from sym_in_ready is not held for the whole
window.

A canceller tone stalls once the tone ahead of it can wait for it no
longer. The parser keeps, for the tone at the port and for the canceller
tone ahead of it, the cycles since its first beat was taken (up to 127) and
whether its source paused. A tone has paused when its source offers
anything but a code 0 beat while the tone owes beats at the port's own beat
position, the words of the input register and the skid entry counted,
whether the port is open or not. The tone at the port stalls in a quiet
cycle, in which the port is open and takes no beat while the tone owes
beats, once the tone ahead was taken STALL_AGE = L - T - 12 or more cycles
before if it did not pause (36 cycles at seven lanes, 38 at eight, 41 at
six and 49 at five), and in the eighth quiet cycle in a row if it paused,
since no limit holds that tone. A tone whose first beat is still in the
input register or the feed stalls too, and a configuration word inside the
tone counts as no beat. A shorter pause only delays the slot that the two
tones share, and the tone ahead with it. The hold acts in the cycle of the
stall, so ready_q falls at the next edge and no beat offered then can end
the stall, and it lasts while the
canceller has a slot running or a pass 2 owed (stall_wait, registered from
the next cycle's slot and the owed pass 2), until the port takes a beat
again. The parser tells the canceller of the stall (tone_stall) only once
the port has closed and the input register holds no beat, so that no word
behind the stalled tone is taken while the canceller may run its owed pass
2 alone.

19.4 Slots behind a stalled tone
--------------------------------

A slot starts with pass 1 only for a complete tone whose coefficients have
been read. A slot that carries only a pass 2 waits for a held tone while its
beats arrive, and while a canceller first beat is in the feed register, so
that the beat is admitted in the open window. It starts at once, without the
grace cycles, when the band reports the tone stalled, whether the tone's
first beat is in z_in or still in the feed: no later than the cycle in which
the beat that the source held back would have reached z_in, so the tone
ahead leaves no later than behind a tone whose beats are offered on
consecutive cycles. The stalled tone's pass 1 runs in the slot after that,
with the port closed until the pass-2 slot has ended. Behind a tone whose
source pauses before any of its beats 1 to 3, at every offset of the
latency and pauses runs' sweeps, the tone ahead and a code 1 tone that cuts
the paused tone short leave within 63 cycles at seven lanes, 62 at eight,
71 at six and 83 at five (Sesia-VEC verification plan, section 12).

A source that pauses for one or two cycles before one of beats 1 to 3 of
every tone gets 512 tones through in 8,740 cycles at seven lanes, 7,714 at
eight, 10,279 at six and 12,331 at five. A source that waits five cycles
from sym_in_ready before each beat takes 14,368 cycles at seven lanes and
12,831 at eight, within the 14,687 of a symbol, but 16,418 at six and 18,470
at five, since the port then holds behind each waiting first beat up to
slot cycle 12 and 16.

19.5 Admission window
---------------------

The window opens at slot cycle T - 6 instead of T - 4. A first beat admitted
in the window's first cycle, with its beats 1 to 3 taken at the port two
cycles after it, still completes its tone in the slot's last cycle, so the
throughput and the back-to-back latency of section 3.3 are unchanged. Writes
queued ahead of an admitted tone have two more cycles to land before its
read, which still starts no earlier than cycle T - 2. A write behind the
tone enters the queue no earlier than cycle T: beats 1 to 3 of a tone
admitted in cycle T - 6 are taken two cycles late, but for one word at most
that the port takes before the admission while the source paused, and a
tone whose first beat the port took with the window open is admitted no
earlier than cycle T - 4. The ordering rules of section 5.2 therefore still
never act. The write-queue proof of section 15.2 holds this for releases
3.3 to 3.6 with the input port inside the proof, since the order rests on
the port's hold.

19.6 Layout
-----------

Both releases use the settings of releases 2.0 and 3.0 with the changes
below. Ahead of the tree builder each
of the 58 register group gates moves to the median of its registers'
places, since the global placer pulls the store's capture gates to the logic
of their enables in the centre of the die, up to 900 um from their
registers beside the macros. Release 2.6 takes release 3.0's tree settings,
with each gate's first buffer beside the gate, no tree wire longer than 300
um between its cells, and a root buffer beside each clock pin whose loads
lie farther than 100 um from it, since the constraints drive the clock ports
from a buf_4. Release 3.6 allows tree wires of 350 um and aims the tree's
own nets at 90 ps of slew on the placement estimates instead of 110 ps. At
400 um, a tree net of releases 2.4 and 3.4 reached loads 408 and 416 um away
at 234 and 160 ps of slew (extracted, slow corner). The routing stage's
global route holds 0.20 of Metal2, 0.15 of Metal3 and no Metal5 back in
release 2.6, and 0.15 of Metal2 and no Metal3 in release 3.6, since the
higher shares leave single edges one track over their adjusted capacity,
with free tracks; in release 3.5 a Metal3 share of 0.05 left four such
edges in the ECO stage's incremental route beside the through bus's input
pins, where the ECO repairs the hold of the through bus's first-stage
registers. The clock tree's trial route keeps the shares of releases 2.0
and 3.0. The ECO stage repairs hold in shift as well as in func, since the
kit's Liberty read the scan outputs' hold in shift at the fast corner below
zero where the sign-off's read it above. The ECO of both releases keeps
sg13g2_buf_1 out of its design repair (eco_repair_dont_use, set with the
respin's settings, which the derivative's take), since a buf_1 that the
repair put on a capture register output of release 2.6 drove 303.3 fF at
the sign-off's slow corner once routed, over its limit of 300 fF, where the
repair's estimate had left it under the 15% margin. A margin of 20% or 25%
instead put 39 or 67 buffers in, and the incremental route's detours left
one at 351.7 fF or overflow.
