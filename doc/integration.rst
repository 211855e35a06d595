.. ============================================================================
.. integration.rst - what chip integration needs from the block
.. ============================================================================

===========================
Sesia-VEC integration notes
===========================

1. Block
========

Sesia-VEC is a flat hard macro in IHP SG13G2. Its frozen outline is a die of
2,212.32 x 1,746.36 um around a core of 2,192.16 x 1,723.68 um, as in the LEF
view. The block holds 14 SRAM macros and two power
domains, with the canceller on the switched supply VDD_SW and the rest on the
always-on supply VDD. The block uses Metal1 to Metal5 for signals and Metal5,
TopMetal1 and TopMetal2 for its grid, so the chip routes no signal across it.
Everything seen at the ports is specified in Sesia-VEC block interface, and
the design in Sesia-VEC implementation specification.

2. Hand-off views
=================

The views of release 1.1 are built by ``make eco1-views`` from the routed
database of ECO 1 and written under build/eco1/views/, and ``make
eco1-check-views`` reads each of them back (section 2.2). Those of release
1.0 are built by ``make views`` from the routed database of the ECO stage,
after ``make final``, and written under build/views/, and ``make
check-views`` reads them back. ``make eco1-release`` and ``make release`` run
these after the whole sign-off of each release. ECO 1 changes three cells of
the always-on band and moves no cell or clock buffer, so the clock figures of
run 9 in section 7 hold for both releases, and section 12 describes the
synthesized netlist from which both layouts come. The views are listed
below.

.. table:: Hand-off views in build/views/

   ============================== ===============================================
   File                           Content
   ============================== ===============================================
   sesia_vec.gds                  Layout, with the kit's cells and macros merged
   sesia_vec.lef                  Abstract with the size, every pin with its
                                  layer and position, the supply pins at the
                                  TopMetal2 taps and obstructions by layer
   sesia_vec.v                    Routed netlist without fill, with the scan
                                  chains stitched
   sesia_vec_supplies.v           The same with the supply ports VDD, VDD_SW and
                                  VSS and every cell's supply pins
   sesia_vec_CORNER.spef          Parasitics at the slow, typical and fast
                                  corners
   sesia_vec_CORNER_MODE.lib      Timing models for func, func_off and shift at
                                  the slow, typical and fast corners
   sesia_vec_MODE.sdc             Stand-alone constraints of func, func_off and
                                  shift
   sesia_vec.upf                  Power intent of the routed netlist
   sesia_vec.pins                 Every port with its edge, layer and position,
                                  in order along each edge
   ============================== ===============================================

The slow corner is 1.08 V and 125 C, the typical corner 1.2 V and 25 C, and
the fast corner 1.32 V and -40 C for the standard cells, with the SRAM
macros' fast model, which is characterized at -55 C. The modes are defined in
Sesia-VEC implementation specification, section 6. func_off is the mode with
the canceller isolated and its clock stopped, in which the through bus and
the bypass keep running.

2.1 Sources and limits
----------------------

What each view was made from and its known limits are listed below.

.. table:: Views, sources and limits

   ============= ======================================== ==================================================
   View          Made from                                Known limits
   ============= ======================================== ==================================================
   Layout        The final layout's GDS with the kit's    The DRC deck's density rules were not run, and the
                 standard-cell and SRAM layouts merged    TopMetal2 straps cover 20% of the switched region
                                                          against the minimum density of 25% over 200 um
                                                          windows in the technology LEF. The insides of the
                                                          SRAM macros are black boxes to the DRC and LVS
                                                          decks
   Abstract      The layout tool's abstract of the ECO    The platform's technology LEF has no TopMetal2
                 database, with every layer that the      wide-line spacing table, so rule TM2.bR is not in
                 block uses blocked over the whole die    the abstract's rules and the chip must keep it
                                                          itself (section 3)
   Netlists      The ECO database, without fill           The netlist is flat: the canceller is no instance
                                                          of it, so the power intent lists its cells
   Parasitics    The layout tool's extraction with the    On the port paths of mode func, slacks on these
                 sign-off's rules file and the technology parasitics differ from slacks on the sign-off's
                 LEF's cut resistances, its capacitance   by at most 28 ps at the slow corner and 27 ps at
                 scaled by 1.12, 1.0 and 0.88 for the     the fast one. Total capacitance is 822.1 pF
                 slow, typical and fast corners, as the   against the sign-off's 819.0 pF. The divider is the
                 sign-off scales its own                  bar
   Timing models The layout tool's timing model writer,   The setup arcs of rst_n and tx_rst_n get back the
                 one session per corner and mode, on the  capture clock's early arrival at the synchronizer,
                 views' parasitics and the constraints    since the constraints bound these pins by a delay
                 without drivers                          without clock latency; they then lie within 30 ps
                                                          of the block's own timing. The clock-to-output
                                                          arcs carry no derate, while the setup and hold
                                                          arcs hold the block's derated clock tree, so the
                                                          chip must apply the block's 5% cell derate to this
                                                          cell. No power data
   Constraints   The mode's constraints with the common   The port budgets count from the mean clock arrival
                 files inlined, and the mean clock        at the registers as a number for each corner. The
                 arrival of each corner measured on the   block's own constraints count from the register
                 views' parasitics                        nearest that mean, whose arrival can lie up to
                                                          0.1 ns from it at the slow corner. Set
                                                          sesia_vec_corner to slow, typ or fast before
                                                          reading a file; it is slow otherwise
   Power intent  The block's UPF, with the switched       Its supply commands are read only by readers that
                 domain's elements replaced by the 42,356 know them. VDD_SW has no power switch and comes
                 cells that the layout places in the      from a board regulator
                 switched region, macros included
   Pin order     The final DEF                            None known
   ============= ======================================== ==================================================

2.2 Read-back checks
--------------------

``make check-views`` runs the checks below on the views and the routed
layout. Each was seen to fail on a bad input, which the table names.

.. table:: Read-back checks of the views

   ============== ================================================== ===========================================
   Check          What it compares                                   Bad input seen to fail
   ============== ================================================== ===========================================
   Read-back      Each model and the abstract read in OpenROAD, with A model or abstract that does not read
                  the models' ports and arcs counted by interface
   LEF pins       The abstract's size, pins, layers and positions    One pin moved by one track and one renamed,
                  against the routed DEF, each pin shape and its     the Metal5 obstruction removed, one GDS
                  label in the GDS, and an obstruction on every      label deleted
                  layer used, Metal5 over every macro
   Model arcs     Each model's port slacks in a top of its own,      A model with pc_rst_n's hold arc moved by
                  against the routed layout's flat timing in the     0.1 ns, and one with a clock-to-output arc
                  same corner and mode, to 20 ps or 2% of the path   moved by 0.1 ns; the models before the
                  (50 ps on rst_n and tx_rst_n), pc_rst_n hold       reset arcs were mended
                  included
   Power intent   Every cell's domain against the layout's regions,  The RTL's UPF on the routed netlist, a
                  every supply pin against its domain's nets, the    domain given the wrong supply, a clamp on
                  clamps in the always-on domain on VDD              the switched supply
   Netlist        The netlist against the RTL by equivalence, with   The netlist with one AND gate of the band
                  scan_en and scan_mode held at 0 and the scan       turned into an OR gate
                  outputs left out
   ============== ================================================== ===========================================

3. Supplies
===========

Supply enters on TopMetal2 at the die edge. The nets and taps are listed
below. Both supplies are nominally 1.2 V, and the block has no level shifter,
so VDD_SW must be at the voltage of VDD whenever it is on.

.. table:: Supply nets

   ====== =========== ====================== =================================
   Net    Domain      Taps                   Use
   ====== =========== ====================== =================================
   VDD    always-on   4 on the south edge    Band logic, clamps, through bus
   VDD_SW switched    4 on the north edge    Canceller and the 14 macros, from
                                             its own board regulator
   VSS    both        3 on the north edge,   Ground of both domains
                      3 on the south edge
   ====== =========== ====================== =================================

The chip's TopMetal2 connections to the taps must keep 5 um from any TopMetal2
line of the block where one of them is wider than 5 um and they run side by
side for over 50 um (rule TM2.bR).

Supply enters on TopMetal2 through 14 taps on the north and south die edges.
Every tap is 20.00 um wide along the edge and 21.34 um deep, from the die edge
to 10 um inside the core. The taps are listed below, with their centres in um
from the lower left corner of the die (2,212.32 x 1,746.36 um).

.. table:: Supply taps on TopMetal2

   ====== ===== ============= ============= =============
   Net    Edge  Centre x (um) Centre y (um) Size (um)
   ====== ===== ============= ============= =============
   VDD    South 256.88        10.67         20.00 x 21.34
   VDD    South 861.68        10.67         20.00 x 21.34
   VDD    South 1,390.88      10.67         20.00 x 21.34
   VDD    South 1,920.08      10.67         20.00 x 21.34
   VSS    South 342.48        10.67         20.00 x 21.34
   VSS    South 1,098.48      10.67         20.00 x 21.34
   VSS    South 1,854.48      10.67         20.00 x 21.34
   VDD_SW North 256.88        1,735.69      20.00 x 21.34
   VDD_SW North 861.68        1,735.69      20.00 x 21.34
   VDD_SW North 1,390.88      1,735.69      20.00 x 21.34
   VDD_SW North 1,920.08      1,735.69      20.00 x 21.34
   VSS    North 342.48        1,735.69      20.00 x 21.34
   VSS    North 1,098.48      1,735.69      20.00 x 21.34
   VSS    North 1,854.48      1,735.69      20.00 x 21.34
   ====== ===== ============= ============= =============

4. IR drop share
================

The specification's static IR limit is 1.6% on each rail at the peak workload
power. Static drop scales with current, so this is 2% (24 mV of 1.2 V) at 1.25
times that power. The drop is taken from the taps with the taps held at the
supply, so it covers the block alone. Run 9 measured the drops below at the
peak power of 97.8 mW, and the table scales them to 1.25 times that power. The
last column is what remains for the chip's grid from the pads to the taps if
the chip holds each rail to the same 2% at 1.25 times the block's peak power.

.. table:: IR drop share by rail

   ====== ============ =================== =============== =======================
   Rail   Drop at peak Drop at 1.25 x peak Share of the 2% Left to the chip's grid
   ====== ============ =================== =============== =======================
   VDD    0.54%        0.675% (8.10 mV)    34%             1.325% (15.90 mV)
   VDD_SW 1.17%        1.4625% (17.55 mV)  73%             0.5375% (6.45 mV)
   VSS    0.89%        1.1125% (13.35 mV)  56%             0.8875% (10.65 mV)
   ====== ============ =================== =============== =======================

VSS carries the current of both domains. VDD_SW leaves the chip's grid the
least, 6.45 mV from the pads to the four north taps. The 133 MHz grade
leaves it 3.75 mV (section 14.4).

5. Power sequence
=================

The power sequencer drives pc_iso_en, pc_clk_en and pc_rst_n synchronously to
clk, which runs through both sequences, and VDD stays on. Each pin is
registered once in u_power_ctrl before it acts (pc_iso_q, pc_clk_en_q and
pc_rst_q). pc_rst_n then passes a second register (canceller_rst_q) before it
reaches the canceller, whose control registers all have asynchronous resets.
The clamps and the clock gate u_clock_gate are in the always-on band. The
steps follow the order of Sesia-VEC block interface, section 6.3. In the
tables a letter names the rising clk edge that first samples the new pin
level, and the earliest point is counted in those edges.

The power-down sequence is listed below.

.. table:: Power-down sequence

   ==== ================================== ================ ==========================================
   Step Action                             Earliest         Result in the block
   ==== ================================== ================ ==========================================
   1    The host writes CTRL with          Any time         Tones behind the write take the bypass
        cancel_en 0 and waits for the                       once the canceller's tones have left
        canceller path to drain
   2    pc_iso_en rises, sampled at edge A After step 1     After edge A the clamps hold every
                                                            canceller output at 0, ready and cancel_en
                                                            clear and flag store_lost sets
   3    pc_clk_en falls, sampled at edge B Edge A           The canceller's last clock edge is B
   4    pc_rst_n falls, sampled at edge C  Edge B           The canceller's reset is asserted from
                                                            edge C + 1
   5    The board removes VDD_SW           After edge C + 1 The clamps and the reset hold, and the
                                                            canceller's state is lost
   ==== ================================== ================ ==========================================

The power-up sequence is listed below.

.. table:: Power-up sequence

   ==== ================================== ================ ==========================================
   Step Action                             Earliest         Result in the block
   ==== ================================== ================ ==========================================
   1    The board restores VDD_SW, with    Any time         The canceller stays isolated and in reset
        pc_iso_en high and pc_clk_en and                    while its supply rises
        pc_rst_n low
   2    pc_clk_en rises, sampled at edge D Once VDD_SW has  The gated clock runs from edge D + 1
                                           settled
   3    pc_rst_n rises, sampled at edge E  Edge D + 4       The canceller leaves reset at edge E + 1
   4    pc_iso_en falls, sampled at edge F Edge E           After edge F the clamps are open and ready
                                                            is set
   5    The host writes all 28,672         Words taken from Tones behind the CTRL write use the
        coefficient terms (512 tones of 56 edge F on        canceller
        terms), then CTRL with cancel_en 1
   ==== ================================== ================ ==========================================

The RTL needs no wait in step 1 of the power-down. Tones still on the
canceller path at edge A are completed on the output with zero beats and
counted (counter zero_completed), so the wait only keeps their results. The
host can tell that the path has drained when a STATUS word sent behind the
CTRL write leaves the output, since it leaves after every tone ahead of it.

Steps 2 to 4 of the power-down may share one edge. pc_clk_en must be high
whenever pc_iso_en is low, because the band would otherwise read the held
outputs of a stopped canceller as live. VDD_SW is removed only once the
canceller's reset is asserted, so that the reset already holds when VDD_SW
returns.

In step 3 of the power-up the RTL alone would accept edge D, because the
canceller's registers are reset asynchronously and need no clock edge. The 4
cycles with pc_clk_en high of Sesia-VEC block interface, section 6.3, are the
requirement. In step 4 the RTL accepts the same edge as step 3, because the
canceller's admission, write room and idle outputs are low in reset and the
band waits for them.

From releases 2.3 and 3.3 on the canceller is also held in reset while the
registered pc_iso_en is high, from edge A + 1, but for its BIST controller,
which follows pc_rst_n alone (bist_rst_q), and from releases 2.4 and 3.4 on
but for the banks' read and compare registers and the write queue's idle
flag too, so that a BIST run goes on through the pulse. pc_iso_en may therefore rise and
fall again without pc_rst_n while VDD_SW is on and pc_clk_en is high
(Sesia-VEC block interface, section 6.3). After the falling edge, sampled at
edge F, the canceller leaves reset at edge F + 1, and the host reloads the
coefficients and sets cancel_en as in step 5 of the power-up.

While rst_n is asserted, and until the first clk edge after its synchronized
release, u_power_ctrl reads isolation on, clock off and canceller in reset.
A sequencer that leaves its own reset with the canceller on must therefore
have VDD_SW settled before rst_n is released. In scan mode the clamps are
closed while the pc_iso_en pin is high, so scan test may run with VDD_SW off
while pc_iso_en is high (section 9).

6. Resets
=========

The block has three resets. rst_n and tx_rst_n each pass a two-stage
synchronizer (reset_sync), which asserts asynchronously and releases on the
second rising edge of its clock. pc_rst_n has no synchronizer and is timed as
a clk input. The resets are listed below with the minimum lengths of Sesia-VEC
block interface, section 7.

.. table:: Resets

   ======== ===== =============== ============== =============== ============================
   Reset    Clock Path into the   Asserted       Minimum low     Clears
                  block                          time
   ======== ===== =============== ============== =============== ============================
   rst_n    clk   u_rst_sync, 2   Asynchronously 4 clk cycles    All clk logic of both
                  stages                         (34.0 ns)       domains and the validity of
                                                                 the coefficient store
   tx_rst_n txclk u_tx_rst_sync,  Asynchronously 4 txclk cycles  The through bus
                  2 stages                       (26.7 ns)
   pc_rst_n clk   pc_rst_q, then  Synchronously  4 clk edges     The canceller only
                  canceller_rst_q to clk         that sample it
                                                 low
   ======== ===== =============== ============== =============== ============================

After rst_n rises, sym_in_ready rises at the third or fourth rising clk edge,
after the two synchronizer stages and the input port's ready register. After
tx_rst_n rises, tb_in is first sampled at the third or fourth rising txclk
edge. When pc_rst_n is first sampled high at edge E, the canceller leaves reset
at edge E + 1, and a word taken at edge E is already judged with the canceller
out of reset.

rst_n and tx_rst_n are independent, since rst_n does not touch the through bus
and tx_rst_n touches nothing on clk, so they may be asserted and released in
any order. Both can be asserted with their clocks stopped, because every
register that they clear has an asynchronous reset. The release is taken on
the clock, so VDD must be up and the clock running for the block to leave
reset. pc_rst_n acts only after rst_n has been released, and during rst_n the
canceller is held in reset through canceller_rst_q. Relative to pc_clk_en and
VDD_SW, pc_rst_n follows the power sequence of section 5. scan_mode holds
every internal reset inactive, the synchronizers included.

The constraints bound the path from rst_n to its synchronizer to one clk
period and the path from tx_rst_n to one txclk period, with no hold check
against either pin.

7. Clocks and port budgets
==========================

clk and txclk enter on the south edge. They are asynchronous, and no path runs
between them, so no clock group is set. The constraints define both clocks
without a waveform, which is a 50% duty cycle with the rising edge at time 0.
The slow timing models require pulses of at least 0.74 ns on clk and 0.41 ns
on txclk, at the largest clock transition of their tables. The clocks at the
pins are listed below.

.. table:: Clocks at the pins

   ===== ===================== ============== ========================== ================
   Clock func and func_off     shift          Setup uncertainty          Hold uncertainty
   ===== ===================== ============== ========================== ================
   clk   117.5 MHz (8.5106 ns) 25 MHz (40 ns) 0.2553 ns, 1.2 ns in shift 0.05 ns
   txclk 150 MHz (6.6667 ns)   25 MHz (40 ns) 0.2 ns, 1.2 ns in shift    0.05 ns
   ===== ===================== ============== ========================== ================

Cell and net delays carry derates of 5% early and late. The timing models are
written without a driver on the inputs, so the chip's clock driver and its
wire add to the insertion delays below. These come from the final layout of
run 9 with extracted parasitics, in mode func, from each clock pin to the clock
pins of the sinks.

.. table:: Clock insertion delay and skew (run 9)

   ===== =================== ===== ====================== ======== ====================== ========
   Clock Sinks               Pins  Slow, min to max       Slow     Fast, min to max       Fast
                                   (mean), ns             skew, ns (mean), ns             skew, ns
   ===== =================== ===== ====================== ======== ====================== ========
   clk   Always-on registers 831   1.589 to 1.654 (1.631) 0.065    0.682 to 0.730 (0.706) 0.047
   clk   Switched registers  5,150 1.612 to 1.722 (1.662) 0.109    0.715 to 0.789 (0.745) 0.074
   clk   SRAM macros         14    1.645 to 1.698 (1.662) 0.053    0.731 to 0.789 (0.757) 0.059
   clk   All registers       5,981 1.589 to 1.722 (1.658) 0.133    0.682 to 0.789 (0.740) 0.107
   txclk All registers       516   0.851 to 0.911 (0.871) 0.060    0.397 to 0.426 (0.406) 0.029
   ===== =================== ===== ====================== ======== ====================== ========

The switched branch of clk, behind u_clock_gate, arrives 0.031 ns later on
average than the always-on branch at the slow corner. The 133 MHz grade's
clocks, budgets and insertion delays, with its capture registers clocked
late, are in section 14. The largest slew at a
register clock pin is 67 ps at the typical corner, 96.8 ps at the slow corner
and 42.1 ps at the fast one (run 9).

A budget is the
time that the chip may spend outside the block, before an input pin or after
an output pin. It is counted from the mean clock arrival at the block's
registers, so the chip must deliver its clock to the neighbouring registers at
that mean arrival, and any difference comes out of the budget. The Liberty
models carry the block's insertion delay. The budgets are listed below.

.. table:: Port budgets

   ============== ============================================== ===== ==================
   Interface      Ports                                          Clock Budget
   ============== ============================================== ===== ==================
   Symbol input   sym_in_valid, sym_in_type, sym_in_data in,     clk   3.4 ns each way
                  sym_in_ready out
   Symbol output  sym_out_valid, sym_out_type, sym_out_data out, clk   4.25 ns each way
                  sym_out_ready in
   Through bus    tb_in_valid, tb_in_data in, tb_out_valid,      txclk 3.0 ns each way
                  tb_out_data out
   Power control  pc_iso_en, pc_clk_en, pc_rst_n                 clk   4.2553 ns (half
                                                                       the period)
   Scan           scan_in and scan_out of chains 0 to 21         clk   half the period
   Scan           scan_in and scan_out of chains 22 and 23       txclk half the period
   Scan controls  scan_en, scan_mode                             both  half the period
   ============== ============================================== ===== ==================

The scan rows apply in func and func_off. In shift all ports have half the
40 ns period each way. The block is timed with its inputs driven by
sg13g2_buf_4 and its outputs loaded with 20 fF. rst_n and tx_rst_n are
asynchronous, and their release is resynchronized inside the block.

8. Port timing
==============

The timing models give a setup and a hold constraint for each input and a
clock-to-output delay for each output, counted from the rising edge at the
block's clock pin, so they include the insertion delay of section 7. The table
below gives, for each interface and corner, the largest entry over every table
of its ports. That entry lies at the largest transition or load of the tables
(2.5 ns, 0.3 pF), so it bounds the model rather than giving the timing at an
ordinary transition. The table was made from the views of release 1.1
(run 10) by the command::

   python3 scripts/lib_port_table.py build/eco1/views/sesia_vec_slow_func.lib \
       build/eco1/views/sesia_vec_typ_func.lib build/eco1/views/sesia_vec_fast_func.lib

Its output follows. The table of release 1.0's views differs in the
power-control rows, because ECO 1 added a hold cell on pc_rst_n (there setup
-0.384, -0.225 and -0.150 ns and hold 1.748, 1.150 and 0.807 ns at the slow,
typical and fast corners), in the reset rows by up to 21 ps, and elsewhere by
at most 6 ps.

.. Generated by scripts/lib_port_table.py from build/eco1/views/sesia_vec_slow_func.lib, build/eco1/views/sesia_vec_typ_func.lib, build/eco1/views/sesia_vec_fast_func.lib.

.. table:: Worst port timing by interface

   ============= ========= ========= ========== ========= ====================
   Interface     Model     Clock     Setup (ns) Hold (ns) Clock to output (ns)
   ============= ========= ========= ========== ========= ====================
   Symbol input  slow_func clk       1.487      1.173     4.572
   Symbol input  typ_func  clk       0.852      0.830     2.882
   Symbol input  fast_func clk       0.500      0.611     1.881
   Symbol output slow_func clk       1.890      1.331     4.823
   Symbol output typ_func  clk       1.139      0.927     3.033
   Symbol output fast_func clk       0.700      0.686     1.975
   Through bus   slow_func txclk     0.695      0.960     3.366
   Through bus   typ_func  txclk     0.419      0.675     2.179
   Through bus   fast_func txclk     0.263      0.494     1.456
   Power control slow_func clk       -0.204     1.709     none
   Power control typ_func  clk       -0.107     1.130     none
   Power control fast_func clk       -0.065     0.795     none
   Scan          slow_func clk txclk 0.574      1.714     none
   Scan          typ_func  clk txclk 0.422      1.141     none
   Scan          fast_func clk txclk 0.318      0.803     none
   Resets        slow_func clk txclk 1.607      none      none
   Resets        typ_func  clk txclk 1.012      none      none
   Resets        fast_func clk txclk 0.670      none      none
   ============= ========= ========= ========== ========= ====================

The power-control and scan inputs and the resets have no clock-to-output arc,
and scan_out is held at 0 by scan_mode in mode func. The reset rows are the
models' setup arcs of rst_n and tx_rst_n, which reach only their synchronizers
and have no hold arc, because the constraints exempt both pins from hold. The
early clock-to-output delays, which the chip needs for hold, stand in the
models' timing groups with an sdf_cond.

9. Scan
=======

The block has 24 scan chains, each within one domain and one clock, and chain
n shifts from scan_in[n] to scan_out[n]. The lengths of the chains in the
placed design, as the floorplan check reports them, are listed below.

.. table:: Scan chains

   ========= =============== ========= =======================
   Chains    Flops per chain Domain    Clock
   ========= =============== ========= =======================
   0 to 7    286             switched  clk behind u_clock_gate
   8         287             switched  clk behind u_clock_gate
   9 to 16   286             switched  clk behind u_clock_gate
   17        287             switched  clk behind u_clock_gate
   18        207             always-on clk
   19 to 21  208             always-on clk
   22 and 23 258             always-on txclk
   All 24    6,497 in total
   ========= =============== ========= =======================

The longest chain has 287 flops and shifts in 11.5 us at 25 MHz, the shift
frequency of both clock pins. Chains 0 to 17 leave the canceller through
isolation clamps, and every scan_out passes a gate that holds it at 0 while
scan_mode is low. The levels that the chip must hold in each mode are listed
below.

.. table:: Test and control levels by mode

   ========= ========= ========= ================================= ==========================
   Signal    func      func_off  shift                             shift, canceller off
   ========= ========= ========= ================================= ==========================
   scan_en   0         0         1                                 1
   scan_mode 0         0         1                                 1
   pc_iso_en 0         1         0                                 1
   pc_clk_en 1         0         Any, the gate is forced on        Any
   pc_rst_n  1         Any       Any, the resets are held inactive Any
   VDD_SW    On        On or off On                                Off or on
   clk       117.5 MHz 117.5 MHz 25 MHz                            25 MHz
   txclk     150 MHz   150 MHz   25 MHz                            25 MHz
   ========= ========= ========= ================================= ==========================

scan_en selects the scan input of every flop. scan_mode forces the clock gate
on, holds every internal reset inactive and lets scan_out through. In scan
mode the clamps follow the pc_iso_en pin, because the registered copy sits in
chain 20 and takes the chain's data while it shifts. From release 1.3 on
they open only at the first rising edge of clk after the pin falls (Sesia-VEC
block interface, section 9). For capture the chip
drops scan_en and keeps scan_mode and pc_iso_en as they were. With pc_iso_en
high the chains 18 to 23 are tested with VDD_SW off, and scan_out[0] to
scan_out[17] read 0. The shift constraints time the case with pc_iso_en low,
which holds every path of the case with it high as well.

The test program must keep one rule (Sesia-VEC block interface, section 9).
pc_iso_en must not change while scan_mode is high, and must come from a
source that scan does not shift, because the path from the pin to the clamps
is timed in no mode. In release 1.3 the hold flop u_power_ctrl.u_iso_hold,
which is in no chain, samples the pin on every clk edge and keeps the clamps
closed while it holds isolation on. A low pulse on the pin between two clk
edges then opens no clamp, and scan_mode may fall with VDD_SW off without a
capture edge before it, with rst_n high or low. The hold only knows the pin
from the clk edges, so a rising edge of clk must sample the pin high before
VDD_SW is switched off in scan mode. A low pulse across a rising edge opens
the clamps from that edge until the pin rises and leaves the hold released
until a later edge samples the pin high, so scan_mode must not fall with
VDD_SW off before that edge. The hold flop is in no chain and is not tested
by scan, so a defect that keeps it at isolation off is not screened (design
review, DR-45).

Releases 1.1 and 1.2 also need one capture edge of clk after the last shift
edge when scan_mode falls with VDD_SW off. Otherwise the registered
pc_iso_en holds whatever the last shift left, and the clamps can pass the
unpowered outputs until the next clk edge, and holding rst_n low across the
fall does not avoid this. In those releases every pulse on the pin opens or
closes the clamps for its length. Release 1.0 opened the clamps whenever
scan_mode was high and needed scan_mode low whenever VDD_SW was off.

10. Memory BIST
===============

The memory BIST runs March C- on all 14 macros at once, once with a solid and
once with a checkerboard background (Sesia-VEC block interface, section 6.4).
The host starts it and reads its result through the symbol streams, as listed
below.

.. table:: BIST procedure

   ==== ================================== ====================================================
   Step Host                               Block
   ==== ================================== ====================================================
   1    Sends a configuration word (type   Drops the word and sets flag bist_refused if ready
        2) with opcode 0x4, BIST_START, in is clear or BIST is running. Otherwise the input
        bits [63:60], between tones        stalls until the canceller path has drained and the
                                           write queue is empty
   2    Waits for the run, about 87 us     Clears ready and cancel_en and sets flag store_lost
                                           when the word is parsed. BIST then runs for 10,245
                                           clk cycles, while tones take the bypass and
                                           coefficient writes are refused (write_refused)
   3    Sends STATUS words of page 0       Bits [29:16] give bist_fail, bit 16 + m for macro m.
        (opcode 0x3) until bit 3,          The run passed if all 14 bits are 0
        bist_done, reads 1
   4    Writes all 28,672 coefficient      The store holds no valid data after any run, passed
        terms again, then CTRL with        or failed
        cancel_en 1
   ==== ================================== ====================================================

The length follows from the RTL. Two backgrounds of 512 addresses with 10
accesses each make 10,240 cycles, and two quiet cycles around each change of
A_BIST_EN and one drain cycle add 5. Macro m holds terms 4m to 4m + 3 of every
tone, so a failing bit points at those terms. bist_done and bist_fail hold
until the next BIST_START, rst_n or pc_rst_n, and read 0 while isolation is on
or pc_rst_n is asserted. The netlist BIST check on the final netlist gave the
result below.

.. table:: Netlist BIST result

   ======================== ============================================
   Figure                   Value
   ======================== ============================================
   BIST busy                10,245 clk cycles, from cycle 34 of the run
   bist_done after the run  1
   bist_fail after the run  0000 (hex), all 14 macros passing
   ======================== ============================================

11. Pins
========

The west and east edges carry 325 signal pins each, all within the always-on
band along the south edge. The west edge holds the symbol input and the
through-bus input, and the east edge the symbol output and the through-bus
output. These pins take turns on Metal3 and Metal5, 0.42 um apart, with the
through bus lowest, and bit i of tb_in_data and of tb_out_data sit at the same
height. The south edge carries the power-control inputs, the clocks, the
resets and the scan pins on Metal2 and Metal4, 57 in all. The positions are
given by the pin order written by the floorplan stage, which the LEF view
follows.

12. Cells and area by unit
==========================

The synthesized netlist of the frozen design holds 41,612 standard cells and
the 14 SRAM macros. Synthesis keeps u_canceller as a module of its own and
flattens the rest, and only the registers and the instantiated cells keep
their unit in their names. The
table below was therefore made by a short script over that netlist, with the
cell areas of the slow Liberty. A register or named instance counts with its
unit. Any other cell counts with the unit whose cells it drives most, or, where
it drives none, with the unit that drives it. Mostly combinational units such
as u_cfg_parser and u_path_ctrl therefore come out small, and u_out includes
the row finish u_finish_first. The register counts are exact, and the cell and
area totals match the synthesis report.

.. table:: Cells and area by unit after synthesis

   ==================================== ========= ====== ========= ===========
   Unit                                 Domain    Cells  Registers Area (um2)
   ==================================== ========= ====== ========= ===========
   u_in_port                            always-on 464    135       9,305.3
   u_cfg_parser                         always-on 47     14        972.3
   u_ctrl_regs                          always-on 576    146       11,096.4
   u_path_ctrl                          always-on 115    24        1,979.1
   u_canceller_feed                     always-on 383    84        6,585.1
   u_bypass                             always-on 1,655  286       25,723.0
   u_out_merge                          always-on 827    134       13,165.2
   u_through_bus                        always-on 515    514       25,189.3
   u_power_ctrl                         always-on 9      6         312.1
   u_rst_sync, u_tx_rst_sync            always-on 6      4         214.1
   u_clock_gate                         always-on 1      0         30.8
   Isolation clamps                     always-on 107    0         965.3
   Scan output gates (u_scan_gate)      always-on 29     0         263.1
   Always-on total                                4,734  1,347     95,801.0
   u_canceller/u_sched                  switched  150    58        3,622.9
   u_canceller/u_tones                  switched  4,753  1,400     96,471.0
   u_canceller/u_select                 switched  3,366  368       47,324.7
   u_canceller/g_lane[0 to 6]           switched  14,825 350       154,322.1
   u_canceller/u_accum                  switched  1,703  217       25,065.4
   u_canceller/u_out                    switched  2,905  599       50,382.4
   u_canceller/u_store.u_queue          switched  1,374  292       23,520.0
   u_canceller/u_store.g_bank[0 to 13]  switched  7,584  1,820     141,245.7
   u_canceller/u_store.u_mbist          switched  218    46        3,798.6
   SRAM macros                          switched  14     0         2,101,433.6
   u_canceller total                              36,892 5,150     2,647,186.6
   Block                                          41,626 6,497     2,742,987.6
   ==================================== ========= ====== ========= ===========

The area is the Liberty cell area of the synthesized netlist. The placed
design of run 9 has 813,833 um2 of standard cells, because the scan flops, the
clock trees and the repair buffers come after synthesis, and 2,693 synthesis
buffers are removed before placement.

13. Spare cells
===============

Release 1.2 carries clusters of spare cells for functional fixes that change
metal masks only. Releases 1.0 and 1.1 carry none. Each cluster holds a scan
flop with reset (sg13g2_sdfrbpq_1), a 2:1 multiplexer, an XOR, an AND-OR-invert
and an OR-AND-invert gate, a buffer, a NAND, a NOR and two inverters, and a
band cluster also an sg13g2_and2_1 for a new clamp. Tie cells of the cluster
hold every spare input. The clusters, their sites and the tie of every input
are listed in eco/eco2/spares.tsv, and the plan behind them is Sesia-VEC
implementation specification, section 11.

.. table:: Spare clusters of release 1.2

   ================= ======== ================================= ===========================
   Region            Clusters Names                             Supply
   ================= ======== ================================= ===========================
   Always-on band    23       eco2_spare_bNN_ROLE               VDD
   Switched region   97       u_canceller/eco2_spare_sNN_ROLE   VDD_SW
   ================= ======== ================================= ===========================

Every standard cell of the block has a complete cluster of its own domain
within 150 um, measured between cell origins to the farthest cell of the
cluster, except the band cells with origins at x < 60 um or x >= 2,040 um,
whose nearest complete cluster is at most 220 um away, because the band's
two ends hold no free site.

A switched spare may only take part in switched logic. Its output may reach
the band only at the data pin of an existing clamp. A new signal out of the
canceller needs a new clamp, a band cluster's sg13g2_and2_1 with iso_n on
its other input, and the power intent must list it. Band spares may drive
switched logic. A spare flop used in a fix is in no scan chain, so it is not
tested by scan unless the fix restitches a chain.

A metal-only fix with spares is made on release 1.2's routed layout:

#. Choose the spares in the nearest complete cluster of the fixed logic's
   domain.
#. Take each used input off its tie net and wire it to its new driver, and
   wire the spare's output to its loads. A spare flop needs its clock pin on
   the clock of its domain and its reset pin on the reset of the logic it
   joins; take both off their ties. Most leaf nets of the clock tree already
   carry the fanout limit of 8 loads, so hang the cluster's buffer on the
   nearest tree net with a free load and clock the flop from it, then check
   hold, since the flop is clocked about one buffer early.
#. Route only on Metal1 to Metal5 and their vias, and keep every cell in
   place, so that the base layers stay as they are. Sign the fix off with
   the frozen layout's base_layers kept against release 1.2.
#. Leave every unused spare input on its tie, and never leave an input open.

Release 1.3 made the first such fix, the isolation hold (Sesia-VEC
implementation specification, section 12). It uses three spares of band
cluster b18, the flop, its buffer and its AND gate, as listed in
eco/eco3/rewire.tsv. The buffer hangs on clknet_10_7__f_clk, one level above
the leaves, and clocks the flop 62 ps ahead of its leaf neighbours at the
slow corner. Cluster b18 is then no longer complete, so 22 band clusters and
97 switched clusters remain, and 34 band cells between x = 965 and 1,196 um
lie up to 158.34 um from a complete cluster. The spare report takes the
fix's table (SPARE_PLAN) and checks each pin that it names and every other
spare input on its tie.

Release 1.2's hand-off views were built from its layout and read back in
run 11. The port timing of section 8 is release 1.1's; release 1.2's models
were not tabulated, and their read-back compared each model with release
1.2's own layout.

14. 133 MHz grade
=================

Release 1.4 is the 133 MHz grade of the same block: the same function,
outline, pins and pin order, with clk at 7.5 ns (Sesia-VEC implementation
specification, section 13). It is release 1.3's routed layout after a
timing ECO, so everything above holds for it unless this section says
otherwise. Its views are built by ``make grade133-views`` under
build/grade133/views/, with the constraints of constraints/grade133/. The
figures are those of run 13.

14.1 Clocks and port budgets
----------------------------

.. table:: Clocks at the pins of the two grades

   ===== ========= ===================== ============== ======================== ================
   Clock Grade     func and func_off     shift          Setup uncertainty        Hold uncertainty
   ===== ========= ===================== ============== ======================== ================
   clk   117.5 MHz 117.5 MHz (8.5106 ns) 25 MHz (40 ns) 0.2553 ns, 1.2 ns shift  0.05 ns
   clk   133.3 MHz 133.3 MHz (7.5 ns)    25 MHz (40 ns) 0.225 ns, 1.2 ns shift   0.05 ns
   txclk both      150 MHz (6.6667 ns)   25 MHz (40 ns) 0.2 ns, 1.2 ns in shift  0.05 ns
   ===== ========= ===================== ============== ======================== ================

The symbol input, symbol output and through-bus budgets are those of
section 7 in both grades (3.4, 4.25 and 3.0 ns). The power-control and scan
budgets on clk are half the period, 4.2553 ns in the 117.5 MHz grade and
3.75 ns in the 133 MHz grade. In the 133 MHz grade the mean clock arrival
that the budgets count from includes the 896 capture registers, which are
clocked later on purpose (section 14.2), so it lies 0.055 ns later at the
slow corner than it would without them.

14.2 Clock insertion delay by pin group
---------------------------------------

The capture registers g_bank[k].u_bank.capture_q are clocked about 0.36 ns
after the other switched registers at the slow corner, through a delay cell
and a buffer on each of their 129 leaf nets. That offset gives the macros'
read the cycle at 7.5 ns. Eight of them start or end scan chains 0, 1, 16
and 17, so they lie on scan port paths in func. The sign-off lists them as
registers clocked apart on purpose, and the chip's scan timing at those
pins uses the models, which hold the offset. The figures below are those
of the project's clock check on the grade's final layout (extracted
parasitics, mode func).

.. table:: Clock insertion delay and skew of the 133 MHz grade (run 13)

   ===== ====================== ===== ====================== ======== ====================== ========
   Clock Sinks                  Pins  Slow, min to max       Slow     Fast, min to max       Fast
                                      (mean), ns             skew, ns (mean), ns             skew, ns
   ===== ====================== ===== ====================== ======== ====================== ========
   clk   Always-on registers    832   1.575 to 1.655 (1.631) 0.080    0.682 to 0.730 (0.706) 0.048
   clk   Switched registers,    4,254 1.610 to 1.718 (1.661) 0.108    0.713 to 0.786 (0.743) 0.073
         capture registers
         aside
   clk   Capture registers      896   1.977 to 2.079 (2.020) 0.102    0.868 to 0.937 (0.901) 0.069
   clk   SRAM macros            14    1.645 to 1.699 (1.662) 0.054    0.731 to 0.789 (0.757) 0.058
   txclk All registers          516   0.851 to 0.911 (0.871) 0.060    0.397 to 0.428 (0.406) 0.031
   ===== ====================== ===== ====================== ======== ====================== ========

The capture registers' mean lies 0.360 ns after the other switched
registers' at the slow corner and 0.158 ns after it at the fast one, inside
the plan's windows of 0.30 to 0.50 ns and 0.12 to 0.22 ns. Without them,
both clk branches span 0.144 ns at the slow corner. The largest slew at a
register clock pin stays 96.8 ps at the slow corner and 42.1 ps at the fast
one.

14.3 Port timing
----------------

The table below was made from the grade's views by the command::

   python3 scripts/lib_port_table.py build/grade133/views/sesia_vec_slow_func.lib \
       build/grade133/views/sesia_vec_typ_func.lib build/grade133/views/sesia_vec_fast_func.lib

Its entries are read as those of section 8. They differ from release 1.1's
there by at most 64 ps (the symbol output's setup at the slow corner, which
the setup repair's sizing shortened) and the power-control hold by 47 ps;
the models hold the moved mean arrival of section 14.1 in every arc.

.. Generated by scripts/lib_port_table.py from build/grade133/views/sesia_vec_slow_func.lib, build/grade133/views/sesia_vec_typ_func.lib, build/grade133/views/sesia_vec_fast_func.lib.

.. table:: Worst port timing by interface, 133 MHz grade

   ============= ========= ========= ========== ========= ====================
   Interface     Model     Clock     Setup (ns) Hold (ns) Clock to output (ns)
   ============= ========= ========= ========== ========= ====================
   Symbol input  slow_func clk       1.488      1.172     4.594
   Symbol input  typ_func  clk       0.853      0.829     2.895
   Symbol input  fast_func clk       0.500      0.611     1.888
   Symbol output slow_func clk       1.826      1.332     4.823
   Symbol output typ_func  clk       1.124      0.927     3.033
   Symbol output fast_func clk       0.684      0.686     1.976
   Through bus   slow_func txclk     0.708      0.960     3.374
   Through bus   typ_func  txclk     0.426      0.675     2.183
   Through bus   fast_func txclk     0.267      0.494     1.458
   Power control slow_func clk       -0.204     1.662     none
   Power control typ_func  clk       -0.107     1.103     none
   Power control fast_func clk       -0.065     0.785     none
   Scan          slow_func clk txclk 0.602      1.712     none
   Scan          typ_func  clk txclk 0.438      1.140     none
   Scan          fast_func clk txclk 0.328      0.803     none
   Resets        slow_func clk txclk 1.607      none      none
   Resets        typ_func  clk txclk 1.012      none      none
   Resets        fast_func clk txclk 0.670      none      none
   ============= ========= ========= ========== ========= ====================

14.4 Power and IR drop share
----------------------------

The sign-off runs the workload at each grade's period and takes the power
of its peak window. The 133 MHz grade draws 110.3 mW there against 97.8 mW
for release 1.3 at 8.5106 ns (run 13 and run 12): the clock and sequential
power and the macros' grow with the rate, and the offset cells add their
share of the clock power (16.4 against 13.5 mW).

.. table:: IR drop share by rail, 133 MHz grade (run 13)

   ====== ============ =================== =============== =======================
   Rail   Drop at peak Drop at 1.25 x peak Share of the 2% Left to the chip's grid
   ====== ============ =================== =============== =======================
   VDD    0.56%        0.70% (8.4 mV)      35%             1.30% (15.6 mV)
   VDD_SW 1.35%        1.69% (20.25 mV)    84%             0.31% (3.75 mV)
   VSS    0.96%        1.20% (14.4 mV)     60%             0.80% (9.6 mV)
   ====== ============ =================== =============== =======================

Read as section 4: the chip's grid must hold VDD_SW to 3.75 mV from the
pads to the four north taps at 1.25 times the grade's peak power, against
6.45 mV in the 117.5 MHz grade. With the clock power scaled by the rate
alone (13.5 mW times 8.5106 / 7.5 is 15.4 mW), the offset cells take about
1 mW of it.

14.5 Spares after the grade
---------------------------

The grade keeps every spare of release 1.2 on its ties but those that ECO
3 uses, and moves none, so the spare plan of section 13 holds. The 129 new
clock nets g133_ofs_clk_* clock the capture registers about 0.36 ns late.
A fix must not hang a spare flop on one of them; the clock check's skew
limit on the switched group would fail it.

15. Low-power release
=====================

Release 2.0 is a new layout of the same block at lower power: the function,
clocks, outline, pins and pin order of release 1.3 at 117.5 MHz, with 58
clock gates on the canceller's register groups and each macro's write pins
held still between its own writes (Sesia-VEC implementation specification,
section 14). It drops into release 1.3's place: the abstract's pins equal
release 1.3's shape for shape, and only their antenna figures differ,
since those follow the routing inside. Everything above holds for it
unless this section says otherwise. Its views are built by ``make
lp-views`` under build/lp/views/, with the constraints of release 1.3, and
read back by ``make lp-check-views``. The figures are those of run 14.

15.1 Clock insertion delay by pin group
---------------------------------------

The gated branch runs through u_clock_gate and, for 3,584 registers, a
group gate, so its registers sit one to three buffer levels deeper than in
release 1.3 and the whole clk tree was balanced to the later arrival. The
figures below are those of the project's clock check on each final layout
(extracted parasitics, mode func).

.. table:: Clock insertion delay and skew, releases 1.3 and 2.0

   ===== ======================= ======= ===== ====================== ======== ====================== ========
   Clock Sinks                   Release Pins  Slow, min to max       Slow     Fast, min to max       Fast
                                               (mean), ns             skew, ns (mean), ns             skew, ns
   ===== ======================= ======= ===== ====================== ======== ====================== ========
   clk   Always-on registers     1.3     832   1.575 to 1.655 (1.631) 0.080    0.682 to 0.730 (0.706) 0.048
   clk   Always-on registers     2.0     832   1.843 to 1.928 (1.881) 0.084    0.797 to 0.823 (0.810) 0.026
   clk   Switched registers      1.3     5,150 1.621 to 1.741 (1.679) 0.119    0.720 to 0.796 (0.751) 0.076
   clk   Switched registers,     2.0     1,566 1.784 to 1.936 (1.865) 0.152    0.802 to 0.857 (0.830) 0.055
         not gated
   clk   Registers behind the    2.0     3,584 1.818 to 1.978 (1.892) 0.160    0.802 to 0.878 (0.835) 0.076
         group gates
   clk   SRAM macros             1.3     14    1.647 to 1.701 (1.665) 0.054    0.732 to 0.790 (0.758) 0.058
   clk   SRAM macros             2.0     14    1.796 to 1.891 (1.850) 0.096    0.816 to 0.846 (0.831) 0.030
   txclk All registers           1.3     516   0.851 to 0.911 (0.871) 0.060    0.397 to 0.426 (0.406) 0.029
   txclk All registers           2.0     516   0.798 to 0.843 (0.814) 0.045    0.367 to 0.400 (0.378) 0.033
   ===== ======================= ======= ===== ====================== ======== ====================== ========

The mean clk arrival that the port budgets count from is 0.21 ns later at
the slow corner (1.883 against 1.673 ns) and 0.085 ns later at the fast
one. The models carry it, so a chip that times the block with release 2.0's
models needs nothing else; a chip timed with release 1.3's models must
take them anew. The largest slew at a register clock pin is 108.2 ps at the
slow corner and 48.0 ps at the fast one, and at any pin of the trees, the
gates included, 139.6 ps.

15.2 Port timing
----------------

The table below was made from release 2.0's views by the command::

   python3 scripts/lib_port_table.py build/lp/views/sesia_vec_slow_func.lib \
       build/lp/views/sesia_vec_typ_func.lib build/lp/views/sesia_vec_fast_func.lib

Its entries are read as those of section 8. Against release 1.1's there,
the clock-to-output delays and the hold constraints grow with the later
clock (symbol output 5.168 against 4.823 ns at the slow corner), the setup
constraints shrink, and the power-control setup is positive, since the
isolation select is now one multiplexer.

.. Generated by scripts/lib_port_table.py from build/lp/views/sesia_vec_slow_func.lib, build/lp/views/sesia_vec_typ_func.lib, build/lp/views/sesia_vec_fast_func.lib.

.. table:: Worst port timing by interface, release 2.0

   ============= ========= ========= ========== ========= ====================
   Interface     Model     Clock     Setup (ns) Hold (ns) Clock to output (ns)
   ============= ========= ========= ========== ========= ====================
   Symbol input  slow_func clk       1.064      1.398     4.832
   Symbol input  typ_func  clk       0.594      1.019     3.094
   Symbol input  fast_func clk       0.324      0.781     2.065
   Symbol output slow_func clk       1.313      1.750     5.168
   Symbol output typ_func  clk       0.766      1.197     3.262
   Symbol output fast_func clk       0.454      0.873     2.137
   Through bus   slow_func txclk     0.620      0.974     3.302
   Through bus   typ_func  txclk     0.387      0.685     2.137
   Through bus   fast_func txclk     0.251      0.505     1.427
   Power control slow_func clk       0.198      1.861     none
   Power control typ_func  clk       0.226      1.253     none
   Power control fast_func clk       0.160      0.903     none
   Scan          slow_func clk txclk 0.519      1.768     none
   Scan          typ_func  clk txclk 0.312      1.187     none
   Scan          fast_func clk txclk 0.209      0.882     none
   Resets        slow_func clk txclk 1.742      none      none
   Resets        typ_func  clk txclk 1.087      none      none
   Resets        fast_func clk txclk 0.717      none      none
   ============= ========= ========= ========== ========= ====================

15.3 Power and IR drop share
----------------------------

The sign-off takes 56.1 mW at the peak window for release 2.0 against 97.8
mW for release 1.3, and the respin's own check counts 68.1 mW when the
macros are charged by their counted reads and writes. VDD_SW carries 34.3
mW against 76.2 mW. The drops below are those of the sign-off's static IR
run at the power it computed, read as section 4.

.. table:: IR drop share by rail, releases 1.3 and 2.0

   ====== ======= ============ =================== =============== =======================
   Rail   Release Drop at peak Drop at 1.25 x peak Share of the 2% Left to the chip's grid
   ====== ======= ============ =================== =============== =======================
   VDD    1.3     0.54%        0.675% (8.10 mV)    34%             1.325% (15.90 mV)
   VDD    2.0     0.51%        0.64% (7.65 mV)     32%             1.36% (16.35 mV)
   VDD_SW 1.3     1.17%        1.4625% (17.55 mV)  73%             0.5375% (6.45 mV)
   VDD_SW 2.0     0.61%        0.77% (9.19 mV)     38%             1.23% (14.81 mV)
   VSS    1.3     0.89%        1.1125% (13.35 mV)  56%             0.8875% (10.65 mV)
   VSS    2.0     0.69%        0.86% (10.35 mV)    43%             1.14% (13.65 mV)
   ====== ======= ============ =================== =============== =======================

The power run charges the macros from independent pin duties, which for
release 2.0 is 12 mW below their counted accesses, all of it on VDD_SW.
With the counted 14.9 mW of the macros the rail carries about 46 mW, and
its drop scales to about 0.83% at peak and 1.03% at 1.25 times peak, which
leaves the chip's grid about 11.6 mV. That estimate is linear in the
current and was not run.

15.4 Spare cells
----------------

Release 2.0 has its own 112 spare clusters, 25 in the band and 87 in the
switched region, named lp_spare_b and lp_spare_s with a two-digit number,
of the same cells as section 13's. Their sites are in build/lp/spares.tsv,
which the place stage writes. Every cell of either domain lies within
146.94 um of a complete cluster of its own domain, the band's ends
included. A fix uses them as section 13 says, with one rule more: a spare
flop is hung on a clock net of its domain's branch above the group gates
and one level above the leaves. Behind a group gate it would load only
when that group loads, which the clock check fails (design review, DR-60).

16. Seven-macro release
=======================

Release 3.0 is release 2.0 with its coefficient store in seven
RM_IHPSG13_1P_1024x64_c2_bm_bist macros in place of fourteen 512x64, two
coefficient slices to a macro, on an outline of its own (Sesia-VEC
implementation specification, section 15). Its ports, pin order on each
edge, clocks, port budgets, power sequence and register map are release
2.0's, so a chip can take it in release 2.0's place after placing the
smaller block anew. Everything above holds for it unless this section says
otherwise. Its views are built by ``make m7-views`` under build/m7/views/,
with the constraints of release 2.0, and read back by ``make
m7-check-views``. The figures are those of run 15.

16.1 Outline and pins
---------------------

The outline is sized for 52% utilization around a column of four macros,
and stands at the locked minimum aspect ratio. Both outlines are given below.

.. table:: Outlines of releases 2.0 and 3.0

   ========================== ======================== ========================
   Figure                     Release 2.0              Release 3.0
   ========================== ======================== ========================
   Die                        2,212.32 x 1,746.36 um   2,037.12 x 1,697.22 um
   Core                       2,192.16 x 1,723.68 um   2,016.96 x 1,674.54 um
   Die area                   3,863,507 um2            3,457,441 um2
   Aspect ratio, width/height 1.267                    1.2003
   Always-on band             40 rows, 151.20 um       40 rows, 151.20 um
   Signal pins                707                      707
   ========================== ======================== ========================

The 325 west pins keep their positions. The 325 east pins keep their heights
and lie 175.20 um further west with the die edge. The 57 south pins keep
their order and layers and are spread over the narrower core, from x = 66.24
to 1,971.36 um against 71.04 to 2,141.76 um, with the scan pins below their
chains and the clock, reset, power-control and test pins in the middle (x =
1,014.24 to 1,021.92 um against 1,102.08 to 1,109.76 um). The sign-off holds
the ports and the pin order on each edge to release 2.0's final layout, and
the positions are given by the pins view (sesia_vec.pins).

The supply taps keep the nets, edges, sizes and counts of section 3 and follow
the TopMetal1 pitch from the narrower core. Their centres are listed below.

.. table:: Supply taps on TopMetal2, release 3.0

   ====== ===== ==================================== =============
   Net    Edge  Centres x (um)                       Centre y (um)
   ====== ===== ==================================== =============
   VDD    South 256.88, 786.08, 1,239.68, 1,768.88   10.67
   VSS    South 342.48, 1,022.88, 1,703.28           10.67
   VDD_SW North 256.88, 786.08, 1,239.68, 1,768.88   1,686.55
   VSS    North 342.48, 1,022.88, 1,703.28           1,686.55
   ====== ===== ==================================== =============

16.2 Macros and BIST
--------------------

Each macro is 784.48 x 336.46 um with a 5 um halo, and bank m's macro is
u_canceller/u_store.g_bank[m].u_bank.u_sram.u_macro. It holds coefficient
slices m and m + 7 in its low and high halves. The macros are placed as
below, in die coordinates.

.. table:: Macros of release 3.0

   ==== ====================== =========== ==================================
   Bank Lower-left corner (um) Orientation Pin edge faces
   ==== ====================== =========== ==================================
   0    10.08, 167.54          MX          north, channel shared with bank 1
   1    10.08, 583.38          R0          south, channel shared with bank 0
   2    10.08, 924.84          MX          north, channel shared with bank 3
   3    10.08, 1,340.68        R0          south, channel shared with bank 2
   4    1,242.56, 167.54       MX          north, open area shared with bank 5
   5    1,242.56, 924.84       R0          south, open area shared with bank 4
   6    1,242.56, 1,340.68     R0          south, channel of its own
   ==== ====================== =========== ==================================

A BIST run takes 20,485 clk cycles (174.3 us at 117.5 MHz) against 10,245 in
release 2.0, longer than one symbol of 14,687 cycles. Tones take the bypass
for that time, and bist_done rises 10,240 cycles later than in release 2.0.
A failing macro m sets bits m and m + 7 of bist_fail (Sesia-VEC block
interface, section 6.4). A test program that waits a fixed time for
bist_done must allow for the longer run.

16.3 Clock insertion delay by pin group
---------------------------------------

The capture registers of the seven banks (896) are clocked late on purpose,
through two delay cells (m7_offset_0 to m7_offset_27) behind each of the 14
capture clock gates, so that the slower read of the 1024x64 fits the cycle.
No capture register starts or ends a scan chain, so no scan port path sees
the offset (design review, DR-66), and the sign-off names no register as
clocked apart. The figures below are those of the project's clock check on
the final layout (extracted parasitics, mode func).

.. table:: Clock insertion delay and skew, releases 2.0 and 3.0

   ===== ======================= ======= ===== ====================== ======== ====================== ========
   Clock Sinks                   Release Pins  Slow, min to max       Slow     Fast, min to max       Fast
                                               (mean), ns             skew, ns (mean), ns             skew, ns
   ===== ======================= ======= ===== ====================== ======== ====================== ========
   clk   Always-on registers     2.0     832   1.843 to 1.928 (1.881) 0.084    0.797 to 0.823 (0.810) 0.026
   clk   Always-on registers     3.0     832   2.066 to 2.144 (2.108) 0.079    0.865 to 0.904 (0.886) 0.039
   clk   Switched registers,     2.0     1,566 1.784 to 1.936 (1.865) 0.152    0.802 to 0.857 (0.830) 0.055
         not gated
   clk   Switched registers,     3.0     1,545 2.060 to 2.207 (2.133) 0.147    0.899 to 0.981 (0.937) 0.082
         not gated
   clk   Registers behind the    2.0     3,584 1.818 to 1.978 (1.892) 0.160    0.802 to 0.878 (0.835) 0.076
         group gates
   clk   Registers behind the    3.0     2,688 1.994 to 2.205 (2.134) 0.211    0.876 to 0.966 (0.934) 0.091
         group gates, capture
         registers aside
   clk   Capture registers       3.0     896   2.532 to 2.692 (2.609) 0.160    1.098 to 1.159 (1.130) 0.062
   clk   SRAM macros             2.0     14    1.796 to 1.891 (1.850) 0.096    0.816 to 0.846 (0.831) 0.030
   clk   SRAM macros             3.0     7     2.100 to 2.192 (2.162) 0.092    0.929 to 0.960 (0.951) 0.031
   txclk All registers           2.0     516   0.798 to 0.843 (0.814) 0.045    0.367 to 0.400 (0.378) 0.033
   txclk All registers           3.0     516   0.990 to 1.022 (1.008) 0.032    0.431 to 0.452 (0.442) 0.021
   ===== ======================= ======= ===== ====================== ======== ====================== ========

The capture registers' mean lies 0.476 ns after the other switched
registers' at the slow corner and 0.193 ns after it at the fast one, inside
the windows of 0.30 to 0.50 ns and 0.12 to 0.22 ns. The mean clk arrival of
all registers is 2.202 ns at the slow corner and 0.958 ns at the fast one,
0.32 and 0.13 ns later than release 2.0's, of which the offset makes 0.072
and 0.030 ns. The models carry it, so a chip timed with release 2.0's models
must take release 3.0's anew. The sign-off's port registers on clk lie
within 0.193 ns of their mean (2.122 ns at the slow corner), against the
limit of 0.5 ns. The largest slew is 133.1 ps at a pin of the trees and
104.2 ps at a sink's clock pin at the slow corner (46.7 ps at the fast one).
The txclk tree starts at a buf_16 root beside the txclk pin in the band.

16.4 Power and IR drop share
----------------------------

The sign-off takes 58.7 mW at the peak window for release 3.0 against 56.1
mW for release 2.0, and the derivative's own check counts 73.2 mW when the
macros are charged by their counted reads and writes. VDD_SW carries 37.0 mW
against 34.3 mW, and VDD 21.8 mW against 21.7 mW. The drops below are those of
the sign-off's static IR run at the power it computed, read as section 4.

.. table:: IR drop share by rail, releases 2.0 and 3.0

   ====== ======= ============ =================== =============== =======================
   Rail   Release Drop at peak Drop at 1.25 x peak Share of the 2% Left to the chip's grid
   ====== ======= ============ =================== =============== =======================
   VDD    2.0     0.51%        0.64% (7.65 mV)     32%             1.36% (16.35 mV)
   VDD    3.0     0.50%        0.62% (7.46 mV)     31%             1.38% (16.54 mV)
   VDD_SW 2.0     0.61%        0.77% (9.19 mV)     38%             1.23% (14.81 mV)
   VDD_SW 3.0     0.69%        0.87% (10.40 mV)    43%             1.13% (13.60 mV)
   VSS    2.0     0.69%        0.86% (10.35 mV)    43%             1.14% (13.65 mV)
   VSS    3.0     0.72%        0.90% (10.80 mV)    45%             1.10% (13.20 mV)
   ====== ======= ============ =================== =============== =======================

The power run charges the macros from independent pin duties, which for
release 3.0 is 14.5 mW below their counted accesses, all of it on VDD_SW.
With the counted 19.9 mW of the macros the rail carries about 51.5 mW, and
its drop scales to about 0.97% at peak and 1.21% at 1.25 times peak, which
leaves the chip's grid about 9.5 mV. That estimate is linear in the current
and was not run.

16.5 Spare cells
----------------

Release 3.0 has its own 88 spare clusters, 24 in the band and 64 in the
switched region, named as in section 15.4, with their sites in
build/m7/spares.tsv. Every cell of either domain lies within 144.66 um (band)
and 146.94 um (switched region) of a complete cluster of its own domain. A
fix uses them as section 15.4 says. A spare flop must not hang behind the
offset cells either, since it would then be clocked with the capture
registers, about 0.48 ns late at the slow corner (Sesia-VEC implementation
specification, section 15.6).

16.6 Views
----------

The views are those of section 2, made from the derivative's final layout
with the 1024x64's Liberty and LEF, and with the derivative's patched RTL as
the reference of the netlist's equivalence. ``make m7-check-views`` runs the
read-back checks of section 2.2 on them. On the layout of commit 3f002b9 the
abstract's pins, the power intent and the netlist passed, and seven of the
nine models missed the layout's port timing: scan_in[14] by 58.4 ps of setup
at the slow corner against 20 ps, and tx_rst_n by 51.7 ps in func_off
against 50 ps. The final layout moves every input port buffer that stood
over 200 um from its pin into the band beside it, and gives txclk a buf_16
root there. Its views pass every read-back check. The largest difference
left is that of rst_n, +28.5 ps of setup at the slow corner against 50 ps,
and the shift models lie within 7.2 ps of the layout.

The table below was made from release 3.0's views by the command::

   python3 scripts/lib_port_table.py build/m7/views/sesia_vec_slow_func.lib \
       build/m7/views/sesia_vec_typ_func.lib build/m7/views/sesia_vec_fast_func.lib

Its entries are read as those of section 8. Against release 2.0's (section
15.2), the clock-to-output delays and the hold constraints grow with the
later clock (symbol output 5.316 against 5.168 ns at the slow corner), and
the setup constraints of the symbol and power-control ports shrink. The
power-control setup is negative at the slow corner (-0.033 ns).

.. Generated by scripts/lib_port_table.py from build/m7/views/sesia_vec_slow_func.lib, build/m7/views/sesia_vec_typ_func.lib, build/m7/views/sesia_vec_fast_func.lib.

.. table:: Worst port timing by interface, release 3.0

   ============= ========= ========= ========== ========= ====================
   Interface     Model     Clock     Setup (ns) Hold (ns) Clock to output (ns)
   ============= ========= ========= ========== ========= ====================
   Symbol input  slow_func clk       1.020      1.670     5.474
   Symbol input  typ_func  clk       0.579      1.172     3.461
   Symbol input  fast_func clk       0.312      0.872     2.282
   Symbol output slow_func clk       1.031      1.961     5.316
   Symbol output typ_func  clk       0.624      1.326     3.363
   Symbol output fast_func clk       0.376      0.957     2.215
   Through bus   slow_func txclk     0.653      1.064     3.695
   Through bus   typ_func  txclk     0.388      0.731     2.365
   Through bus   fast_func txclk     0.247      0.524     1.562
   Power control slow_func clk       -0.033     2.131     none
   Power control typ_func  clk       0.092      1.420     none
   Power control fast_func clk       0.091      1.002     none
   Scan          slow_func clk txclk 0.578      2.219     none
   Scan          typ_func  clk txclk 0.349      1.473     none
   Scan          fast_func clk txclk 0.213      1.036     none
   Resets        slow_func clk txclk 1.988      none      none
   Resets        typ_func  clk txclk 1.241      none      none
   Resets        fast_func clk txclk 0.820      none      none
   ============= ========= ========= ========== ========= ====================

17. Filled release
==================

Release 2.1 is release 2.0's layout with metal and front-end fill, held to
the kit's density rules (Sesia-VEC implementation specification, section
16). Its cells, wiring, ports, pins, outline, clocks, port budgets, power
sequence and register map are release 2.0's, so everything said of release
2.0 above holds for it unless this section says otherwise. Its views are
built by ``make lp-fill-views`` under build/lp_fill/views/ and read back by
``make lp-fill-check-views``. The figures are those of run 16.

17.1 Fill at the block's edge
-----------------------------

The block is filled to the die edge, so the chip fills around it and not
over it. The block's abstract blocks every layer over the whole die, as in
release 2.0, and the chip's fill must keep out of the outline. The block's
own fill keeps the distances below from the die edge, and the chip's fill
and wires next to the block must keep the kit's spacing to it, which leaves
the distances in the last column outside the outline.

.. table:: Fill margins at the die edge

   ============================ ==================== =================== ==========================
   Layer                        Block's fill from    Kit's spacing to    Chip's fill and wires from
                                the die edge (um)    fill (um)           the die edge (um)
   ============================ ==================== =================== ==========================
   Metal1 to Metal5             1.0                  0.42 (MnFil.b, c)   0 (any)
   TopMetal1                    3.0                  3.0 (TM1Fil.b, c)   0 (any)
   TopMetal2                    5.0                  3.0 (TM2Fil.b, c)   0 (any)
   Activ                        1.0                  0.42 (AFil.b, c1)   0 (any)
   ============================ ==================== =================== ==========================

The pins at the die edge keep their access: fill keeps 1.0 um (0.7 um on
Metal2) from every pin and wire of its layer, and 5 um from the TopMetal2
supply taps.

17.2 Density
------------

The GDS that the chip receives holds the block's fill in its top cell on the
filler datatype (22). Each layer's density over the die, as the sign-off's
density deck reads it, is listed below. Every 800 um window lies within the
kit's window bounds.

.. table:: Density of the filled block

   ========= ======= ======================= ==============
   Layer     Global  800 um windows          Fill (um2)
   ========= ======= ======================= ==============
   Activ     36.18%  35.49 to 37.01%         105,383
   GatPoly   21.12%  19.35 to 22.91%         none
   Metal1    37.45%  34.98 to 39.37%         221,477
   Metal2    38.20%  26.72 to 43.89%         534,641
   Metal3    36.08%  26.40 to 40.31%         258,175
   Metal4    43.45%  30.29 to 48.89%         456,029
   Metal5    42.21%  29.03 to 48.89%         1,235,045
   TopMetal1 44.19%  43.80 to 45.04%         1,107,450
   TopMetal2 44.69%  44.17 to 45.19%         931,625
   ========= ======= ======================= ==============

Metal3's lowest window (26.40% at 800, 800 um, against 25%) lies over the
center column, so a later change that takes Metal3 wiring out there can break
M3Fil.h. The TopMetal2 straps alone covered 20% of the switched region (DR-27),
and the fill lifts every window above 44%.

17.3 Parasitics and timing with the fill
----------------------------------------

The sign-off's extraction does not see the fill, so its slack is release
2.0's. The hand-off parasitics come from the layout tool's extraction, which
takes the fill as floating metal, so they differ from release 2.0's (the
first net grows from 1.804 to 1.839 fF, for example). The project's timing
check bounds the fill's effect: with every fill shape grounded the nets gain
41.7 pF (5.2% of 795.5 pF), and with the unfilled parasitics for early paths
and the grounded ones for late paths the worst slacks on the sign-off's
Liberty are +0.495 ns of setup (func, slow corner) and +0.046 ns of hold
(func, fast corner), 0.103 ns and 0.013 ns under the figures without fill.
A chip that times the block with the hand-off parasitics sees the fill as
floating, between the two.

17.4 Power and IR drop share
----------------------------

The sign-off of release 2.1 charges each macro its counted reads and writes
([power] macro_mw of 0.861 mW an instance), so its power at the peak window
is 68.1 mW, all of the 12.05 mW added being on VDD_SW. VDD carries 21.7 mW
and VDD_SW 46.4 mW. The drops below are those of the sign-off's static IR
run at that power, read as section 4. They replace the linear estimate of
section 15.3.

.. table:: IR drop share by rail, releases 2.0 and 2.1

   ====== ======= ============ =================== =============== =======================
   Rail   Release Drop at peak Drop at 1.25 x peak Share of the 2% Left to the chip's grid
   ====== ======= ============ =================== =============== =======================
   VDD    2.0     0.51%        0.64% (7.65 mV)     32%             1.36% (16.35 mV)
   VDD    2.1     0.51%        0.64% (7.65 mV)     32%             1.36% (16.35 mV)
   VDD_SW 2.0     0.61%        0.77% (9.19 mV)     38%             1.23% (14.81 mV)
   VDD_SW 2.1     0.76%        0.95% (11.45 mV)    48%             1.05% (12.55 mV)
   VSS    2.0     0.69%        0.86% (10.35 mV)    43%             1.14% (13.65 mV)
   VSS    2.1     0.75%        0.93% (11.20 mV)    47%             1.07% (12.80 mV)
   ====== ======= ============ =================== =============== =======================

17.5 ECOs after fill
--------------------

A metal-only ECO on release 2.1 runs on release 2.0's unfilled routed
database, and the fill stage then fills the whole die again with the same
rules (Sesia-VEC implementation specification, section 16.7). The chip must
take the whole GDS and views of the ECO's release again, because the refill
moves fill shapes next to every changed net.

18. Filled derivative and supply currents
=========================================

Release 3.1 is release 3.0's layout with release 2.1's metal and front-end
fill, held to the kit's density rules (Sesia-VEC implementation
specification, section 17). Its cells, wiring, ports, pins, outline, clocks,
port budgets, power sequence and register map are release 3.0's, so section
16 holds for it unless this section says otherwise, and the fill margins at
the die edge are those of section 17.1. Its views are built by ``make
m7-fill-views`` under build/m7_fill/views/ and read back by ``make
m7-fill-check-views``. The figures are those of run 17.

18.1 Current at the block's supply pins
---------------------------------------

The block's supply pins are its TopMetal2 taps, 20 um wide, at the die edge:
VDD_SW and VSS on the north edge, VDD and VSS on the south edge (section 3).
The chip's grid must bring each tap the current below, at the peak window
with the macros' counted accesses, at 1.2 V. The figures are the larger of
the layout tool's and the sign-off's solutions of the project's
electromigration check, fed at the taps alone. Each tap joins a 6 um
TopMetal1 strap through a 15-cut TopVia2 array, which limit it to 90 mA by
the kit's figures for 105 C, so the block's side of every tap passes with
one tap carrying all of its net.

.. table:: Current at each tap, peak window (mA)

   ====== ====== ============================================= =============================================
   Net    Edge   Release 2.1, west to east                     Release 3.1, west to east
   ====== ====== ============================================= =============================================
   VDD    south  6.08, 4.71, 3.53, 3.91 (18.12 in all)         5.40, 4.68, 3.85, 4.31 (18.13 in all)
   VDD_SW north  9.68, 9.92, 9.83, 9.56 (38.64 in all)         10.81, 10.53, 10.63, 11.10 (42.91 in all)
   VSS    north  8.78, 9.07, 8.83                              9.00, 8.21, 9.29
   VSS    south  10.76, 10.25, 9.68 (56.76 in all)             11.89, 11.78, 11.67 (61.04 in all)
   ====== ====== ============================================= =============================================

The tap centres are listed with the power sources of each sign-off
configuration. A chip grid that feeds the taps unevenly moves current
between them, and the block's grid carries any split that keeps each tap
under 90 mA. Every supply piece of the block stands under 0.45 of its limit
at these currents (the record of run 17, section 4), so the block's grid
also carries the 1.25 times peak power of section 4 within the limits.

18.2 Density
------------

Each layer's density over the die of release 3.1, as the sign-off's density
deck reads it, is listed below with the window range of the project's
density table on the deck's grid. Every 800 um window lies within the kit's
window bounds.

.. table:: Density of the filled derivative

   ========= ======= ======================= ==============
   Layer     Global  800 um windows          Fill (um2)
   ========= ======= ======================= ==============
   Activ     35.64%  34.15 to 36.99%         82,810
   GatPoly   21.45%  19.87 to 22.47%         none
   Metal1    37.14%  35.36 to 38.68%         182,761
   Metal2    38.55%  26.44 to 42.77%         489,559
   Metal3    37.34%  26.27 to 42.71%         269,007
   Metal4    43.60%  29.62 to 48.90%         445,216
   Metal5    43.54%  30.65 to 50.06%         1,130,387
   TopMetal1 44.24%  43.94 to 45.04%         987,125
   TopMetal2 44.44%  43.74 to 45.18%         844,850
   ========= ======= ======================= ==============

Activ stands 0.64 points above its global minimum, closer than release 2.1's
1.18, since seven macros leave less free area in their halos than fourteen.
Metal2 and Metal3's lowest windows lie over the center column, as in release
2.1.

18.3 Parasitics, timing and power
---------------------------------

The sign-off's slack is release 3.0's, since its extraction does not see the
fill. With every fill shape grounded the nets gain 35.1 pF (4.9% of 719.9
pF), and with the unfilled parasitics for early paths and the grounded ones
for late paths the worst slacks on the sign-off's Liberty are +0.412 ns of
setup (func, slow corner) and +0.039 ns of hold (shift, fast corner, at
scan_out[19]). The sign-off charges each 1024x64 its counted reads and
writes ([power] macro_mw of 2.075 mW an instance), so the power at the peak
window is 73.2 mW, with VDD at 21.8 mW and VDD_SW at 51.5 mW. The drops
below replace the estimate of section 16.4.

.. table:: IR drop share by rail, release 3.1

   ====== ============ =================== =============== =======================
   Rail   Drop at peak Drop at 1.25 x peak Share of the 2% Left to the chip's grid
   ====== ============ =================== =============== =======================
   VDD    0.50%        0.62% (7.46 mV)     31%             1.38% (16.54 mV)
   VDD_SW 0.89%        1.11% (13.36 mV)    56%             0.89% (10.64 mV)
   VSS    0.80%        0.99% (11.93 mV)    50%             1.01% (12.07 mV)
   ====== ============ =================== =============== =======================

18.4 ECO refill
---------------

A metal-only ECO on release 3.1 runs on release 3.0's unfilled routed
database, and the fill stage then fills the whole die again with the same
rules, as section 17.5 gives for release 2.1. The chip must take the whole GDS
and views of the ECO's release again. An electromigration miss found later
is fixed the same way, with a wider strap or more cuts (Sesia-VEC
implementation specification, section 17.4).

19. Manufacturing test
======================

Releases 3.2 and 2.2 are the databases of releases 3.1 and 2.1, so sections
17 and 18 hold for them. They add the mode capture to the timing views and
the test views below, built by ``make m7-test-views`` and ``make
lp-test-views`` under build/m7_test/views/ and build/lp_test/views/ and read
back by the -check-views targets. The figures are those of run 18.

19.1 Test program
-----------------

The test program runs the steps below in order, with VDD_SW on throughout.
The scan steps are the STIL file's, at 40 ns a cycle, and their cycle counts
are those of the files as the pattern simulation read them.

.. table:: Test program

   ==== ============================================ ========================== ==========================
   Step What                                         Release 3.2                Release 2.2
   ==== ============================================ ========================== ==========================
   1    Power-up with VDD_SW on, and the power-up    as the interface gives     the same
        sequence (block interface, section 6.3)
   2    Reset: rst_n and tx_rst_n low, then released as the interface gives     the same
        (block interface, section 7)
   3    Memory BIST: a BIST_START word, the run, a   20,485 clk cycles, 174.3   10,245 clk cycles, 87.2 us
        STATUS word                                  us at 117.5 MHz
   4    Scan entry with a reset (STIL test setup)    6 cycles                   6 cycles
   5    Chain tests (0011 and the pseudo-random      about 4 x 285 cycles       about 4 x 287 cycles
        flush) and the isolation-hold screen
   6    Main set and reset patterns                  965 capture and 16 reset   1,652 capture and 18 reset
                                                     patterns                   patterns
   7    Isolated set with its scan exit and entry,   1 chain test, 12 patterns  1 chain test, 8 patterns
        chain test and patterns
   8    Last unload and scan exit                    285 cycles                 287 cycles
        Steps 4 to 8, the STIL file                  285,736 cycles, 11.43 ms                485,016 cycles, 19.40 ms
   ==== ============================================ ========================== ==========================

The memory BIST runs in function at the clk rate (Sesia-VEC block
interface, section 6.4), started by a BIST_START word and read back by a
STATUS word. The scan entry resets the block with scan_mode low and the
clocks stopped, so the chain test starts from the reset state that the ATPG
assumes. The isolation-hold screen pulses clk with pc_iso_en high and then
low, and the canceller's scan outputs must read 0 until the next edge. The
isolated set takes pc_iso_en high only at its own scan exit and entry, with
scan_mode low.

19.2 Tester timing
------------------

Every signal keeps one waveform in every cycle of the scan steps, as listed
below.

.. table:: Waveforms at 40 ns

   ========================================= ===================================================
   Signals                                   Waveform
   ========================================= ===================================================
   Inputs, scan_in, scan_en, scan_mode,      Driven at 0 ns, held to the end of the cycle
   pc_iso_en, rst_n, tx_rst_n
   Outputs and scan_out                      Strobed at 15 ns, before the clock's rising edge
   clk, txclk                                Return to zero: high from 20 ns to 30 ns
   ========================================= ===================================================

Both clocks pulse together in capture, since no path runs between them. The
strobe at 15 ns comes 35 ns after the last launching edge, and capture's
timing is signed off at every corner. scan_en changes at 0 ns, 20 ns ahead
of the next edge, and its own transitions are timed in no mode (Sesia-VEC
implementation specification, section 18.8).

19.3 Files
----------

The test views of each release lie in views/test/ of its views folder, as
listed below.

.. table:: Test views

   =============== ===================================================================
   File            Contents
   =============== ===================================================================
   sesia_vec.stil  The test program's scan steps in STIL (IEEE 1450): signals, groups,
                   timing, scan structures, procedures, test setup, chain tests,
                   isolation-hold screen and every pattern with its expected values
   chains.rpt      The 24 chains: scan_in, scan_out, clock, domain, length and the
                   ordered cells from scan_in to scan_out
   faults.rpt      The fault report: classes, collapsed and uncollapsed, coverage,
                   and faults by unit and by the reason a fault was left
   faults.tsv      Every uncollapsed fault with its class, its representative, the
                   first pattern that detects it and its unit
   =============== ===================================================================

The timing views add the capture mode's models at each corner
(sesia_vec_CORNER_capture.lib) and its constraints (sesia_vec_capture.sdc).

19.4 What scan does not test
----------------------------

The ATPG sees the macros as black boxes. The logic that feeds only macro
inputs (4,142 collapsed faults in release 2.2, 2,374 in
3.2) and the capture_q flops' inputs from the read data are ATPG-untestable,
and the memory BIST earns no credit, since its run was not fault simulated.
The BIST tests the arrays through the macros' BIST ports, not the
functional address, data and control logic. A system test that writes and
reads back the coefficient store covers that logic in function.

20. Function fixes
==================

Releases 2.6 and 3.6 drop into the place of releases 2.2 to 2.5 and 3.2 to
3.5: the same outline, pins, pin order, clocks, supplies and power
sequences, with new layouts of sources that carry the fixes of function of
Sesia-VEC implementation specification, section 19. Everything above holds
for them unless this section says otherwise. Their views are built by ``make
lp-test-views`` and ``m7-test-views`` from the filled databases, as for
releases 2.2 and 3.2, and read back by the check-views targets. The port
timing and insertion-delay tables of sections 15 and 16 are those of
releases 2.0 and 3.0; the timing models of releases 2.6 and 3.6 carry their
own layouts' figures.

The integrator sees three changes at the ports:

* pc_iso_en may rise and fall again without pc_rst_n while VDD_SW is on and
  pc_clk_en is high (section 5). The host reloads the coefficients and sets
  cancel_en after the falling edge. A BIST run goes on through such a pulse,
  and its result reads after it.
* sym_in_ready may be low while the input registers have room: behind a
  canceller tone's first beat that will wait for admission, including one
  behind another canceller first beat not yet admitted, behind a STATUS
  word that waits for bypass room, and behind a canceller tone whose source
  pauses for longer than the tone ahead of it can wait, while the canceller
  finishes the tone ahead (Sesia-VEC block interface, section 10). Behind a
  waiting first beat, ready may rise before the beat's admission while the
  source offers nothing, and fall again once the input has taken a word.
  The source must not count on ready from an empty input register. A short
  pause inside a canceller tone delays the tone ahead of it by about the
  pause.
* Status words parsed right behind a BIST_START read bist_done and
  bist_fail as 0. A host that polls bist_done from the first word behind
  its BIST_START sees the new run's result only.

The test program of section 19.1 holds for both releases with their own
pattern files, which the ATPG writes from their own final netlists.
