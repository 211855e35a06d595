.. ============================================================================
.. verification.rst - reference model, testbench runs and vector files
.. ============================================================================

===========================
Sesia-VEC verification plan
===========================

1. Method
=========

The block is verified at its ports against a bit-exact reference model. The
model (model/sesia_vec_model.py) implements Sesia-VEC block interface as a
stream transformer, and model/gen_cases.py turns a script of stimulus per run
into a stimulus file and an expected output file under tests/cases/. The
self-checking testbench (tb/sesia_vec_tb.sv) was written from the interface
specification and the vector format alone. It replays the stimulus with the
timing that each run chooses, compares every output beat with the expected
records in order, and checks the handshakes, unknown values and the through
bus on its own. The model has its own unit tests (model/test_model.py, run by
pytest in CI).

The generated files are rebuilt by ``python3 model/gen_cases.py``, which
writes the same bytes on every run because each case takes its seed from its
name.

2. Runs
=======

The twelve runs of the bench are listed below, each with the review case that
it covers. Each run reads tests/cases/NAME.in.hex and NAME.out.hex.

.. table:: Testbench runs

   ====================================== ================================================================== ===========
   Plusargs                               Content                                                            Covers
   ====================================== ================================================================== ===========
   +test=workload +seed=1                 Preload of 512 tones, a full-rate symbol with 14 line-join writes  DR-9
                                          after every tone (the peak window), a second symbol, status pages
   +test=join +seed=1                     Writes to a tone's own index right after it and right before it,   DR-1
                                          12 and 14 writes per tone, tone period checked
   +test=latency +seed=1                  Tones back to back, behind configuration words and after gaps,     DR-4, DR-13
                                          latency checked on every tone
   +test=bist +seed=1                     BIST right behind traffic, cancel_en written during BIST, bypass   DR-5, DR-12
                                          tones during BIST, result, reload
   +test=power +seed=1                    pc_rst_n alone and a full power cycle in mid-traffic, reload, and  DR-6, DR-16
                                          isolation and pc_rst_n at each of 20 edges from the take of a
                                          waiting first beat to five edges past its admission
   +test=refused +seed=1                  Writes, BIST starts and enables during isolation and pc_rst_n, and DR-7, DR-12
                                          a write in the first cycle after release
   +test=malformed +seed=1                Symbol start in mid-tone, words inside tones (20 writes to a       DR-8, DR-11
                                          tone's own index inside that tone), 513 tones, code 3, bad words
   +test=resets +seed=1 (random start)    rst_n alone in mid-traffic, each reset and both together at 4      DR-14
                                          cycles, an access in the first cycle after each, reload, and
                                          code 0 canceller tones first after a rst_n (index 0)
   +test=backpressure +seed=1 and seed=2  sym_out_ready low about 30% of cycles, random input gaps, decoy
                                          beats while sym_in_ready is low, short symbols so that symbol
                                          starts meet the output skid entry
   +test=registers +seed=1                Every register, flag, counter and status page, inactive lines
   +test=through +seed=1                  The through bus with random data, tx_rst_n and rst_n pulses
   ====================================== ================================================================== ===========

The resets run starts from a random state (Verilator's random reset). A
separate make target, ``make lanes58``, builds the bench with the design at
five and at eight lanes and runs case lanes58 at each (DR-3). It stays out of
sign-off, since the bench there overrides no parameter.

3. Checks and figures
=====================

Every output beat is compared with its expected record. Every output is
checked for unknown values in every cycle after reset, an output beat must
stay unchanged until it is taken, and a beat offered while sym_in_ready is
low must not be taken. The first beat after each rst_n must be taken at the
third or fourth edge after release. The bench itself holds the latency of
every tone to 64 cycles, the tone period to T in the back-to-back part of the
latency run and to the larger of T and the link items per tone where writes
are interleaved, and symbol_cycles to 14,687.

The workload prints the figures below. Their values come from the bench run
of sign-off with the RTL at seven lanes.

.. table:: Workload figures

   ============== ============================================================= =======
   Figure         Definition                                                    Value
   ============== ============================================================= =======
   peak_start_ns  Start of the full-rate symbol                                 244,475
   peak_end_ns    End of the full-rate symbol                                   322,903
   tone_cycles    Mean cycles between tones at the output, peak symbol          18
   tone_latency   Largest first-beat-taken to last-beat-out count, whole run    57
   symbol_cycles  First beat of tone 0 to last beat of tone 511, peak symbol    9,243
   ============== ============================================================= =======

tone_cycles is 18 and not T = 16 because each peak tone carries 14 join
writes, so 18 items per tone cross the link.

4. Vector files
===============

Each file holds one 80-bit record per line in hexadecimal, read with
$readmemh. The stimulus records are listed below, with the operation in bits
[79:72].

.. table:: Stimulus records

   ==== ====== ====================================================== =========================================================
   Op   Name   Fields                                                 Bench action
   ==== ====== ====================================================== =========================================================
   0x00 END                                                           Stop the stimulus, then wait for the remaining outputs
   0x01 BEAT   [65:64] type, [63:0] data                              Offer one beat until it is taken
   0x02 GAP    [31:0] cycles                                          Hold sym_in_valid low
   0x03 DRAIN  [63:32] expected records so far, [31:0] cycles         Wait for those records, then the cycles
   0x04 PC     [2] pc_rst_n, [1] pc_clk_en, [0] pc_iso_en             Drive the power-control inputs
   0x05 FIGURE [7:0] 1 peak start, 2 peak end                         Print the peak window figure
   0x06 RESET  [7:0] 1 rst_n, 2 tx_rst_n, 3 both, [31:16] cycles      Assert the resets for that many cycles of their clocks
   0x07 MARK   [31:0] label                                           Switch run-specific checks
   ==== ====== ====================================================== =========================================================

The expected output records are listed below.

.. table:: Expected output records

   ==== ========== =========================== ======================================================================
   Kind Name       Fields                      Check
   ==== ========== =========================== ======================================================================
   0x00 END                                    No further output
   0x01 BEAT       [65:64] type, [63:0] data   The next output beat equals type and data
   0x02 MAYBE_ZERO [65:64] type, [63:0] data   A tone that a power event may hit: exact beats, then zero beats from
                                               some beat on (all exact and all zero included), type always exact
   0x03 STATUS_ANY [65:64] type                A status word whose data depends on timing: type only
   0x04 SYNC       [31:0] reset number         The place of a rst_n that hits traffic. Records not yet received
                                               before it are discarded when that reset is applied
   ==== ========== =========================== ======================================================================

5. Project checks
=================

The project's own checks beside sign-off are listed below with their state.
A check that is not built yet stands in the pending list.

.. table:: Project checks

   ================================================ ======================================== ===================================
   Check                                            Script (make target)                     State
   ================================================ ======================================== ===================================
   Model unit tests                                 model/test_model.py (ci-model)           In CI, passes
   Generated cases equal the committed ones         model/gen_cases.py (ci-cases)            In CI, passes
   Bench at five and eight lanes                    Makefile (lanes58)                       In CI, passes
   Floorplan, scan and domain targets of the        scripts/floorplan_check.py               In CI and make signoff, passes
   placed design                                    (check-floorplan)
   Four-state run, no unknown control output        scripts/check_xctrl.py (check-xctrl)     make signoff, passes on the RTL
   after reset
   Scan shift through every chain                   scripts/check_scan.py (check-scan)       make signoff, passes on the
                                                                                             final netlist
   Netlist with every switched output unknown       scripts/check_iso.py (check-iso)         make signoff, passes on the
   and isolation on                                                                          final netlist
   Clamps with every switched output unknown in     scripts/check_iso_scan.py                make eco3-signoff, passes on
   scan shift, capture and scan exit, and the       (check-iso-scan)                         release 1.3's final netlist.
   canceller's chains through the open clamps                                                Releases 1.1 and 1.2 fail cases D
   (cases A to C); scan exit without capture, with                                           to F, which make eco1-signoff and
   rst_n high (D) and low (E), and pulses on                                                 eco2-signoff report as a listed
   pc_iso_en between clk edges (F)                                                           miss; release 1.0 fails all but B
   Final netlist against the patched RTL with       eco/eco1/eco1.mk (eco1-equivalence)      make eco1-signoff, passes on ECO
   scan_en at 0 and scan_mode free                                                           1's final netlist, fails on
                                                                                             release 1.0's
   ECO 1's model tests, cases, lock, description    Makefile (ci-eco1)                       In CI, passes
   and bench
   Final netlist against ECO 3's patched RTL with   eco/eco3/eco3.mk (eco3-equivalence)      make eco3-signoff, passes on
   scan_en at 0 and scan_mode free                                                           release 1.3's final netlist;
                                                                                             release 1.2's ends without a
                                                                                             proof (exit 2)
   ECO 3's lock, description and bench              Makefile (ci-eco3)                       In CI, passes
   Netlist BIST run                                 scripts/check_bist.py (check-bist)       make signoff, passes on the
                                                                                             final netlist
   Clock skew, insertion delay and clock pin slew   scripts/check_clocks.py (check-clocks)   make signoff, passes on the
   by branch                                                                                 final layout
   TopMetal2 spacing (TM2.bR)                       scripts/check_tm2.py (check-tm2)         make signoff, passes on the
                                                                                             final layout
   Views read back: abstract and models read,       scripts/check_views.tcl,                 make release, passes on the
   abstract pins against the layout and GDS, model  check_lef_pins.py, check_lib_arcs.py,    views of the final layout
   port timing against the layout, power intent     check_upf_regions.py (check-views)
   against the regions, netlist equivalence
   ================================================ ======================================== ===================================

Each of these checks was seen to fail on a bad input. ``BAD=1`` runs the
simulation checks on theirs: a control register without its reset, a scan
chain with one link cut, one clamp held open, the scan_mode input of the
isolation enable's gate tied low, and one stuck bit in one macro's model.
``BAD_HOLD=1`` ties the isolation hold's input of the clamps' enable high on
check-iso-scan, which then fails cases D to F.
The floorplan check failed on a macro turned to R0 and a pin moved out of
the band, and on run 6's layout against the outline goals (a
die of 3,957,264 um2 against 3,864,000 um2). The TopMetal2 check failed on
two wide straps moved 3 um apart, the grid stage's own tap clearance on
switched straps starting at 200 um, the clock check on a clock buffer
moved across the die and on two leaf clock buffers turned into the smallest
buffer (254 ps of clock pin slew against 150 ps), and the checks of the views
on the bad inputs that Sesia-VEC integration notes, section 2.2, lists. The cases
of the simulation checks are written by model/gen_sim_cases.py into
tests/sim_cases/. The clock check holds skew within each register group and
across the two clk branches to 0.3 ns at the slow corner, and only reports
the macro clock pins. In run 6 the tree clocked them up to 0.65 ns early;
in run 8 they lie within the registers' spread (1.645 to 1.698 ns against
1.589 to 1.721 ns at the slow corner).

6. Bench of ECO 1
=================

ECO 1 patches a copy of the bench, the model and the cases
(eco/eco1/bench.patch), and the sign-off of the ECO runs the bench, gate
simulation, coverage and mutants on that copy. The copy's bench reads its
cases from the folder that +cases names.

The power run of the copy times a power event to one output beat. A PC
record with bit [3] set (aligned) and bits [5:4] giving a beat b is held by
the bench until the edge at which beat b of the tone ahead of it enters the
output register. The bench learns that edge from a probe tone sent alone
under the same conditions between two DRAIN records. Beats 0 to b must then
leave exactly as computed, on the probe's edges, and every later beat must be
zero, with the exact counts of tone_zeroed and zero_completed in the status
words that follow. The run takes b = 0 to 3 for a rising pc_iso_en and a
falling pc_rst_n. It catches clamps that follow the pc_iso_en pin outside
scan mode, which close one edge early and turn beat b into zero. That fault
is not in the sign-off's mutant draw, so it was planted by hand in a copy of
the RTL, where the power run failed on all four isolation events.

The mutant draw of the patched RTL has one mutant on the isolation enable,
'~pc_iso_q' stuck at 1, which leaves the clamps open outside scan mode. It
survives. It differs from the design only while the registered pc_iso_en is
high, and in exactly those cycles power_on is 0, and the band gates every
clamped signal with power_on (the feed's flush for beat_admit and wr_room,
the zero-completion for out_valid and out_data, ready for bist_busy and idle,
the status word for bist_done and bist_fail). No sequence shows it at a port
of the RTL. The clamps' own job, holding unknown outputs of an unpowered
domain, is checked on the final netlist by check-iso and check-iso-scan. The
scan arm of the enable (scan_mode stuck at 1 or 0, the pin inverted) shows
only in scan mode, where the RTL ties the canceller's scan outputs low, so
only the netlist checks reach it. The draw over all modules caught 27 of 30
mutants and 17 of 20 in control logic, as before the change.

7. Low-power respin
===================

Release 2.0 keeps the locked testbench and its cases. The respin's
sign-off runs them on its patched sources (build/lp/src, as ``make lp-src``
writes it), whose bench and model are release 1.3's. New tests of the
respin are in new files.

7.1 Extra bench
---------------

tests/lp/zero_resume_tb.sv drives the top level directly. It queues
canceller tones at the output with sym_out_ready low, hits them with a
rst_n pulse (``+event=reset``) or a full power cycle (``+event=power``),
then lets the queued zeroed tones leave while new tones enter the
canceller that has come back. Every beat is checked against the kind of
record it must be (exact, zeroed or status). It is the extra bench of the
respin's configuration, so the sign-off's coverage and mutant checks run it
with the locked bench, but not at a release.

7.2 Mutants
-----------

The sign-off's draw on the patched RTL left the four survivors below on
the trial layout's run and the whole sign-off of run 14 (survivor 109 only
without the extra bench). Each was read against the RTL.

.. table:: Surviving mutants of the respin's draw

   ====== ========= ======================================== ==============================================================
   Mutant Draw      Change                                   Reading
   ====== ========= ======================================== ==============================================================
   20     all       u_accum.first_valid loses its reset      A canceller reset can end without a clk edge, when rst_n is
                    (row_accum.sv)                           released with pc_clk_en low or pc_rst_n is released with the
                                                             clock stopped. The power sequence starts the gated clock only
                                                             while pc_rst_n is asserted, so the next edge still falls in
                                                             reset. At that edge the old first_valid writes row 0 into x1
                                                             line 0, which every pass-1 slot writes again before x1_read
                                                             takes it. ``make lp-first-valid-proof`` proves it.
   98     control   '~bist_busy' stuck at 1 in beat_admit    A BIST starts only with the feed empty and the canceller idle,
                    (slot_sched.sv)                          and ready stays low until it ends, so the feed holds no first
                                                             beat for a stray admit to release. ``make lp-admit-proof``
                                                             proves it.
   106    control   The second mark place keeps its old tone The changed assignment is taken only when a mark arrives while
                    when a second mark is written            another is pending, which never happens. A first beat is
                    (write_queue.sv)                         admitted only with z_in empty (slot_sched.sv), z_in empties
                                                             only at start_pass1, which needs the tone's read, and that
                                                             read pops the tone's mark; the feed presents a first beat
                                                             only with beat_admit. ``make lp-mark-proof`` proves it.
   109    control   'zero_count_q != 4'd0' stuck at 0 in     Killed by the extra bench, which leaves zeroed tones queued at
                    head_zeroed (path_ctrl.sv)               the output across a reset and a power cycle.
   ====== ========= ======================================== ==============================================================

``make lp-mark-proof`` runs a property proof (abc pdr) on the scheduler and
the write queue beside a copy of the queue with mutant 106's line taken
out, with every other canceller input free but for the feed's two rules (a
first beat only with beat_admit, a write only with wr_room and never with a
beat). It holds every output of the two equal and at most one mark
pending, in about 100 s. Its bad input drops the beat_admit rule, and a
second mark then arrives at the second step. The proof covers those two
modules and the feed's rules, not the whole design. It also shows that the
second mark place is never used, although section 5.2 of the specification
allows two tones marked and unread at once, so mutants in that logic
cannot be caught at the ports either.

``make lp-mutant-proofs`` runs the proofs of the three surviving mutants,
outside the sign-off and CI. ``make lp-admit-proof`` and ``make
lp-first-valid-proof`` read the whole patched design in functional mode,
with empty SRAM macros and functional models of the kit cells, and one
proof step is one clk cycle. The mutated module and the modules that read
its changed output are instantiated a second time beside the real ones,
fed from the design's own nets, and the proof (abc pdr) holds every output
of the copies equal to the real ones in every cycle. Nets that reach both
copies alike are left free. Each proof also covers a state in which the
mutant's change is taken, and each fails on its bad input. The proofs
cover the RTL, not the netlist or scan. They are listed below with the
times of one run on a loaded machine.

.. table:: Proofs of the surviving mutants

   ==================== ====== ============================== ==================================== ======= ==========================================
   Target               Mutant Copies beside the design       Assumption on the pins               Time    Bad input and failure
   ==================== ====== ============================== ==================================== ======= ==========================================
   lp-mark-proof        106    Scheduler and write queue      None, the feed's rules are assumed   105 s   No admission rule: second mark, step 2
   lp-admit-proof       98     Scheduler, feed and its clamp  pc_clk_en high while pc_iso_en low   11 s    bist_busy free: the feeds differ, step 7
   lp-first-valid-proof 20     Accumulator, row finish units  pc_clk_en rises only while pc_rst_n  864 s   pc_clk_en may rise with pc_rst_n high:
                               and operand registers          is held low                                  accum_busy differs out of reset, step 5
   ==================== ====== ============================== ==================================== ======= ==========================================

For mutant 20 the output buffer and the scheduler read first_valid only
through row_write and accum_busy. The proof holds both equal at every clock
edge, accum_busy only out of reset, since the idle register is held in
reset. The assumption of mutant 98's proof is not shown to be needed,
because a failure without it would take a whole BIST run of 10,245 cycles.
The sign-off's mutant figures still count the three as survivors.

7.3 Project checks
------------------

``make lp-own`` runs the respin's own checks on its final layout and
netlist (build/lp), each step even when an earlier one fails. The steps
are listed below. Each new or changed check was seen to fail on the bad
input given.

.. table:: Own checks of the respin

   ================ ================================================ ================================================
   Target           Check                                            Bad input and failure
   ================ ================================================ ================================================
   lp-floorplan     Floorplan, domains and chains, the isolation     The hold renamed and two west pins swapped:
                    hold as the one unchained flop, outline, pins    the exception not found, one flop outside every
                    and pin order against release 1.3's final DEF    chain, two pins moved, the west order differs
   lp-tm2           TopMetal2 spacing                                As release 1.0's check
   lp-clocks        Skew by branch and group, and slew at every pin  The roots of the group gates' trees on the
                    of the trees, gates included, at both corners,   smallest buffer: skew 0.608 ns, 133 pins over
                    modes func and shift                             150 ps
   lp-spare-clock   A fix's spare flop hung above the group gates    The flop hung behind the pass-1 gate
                    passes the clock check
   lp-scan          Scan shift of all 24 chains, each group gate's   One link of chain 7 cut; a wrong exception
                    test enable traced to scan_en, the hold out of   name; the hold's scan enable on scan_en
                    every chain with its scan pins tied low
   lp-iso           Clamps with every switched output unknown        As release 1.0's check
   lp-iso-scan      Cases A to F of the clamps in scan               As release 1.3's check
   lp-bist          Netlist BIST of all 14 macros                    As release 1.0's check
   lp-xctrl         Four-state run of the patched RTL                As release 1.0's check
   lp-spares        Spare clusters complete and tied, reach 150 um   Cluster s00 taken out: cells beyond the reach
                    in both domains, 3% of the cell area
   lp-equivalence   Final netlist against the patched RTL with       Release 1.3's final netlist: not equivalent
                    scan_en at 0 and scan_mode free                  at g_bank[0] A_BM[15]
   lp-hold-screen   Scan test step of the isolation hold (section    The hold's output stuck at isolation off:
                    14.4 of the specification)                       chains 0 to 17 read 3ffff, expected 0
   lp-power         Count-based power against the limit, gate        One gate's GCLK at the clock rate and release
                    pulses against their groups' loads, macro write  1.3's shared write pins: 30 failures; a limit of
                    pins against their writes                        60 mW fails the total
   ================ ================================================ ================================================

8. Seven-macro derivative
=========================

Release 3.0 keeps the locked testbench. The derivative's sign-off runs it on
the derivative's patched sources (build/m7/src, as ``make m7-src`` writes it),
whose bench is release 2.0's and whose model and cases are written again
after the patch. New tests of the derivative are in new files under
tests/m7/.

8.1 Locked bench and cases
--------------------------

The derivative's copy of the model waits 22,000 cycles after a BIST start
(BIST_DRAIN_CYCLES, 11,000 in release 2.0), since a run over 1024 words takes
20,485 cycles. ``make m7-src`` writes tests/cases and tests/sim_cases again
in the copy with that model. Three records differ from release 2.0's, each
the cycle count of a DRAIN record, and every expected output file is
unchanged. They are listed below.

.. table:: Case records that differ from release 2.0's

   ============================ ==== ==================== ====================
   File                         Line Release 2.0          Release 3.0
   ============================ ==== ==================== ====================
   tests/cases/bist.in.hex      1007 03000000006300002af8 030000000063000055f0
   tests/cases/refused.in.hex   1040 03000000006e00002af8 03000000006e000055f0
   tests/sim_cases/bist.in.hex  14   03000000000200002af8 030000000002000055f0
   ============================ ==== ==================== ====================

The twelve runs of section 2 pass on the derivative's RTL and on its
synthesized and final netlists, and the workload gives the figures of
section 3 unchanged (tone_cycles 18, tone_latency 57, symbol_cycles 9,243),
since the schedule of the two reads moves no tone.

8.2 Extra bench
---------------

tests/m7/m7_store_tb.sv drives the top level directly and judges the
derivative's store at the ports, from Sesia-VEC block interface and the
specification's slice map. It is an extra bench of the derivative's
configuration beside release 2.0's zero_resume_tb, so the sign-off's coverage
and mutant checks run it with the locked bench. Its runs are listed below.

.. table:: Runs of m7_store_tb

   ============================= ==============================================================
   Plusargs                      Content
   ============================= ==============================================================
   +test=map                     A symbol of 512 tones, each loaded through the canceller so
                                 that every term comes from its own slice and half, then again
                                 with the output stalled in about a third of the cycles
   +test=join                    A line join at full rate: after each tone, writes to its own
                                 index and to the next, alternating between the low and high
                                 half of one macro, the last landing in the cycle before the
                                 next tone's two reads
   +test=random                  Short symbols with random writes to the tone's own, the next
                                 and other indices, gaps, mask writes, status words and stalls
   +test=bist                    BIST behind canceller tones and queued writes, with bypass
                                 tones, refused writes, an enable and a start behind it, then
                                 alone with its end found to the cycle (20,485), and the store
                                 reloaded after it
   +test=resets +reset=rst_n     The reset at each offset from a first beat in a stream of tones
   +test=resets +reset=pc_rst_n  and writes, with the first word after its release taken in the
   +test=resets +reset=power     first cycle that accepts it (power: the full power sequence)
   ============================= ==============================================================

8.3 Pin bench and planted faults
--------------------------------

tests/m7/m7_pins_tb.sv runs m7_store_tb and watches the seven macros' pins.
It requires that a low read of all seven macros is followed by the high read
of the same tone in the next cycle, that no macro writes in either read
cycle, that each write reaches the macro, half and byte lanes of its term,
that the write pins of the other macros stay still, that no macro is enabled
while the canceller is in reset, that every enable is low around each change
of A_BIST_EN, that BIST reaches every word, and that each capture word loads
only at the edge after a read of its half. The last rule covers a fault that
no port shows, because A_DOUT holds between reads. ``+fault_macro=M`` sticks
one read data bit of macro M during BIST, and the port bench then expects
bits M and M + 7 of bist_fail alone (DR-67).

The benches are in tests/m7/benches.mk, which the Makefile includes. ``make
m7-tb`` runs both in Verilator, the pin bench also at five, six and eight
lanes and with the fault in each macro in turn, ``m7-tb-sim`` runs both in the
simulator, and ``m7-tb-bad`` plants the faults below in a copy of the patched
RTL, each of which must fail the runs that it names.

.. table:: Planted faults of the derivative's benches

   ================================== ================================================ ==========================================
   Fault                              Change                                           Failure
   ================================== ================================================ ==========================================
   tests/m7/faults/                   The high capture words load in every cycle but   m7_pins_tb map and join: capture words
   capture_every_cycle.patch          the one after a high read                        loaded 100 and 9,423 times for 100 reads
   tests/m7/faults/                   A word taken at the first edge after pc_rst_n    m7_store_tb resets, pc_rst_n: status
   first_word_refused.patch           rises is judged with the canceller in reset      word differs at record 16
   tests/m7/faults/one_fail_bit.patch A failing macro sets the bit of its low slice    m7_pins_tb bist, fault in macro 4:
                                      only                                             bist_fail 0010, expected 0810
   tests/m7/faults/                   The pending high read survives a canceller       m7_pins_tb, all three resets: macros
   pending_high_read.patch            reset                                            enabled while the canceller is in reset
   tests/faults/m7_slice_stuck.patch  The high read addresses the low half             m7_store_tb, all seven runs: wrong
                                                                                       beat at record 0 or 4
   +plant=write_in_read               A_WEN of macro 3 raised in the high read of the  m7_pins_tb join: write in a read cycle
                                      fortieth tone, at the pins
   ================================== ================================================ ==========================================

The sign-off configuration carries three faults, each applied after the
derivative's patch. The store fault above must fail the locked bench, and in
the sign-off of run 15 it failed the workload run at 244,809 ns, early in the
peak symbol. The isolation fault of releases 1.3 and 2.0 (clamps that follow
the pc_iso_en pin outside scan mode) failed the power run, and the group
gates' test enables tied low in the final netlist failed ``make m7-scan``.

8.4 Mutants
-----------

The sign-off's draw on the derivative's patched RTL caught 29 of 30 mutants
and 18 of 20 in control logic, with and without the extra benches, and set
aside mutants 1, 14, 19 and 21 by rule. The survivors were read against the
RTL and are listed below.

.. table:: Surviving mutants of the derivative's draw

   ====== ========= ============================================ ==============================================================
   Mutant Draw      Change                                       Reading
   ====== ========= ============================================ ==============================================================
   20     all       u_accum.first_valid loses its reset          Release 2.0's survivor 20 on the same line of a file that the
                    (row_accum.sv)                               derivative does not change (section 7.2)
   96     control   high_read_q of bank 4 takes the inverted     The high capture words load in every cycle but the one after
                    read_high_q (coef_bank.sv)                   a high read. A_DOUT of the kit's model holds until the next
                                                                 read, so they still take the high word one edge late, two or
                                                                 more cycles before term 28 is selected. The pin bench fails
                                                                 on the same change (capture_every_cycle)
   100    control   '~bist_busy' stuck at 1 in beat_admit        Release 2.0's survivor 98 on the same line of a file that
                    (slot_sched.sv)                              the derivative does not change (section 7.2)
   ====== ========= ============================================ ==============================================================

The proofs of section 7.2 are also run on the derivative's patched design
(build/m7/src), with the same miters, assumptions and tasks and an empty
1024x64 macro. ``make m7-admit-proof`` proves mutant 100 and ``make
m7-first-valid-proof`` proves mutant 20, and ``make m7-mutant-proofs`` runs
both. Both pass, as on release 2.0's patched design, and each bad input fails
at the same step as there. The times of one run on a loaded machine are
listed below beside release 2.0's.

.. table:: Proofs of survivors 20 and 100 on the derivative's RTL

   ==================== ====== ====== ============ ============ =======================================
   Target               Mutant Result Time (3.0)   Time (2.0)   Bad input and failure
   ==================== ====== ====== ============ ============ =======================================
   m7-admit-proof       100    Proved 12 s         11 s         bist_busy free: the feeds differ, step 7
   m7-first-valid-proof 20     Proved 721 s        864 s        pc_clk_en may rise with pc_rst_n high:
                                                                accum_busy differs out of reset, step 5
   ==================== ====== ====== ============ ============ =======================================

The sign-off still counts the three as survivors. The design review's 48
mutants of the slice, half, address, write select and mark logic, drawn by
hand, left eleven survivors in the write queue's ordering logic, which the
proof of section 8.5 shows to be equivalent, and two in bist_fail, of the kind
that the pin bench's BIST fault catches (one_fail_bit).

8.5 Write-queue proof
---------------------

``make m7-queue-proof`` proves, by k-induction of depth 8 on the derivative's
patched RTL, that the write queue never holds more than one write, that no
entry ever has its ahead bit set, and that no write is queued while a tone is
marked (DR-68). The model is the whole top level with the configuration
parser, the canceller feed, path and power control, the scheduler, the write
queue with its read logic and the BIST controller. The input port, the
registers, the bypass, the output merge, the through bus, the datapath and
the macros are cut, so their outputs may take any value. The only assumptions
are the reset at the start and two rules of the power sequence at the ports:
pc_clk_en is high while pc_iso_en is low, and after pc_clk_en has been low,
pc_iso_en stays high until pc_rst_n has been asserted. Eight covers are
reached, among them a write that lands two cycles after a tone's read and a
first beat admitted in slot cycle 12. The bad input (``BAD=1``) lets the
parser take configuration words inside a tone, and the queue then holds two
writes at step 9.

Because the ahead bit is never set, every mutant that only changes how that
bit is written, cleared or used is equivalent to the RTL (head_behind,
head_blocked, the mark tone kept for the comparison, and the head_behind term
of rd_ok). The same holds for the mutant that drops the queue-level term of
rd_ok, because no write is queued while a tone is marked. The invariants also
settle the mutants that drop the mark term of rd_ok, the mark_valid_q term of
mark_pop, the rd_go term of ready_q or of idle_q, either half of read_busy in
write_fire, and access_allow in read_low. The admission slack never holds
back a tone, because at most two writes are ever pending, so mutants that
raise the slack or remove its term are equivalent too. A slack below two is
not settled, and neither is a read delayed by one more cycle, which keeps the
invariant and must be judged at the ports.

The proof covers seven lanes, an eight-entry queue and the functional modes
only. It takes about 15 s (prove 2 s, cover 12 s, bad 1 s) and runs outside
the sign-off and CI. Liveness is not proved. On the RTL of releases 3.3
to 3.6 the proof also takes the input port, since a write behind a tone
admitted in slot cycle 10 follows the tone's read only because of the
port's hold: with the port cut free, a bounded check of the three
properties fails at depth 26, and with a hold that opens the port one cycle
earlier behind an admitted first beat, at depth 24. The harness's helper
invariants follow the window of releases 3.3 to 3.6. In release 3.6 the
port stays closed behind a first beat waiting in the feed up to slot cycle
7 of a pass 1 and may then take one word before the window; the helper
invariant that kept it closed up to the window failed the induction on
release 3.6's RTL, and with the new pair of invariants the proof passes
again. The proof of release 3.0's RTL runs at commit be99343.

8.6 Project checks
------------------

``make m7-own`` runs the derivative's own checks (derivative/m7/checks.mk,
with m7-chain-ends from derivative/m7/layout.mk) on its final layout and
netlist, each step even when an earlier one fails, and then the benches of
section 8.3 (m7-tb). ``make m7-signoff`` runs them after the sign-off. The
steps on the layout and netlist are listed below. Each was run with
``BAD=1`` on the bad input given and failed, and m7-tb's bad inputs are the
planted faults of section 8.3.

.. table:: Own checks of the derivative

   ================ ================================================ ================================================
   Target           Check                                            Bad input and failure
   ================ ================================================ ================================================
   m7-floorplan     Outline, utilization within one point of 52%,    The hold renamed and two west pins swapped: the
                    keep-outs, macro rows, domains and chains, the   exception not found, one flop outside every
                    isolation hold as the one unchained flop, pin    chain, two pins moved, the west order differs
                    edges and order against release 2.0's final DEF
   m7-tm2           TopMetal2 spacing (TM2.bR)                       The first strap widened to 16 um: VDD and VSS
                                                                     3.000 um apart over 2,016.96 um
   m7-clocks        Slew at every pin of the trees, gates and delay  The layout before routing with each delay cell
                    cells included, at three corners, skew by branch a smallest buffer: branch skew 0.310 ns, offset
                    and group, the capture group's offset in its     +0.113 ns at the fast corner, two tree pins
                    window, in func, func_off and shift              over 150 ps
   m7-scan          Scan shift of all 24 chains, each group gate's   One link of chain 7 cut: the chain stops after
                    test enable traced to scan_en, the hold out of   142 flops, 6,333 of 6,476 shifted
                    every chain
   m7-chain-ends    No capture register first or last in a chain     A capture register named as chain 0's first
                    (DR-66)                                          flop: one fault
   m7-iso           Clamps with every switched output unknown        One clamp held open: its output unknown
   m7-iso-scan      Cases A to F of the clamps in scan               The scan_mode input of the isolation enable's
                                                                     gate tied low: case B fails. The hold tied off
                                                                     (``BAD_HOLD=1``): clamps change in cases D to F
   m7-bist          Netlist BIST of all seven macros over 20,485     One stuck bit in macro 5's model: bist_fail
                    cycles                                           1020, bits 5 and 12
   m7-xctrl         Four-state run of the patched RTL                A control register without its reset: three
                                                                     unknown cycles on sym_out_type
   m7-hold-screen   Scan test step of the isolation hold             The hold's output stuck at isolation off:
                    (specification, section 14.4)                    chains 0 to 17 read 3ffff, expected 0
   m7-spares        Spare clusters complete and tied, reach 150 um   One cluster dropped: 19 failures, cells beyond
                                                                     the reach
                    in both domains, 3% of the cell area
   m7-equivalence   Final netlist against the patched RTL with       A_ADDR[9] of the first macro tied low: not
                    scan_en at 0 and scan_mode free                  equivalent at that pin
   m7-power         Count-based power against 85 mW, gate pulses     One gate's GCLK at the clock rate and release
                    against their groups' loads, two reads a tone    1.3's shared write pins: 16 failures, 78.9 mW
                    on every macro, write pins against their writes
   ================ ================================================ ================================================

In the release run of run 15 all 14 steps passed in 593 s. derivative/m7/
read_paths.tcl (``make m7-read-paths``) and mouths.py (``make m7-mouths``)
report the read paths, clock groups and channel mouths and judge nothing.

9. Tapeout database
===================

Release 2.1 has release 2.0's RTL, netlist, cells and wiring, so release
2.0's benches, mutants and netlist checks stand for it. What fill can break
is checked on the filled layout by ``make lp-fill-own`` (respin/fill/
checks.mk and timing.mk), each step even when an earlier one fails, and
``make lp-fill-signoff`` runs it after the sign-off. The steps are listed
below. Each was run with ``BAD=1`` on the bad input given and failed.

.. table:: Own checks of the filled release

   ================= ================================================ ================================================
   Target            Check                                            Bad input and failure
   ================= ================================================ ================================================
   lp-fill-unchanged The filled netlist equal to release 2.0's, and   One component moved by ten sites: COMPONENTS
                     the DEF's outline, components, pins, supplies    differs
                     and nets equal entry by entry
   lp-fill-floorplan Release 2.0's floorplan check on the filled DEF  The hold renamed and two west pins swapped:
                                                                      4 failures
   lp-fill-tm2       TM2.bR on the grid with the fill counted, every  One fill square moved to 1 um from a strap:
                     TopMetal2 fill square 5 um wide, 3 um from other 1.000 um from VDD, 1.860 um from fill
                     fill and 5 um from every other TopMetal2 shape
   lp-fill-lef-pins  The abstract's pins against the filled GDS, with The GDS without the label of clk
                     every pin shape and label
   lp-fill-timing    Every mode and corner with the fill left out,    The layout with its fill dropped: the grounded
                     grounded, and bounded by unfilled early and      fill adds 0.0000 pF
                     grounded late parasitics; no negative slack with
                     the fill, and the grounded fill must add
                     capacitance
   ================= ================================================ ================================================

The sign-off configuration carries release 2.0's planted faults and one of
its own, lp_fill_tm2_keepout, which moves one TopMetal2 fill square to 1 um
from a strap and must fail the TopMetal2 check. The fill stage itself fails
when the filled DEF less its FILLS or the netlist differs from release 2.0's,
which a copy of release 2.0 with one component moved and one with one cell
resized showed.

10. Electromigration and the filled derivative
==============================================

The electromigration check (``make lp-fill-em``, ``make m7-fill-em``;
respin/fill/em.mk, flow/em.tcl, scripts/check_em.py) is a step of the own
checks of releases 2.1 and 3.1 (Sesia-VEC implementation specification,
section 17). It fails on any ratio above 1, on a layer or width with no limit,
on a net, report or line that it cannot read, on a piece that lies on no
drawn shape of its net, on currents that do not add up to the instance power
within 1%, and when no item was judged. The bad inputs below were run and
failed.

.. table:: Bad inputs of the electromigration check

   ============================ ====================================================== =======================================
   Target or run                Bad input                                              Failure
   ============================ ====================================================== =======================================
   lp-fill-em BAD=1             A 0.3 um neck over 2 um in one TopMetal1 strap of      The neck only: ratio 1.275 (layout
                                VDD_SW, judged at 0.55 of the limits, under which the  tool), 3.870 (sign-off solution)
                                good layout passes at 0.45
   m7-fill-em BAD=1             Release 3.1 judged at a quarter of the limits          Worst ratio 1.710
   check_em.py by hand          The sign-off solution of one net missing, cut short    check-em: FAIL on each
                                by 10 lines, with a line it cannot parse, or with
                                pieces moved off the wiring
   em_signal.py by hand         One clk wire at half its layer's least width; the      The width has no limit; 2,951 items
                                limits at a hundredth; a driver without activity; a    over; an error for each other input
                                net missing from the SPEF
   ============================ ====================================================== =======================================

Release 3.1 has release 3.0's RTL, netlist, cells and wiring, so release
3.0's benches, mutants and netlist checks stand for it. ``make m7-fill-own``
runs release 2.1's steps on the filled derivative (m7-fill-unchanged,
m7-fill-floorplan, m7-fill-tm2, m7-fill-lef-pins, m7-fill-timing) and
m7-fill-em, and each step failed on the bad input of section 9's table on
the derivative. The sign-off configuration carries release 3.0's planted
faults and m7_fill_tm2_keepout.

11. Manufacturing test
======================

The manufacturing test of releases 2.2 and 3.2 (Sesia-VEC implementation
specification, section 18) is checked at two levels. The ATPG's own tests
(``make atpg-test``, atpg/tests/) run in CI on four small scan netlists
written for them, where an exhaustive reference written apart from the ATPG
gives every fault's class: every load and input of one capture, with the
macros' and non-scan flops' outputs unknown; everything free for the
redundancy class; and the whole test program simulated cycle by cycle from
every start state that the setup leaves. The tests compare every class,
every expected value and every first detecting pattern, see two runs give
equal bytes, and see the ATPG refuse a broken chain and an unreadable cell
function. Two kinds of disagreement are listed in the tests and must match
exactly, both on the safe side: four scan enables stuck at 0 in the lanes
netlist that the ATPG leaves possibly detected, since its three-valued
simulation of the flush loses an exclusive-or's correlation, and two that it
credits at a later pattern than the first flush, since it starts the flush
with the chained flops unknown.

On the releases, the steps of ``make lp-test-own`` and ``make
m7-test-own`` check the patterns, as listed below. Each failed on its bad
input on release 2.2's working build of run 18.

.. table:: Checks of the patterns

   ================== ============================================================ ============================================
   Target             Check                                                        Bad input and failure
   ================== ============================================================ ============================================
   -test-atpg         The ATPG runs and its collapsed test coverage is 95% or more The same report judged against 99.9%: FAIL
                      (atpg/check_coverage.py)
   -test-patsim       The STIL file is read back by the project's own reader,      One expected bit flipped: 1 miscompare; two
                      compared with the pattern set, and simulated on the final    cells of chain 5 swapped in the netlist:
                      netlist with the kit's models through every cycle; every     3,403 miscompares; a STIL syntax fault: the
                      compare must agree                                           reader fails
   -test-patsim-sdf   The chain tests and 20 patterns with the slow and the fast   The last cell of chain 5 given a 45 ns
                      corners' delays, written from the sign-off's parasitics,     clock-to-output delay: 1,995 miscompares at
                      with no timing-check message                                 each corner
   -test-inject       200 detected faults drawn with seed 1 over cell types, units Fault 0, which injects nothing, listed as a
                      and both clocks, each forced in the simulation up to the     fault: an escape, FAIL
                      unload of its first detecting pattern, must each fail a
                      compare
   -test-proofs       30 redundant faults drawn with seed 1, one to a collapsed    30 ATPG-untestable faults in place of
                      fault and over the units, each proved by the equivalence     redundant ones: 0 of 30 proved, FAIL
                      tool against a copy holding it, every input free
   ================== ============================================================ ============================================

The ATPG also simulates every pattern's expected values again through
shift, capture and unload before it writes them. The whole sign-off of
each level times the mode capture beside func, func_off and shift, and
``make lp-test-check-views`` and ``m7-test-check-views`` read back the
capture mode's models against the layout and the STIL file against the
pattern set.

12. Function fixes
==================

The fixes of releases 2.3 to 2.6 and of 3.3 to 3.6 (Sesia-VEC
implementation specification, section 19) are checked by new cases in three
runs of the locked bench and in two runs of the patched bench alone, rate
and pauses, all of which the patched copies generate
(respin/lp/tests.patch), and by a stress run of random traffic outside the
sign-off. The patch also lets the reference model take a tone whose
unwritten terms lie outside its mask, which the short reload needs, and
lets a BIST run go on through an isolation pulse without pc_rst_n, keeping
its result, while it refuses pc_rst_n or a low pc_clk_en during a run and
refuses words and beats, not gaps, late in a run. A DRAIN record may stand
inside a tone where the script marks it so. The cases are listed below.

.. table:: Cases of the function fixes

   ========= ============================================================ ===========================================
   Run       Case                                                         Judged by
   ========= ============================================================ ===========================================
   bist      After a finished run, a BIST_START with five status words    The model's status words: bist_done and
             right behind it, one behind a tone and one behind a NOP      bist_fail 0 behind the start
   bist      Six isolation pulses without pc_rst_n during BIST runs, at   The status word read after each run: done,
             0.2% to 92.9% of the run's length and 1 to 60 cycles long,   every macro passing
             one of them across the run's end
   power     A BIST result read across an isolation pulse; pulses of 1,   Exact outputs, MAYBE_ZERO tones hit by the
             2, 3, 5 and 10 cycles without pc_rst_n inside a canceller    pulse, and the bench's watchdog; every
             tone after 0 to 4 beats, and of 1 to 20 cycles behind a      tone after the pulse leaves with its own
             whole tone, each followed by status words, a reload, CTRL    result
             and new canceller tones; behind a whole tone, a reload of
             only the two terms of a two-line mask too, so that new tones
             are taken before the cut tone's result would have left
   latency   One to eight status words of each page between two canceller Latency of every tone sent back to back,
             tones; tones cut short after one to three beats by a code 1  64 cycles at most, and the bench's pace
             beat, behind zero to two tones; whole tones ahead of a tone  checks
             that stalls for 1 to 120 cycles after beat 1, 2 or 3; a
             canceller tone, 0 to 54 cycles of NOP words, a tone cut
             short after one to three beats, once or twice in a row, and
             a whole code 1 tone; a code 1 canceller tone, zero to two
             tones, a whole tone B, 0 to 26 NOP words and a tone C whose
             source pauses for 1 to 3 cycles before some of its beats 1
             to 3 (12 patterns), whole or cut short after one to three
             beats by a whole code 1 tone D (27 shapes of C)
   pauses    A code 1 canceller tone, zero to two tones, a whole tone B,  Latency of B, D and every other tone whose
             0 to 26 NOP words, the first beat of a tone C, a pause of 1  beats are offered on consecutive cycles,
             to 14 cycles and a whole code 1 tone D that cuts C short     at most the limit of its lane count; the
             (378 cases); the same with C whole and one pause of 4 to 14  bench's pace checks; the bench's watchdog
             cycles before one of its beats 1 to 3 (891 cases); a tone A, when A does not leave
             whole or paused for 1 to 3 cycles before one of its beats 1
             to 3, alone or behind a whole tone, then the first 1 to 3
             beats of a tone C whose source waits for every output so
             far before it sends the rest (60 cases)
   rate      One symbol of 512 canceller tones from each of three         Each symbol within 14,687 cycles from the
             sources: a pause of one or two cycles before one of beats 1  take of tone 0's first beat to the last
             to 3 of every tone; the same paced to 28 cycles a tone; a    beat of tone 511 out; exact outputs
             wait of five cycles before every beat
   ========= ============================================================ ===========================================

The bench checks the pace of a back-to-back run at the input and at the
output: each tone must be taken, and must leave, at most T cycles after the
tone ahead of it. The last tone of a run is judged at the output by its
latency alone, since its pass 2 runs in a slot of its own, and so is a tone
whose next tone's source pauses between that tone's beats: a pause too
short to stall the next tone delays the slot that the two share, so the
tone leaves later by about the pause while its latency stays within the
limit (Sesia-VEC implementation specification, section 19.3). A gap, a
DRAIN or a word inside the next tone counts as a pause, and a code 1 beat
that cuts it short does not. On the sources of releases 2.6 and 3.6 such
tones leave up to T + 4 cycles after the tone ahead in the latency run and
up to T + 12 at eight lanes in the pauses run; without the rule the latency
run fails at every lane count (at seven lanes tone 1510 leaves 18 cycles
after tone 1509). The output check still fails when the bench at seven lanes
is told that T is 14. In the stalled-tone cases a NOP still ends each
back-to-back run ahead of the stalled tone.

The bench's latency limit follows the lane count: 64 cycles at seven and
eight lanes and 3T + 15 at five and six, 84 and 72 (Sesia-VEC
implementation specification, section 3.3). ``make lp-latency-lanes`` and
``m7-latency-lanes`` build the bench at five to eight lanes and run the
latency and pauses runs at each, and ``make lp-rate-lanes`` and
``m7-rate-lanes`` run the rate run from the same binaries. They stay
outside the sign-off, whose bench holds at most twelve runs at seven lanes,
and ci-lp and ci-m7 run them. A lane count fails when a run does not end in
BENCH PASS, when the latency or pauses run prints no latency or limit line,
or when the rate run prints no time for one of its three symbols or
reports an error other than a symbol over the limit. A symbol over the
limit fails the lane count unless it is on the target's list of misses
(RATE_MISSES), and a listed miss within the limit fails it too.

The rate run sends one symbol of 512 canceller tones from each of three
sources to an idle block with every line active and sym_out_ready high, and
holds each symbol to 14,687 cycles from the take of tone 0's first beat to
the last beat of tone 511 out (Sesia-VEC block interface, section 10). The
first source pauses for one or two cycles before one of beats 1 to 3 of
every tone, a shape that changes from tone to tone. The second is the same
source offering tone t no earlier than 28t cycles after the symbol's first
beat, so that its tones fill the symbol. The third offers each beat five
cycles after the first edge with sym_in_ready high behind the last take.
The pauses of the first two sources count from that edge too, since a pause
while the port holds behind a first beat is not seen by the block. The
latency of the paused tones is printed and not held to a limit. At five and
six lanes the third source is a listed miss: the port holds behind each
waiting first beat up to slot cycle 16 and 12 there, so that a code 1 tone
cutting the waiting tone still meets 3T + 15, and the source's tones then
take about 36 and 32 cycles each.

The pauses run holds to the latency limit every tone whose beats are
offered on consecutive cycles next to a tone whose source pauses or stops
inside it. Its first group sends, behind B, only the first beat of C and
then a code 1 tone D after the pause, where the port may open before C's
window while the source offers nothing. Its second group holds B while C
pauses longer than the latency run's pauses, which stalls C at some
offsets. Its third group stops C's source until every output so far has
left, so a block that holds the tone ahead until C is complete hangs there,
and the bench's watchdog fails the run after 30,000 cycles in which nothing
moves. Every pause is sent at every offset, and in the second group before
every beat; the count of tones ahead of B turns with the offset, the pause
and the beat instead of being swept. A sweep of all three counts (3,867
cases) gave the same worst latency in each group at all four lane counts
on the sources of releases 2.6 and 3.6. The run has 1,329 cases and 42,656
stimulus records and takes about 2 s at seven lanes. It fails on three
copies of release 2.6's sources with one change each: without the stall
behind a tone whose own source paused the third group hangs, with
STALL_AGE six cycles later B reaches 65 cycles, and with the port opening
behind a waiting first beat from slot cycle 1 D reaches 69 cycles. The
latency run passes on the first and the last of these copies.

``make lp-latency-stress`` and ``m7-latency-stress`` write STRESS_SEEDS
cases (100 by default) of random traffic (tests/lp/latency_stress.py): cut
tones, tones that stall inside, status bursts of up to nine words, write
bursts of up to 14, words inside tones and gaps. The bench's run stress
holds every tone sent back to back to 64 cycles and does not check the
pace, since traffic that mixes cut and stalled tones can take a back-to-back
pair up to 19 cycles apart. The run builds the bench with functional models
of the kit cells (respin/lp/cells.sv) and the kit's macro model.

Each group of cases fails on the sources of the releases before its fix
and passes on those after it; the records of runs 19 to 21 give the
verdicts. NOP words fill the gaps ahead of the cut and paused tones of the
last two latency groups, so that the bench's random gap before a tone that
follows a gap does not move the offsets. On the sources of releases 2.5 and
3.5 the bench passes 16 of 16 items in run 21, the latency run at five to
eight lanes reaches 81, 69, 60 and 54 cycles, the same in both releases,
and the stress run 0 of 100 seeds failed in each release, worst 60 cycles.

The sign-off's draws on the sources of releases 2.5 and 3.5 caught 29 of 30
mutants in each, and 18 and 17 of 20 in control logic, the draws and
survivors of releases 2.4 and 3.4. Release 2.5 set aside mutants 19 and 22
by rule, release 3.5 mutants 1, 14, 19 and 21. The survivors are listed
below with what settles each.

.. table:: Surviving mutants of releases 2.5 and 3.5 (run 21)

   ======= ======= ============================================ ==========================================================
   Release Mutant  Change                                       Settled by
   ======= ======= ============================================ ==========================================================
   both    20      u_accum.first_valid loses its reset          The proofs of section 7.2 (``make lp-first-valid-proof``,
                   (row_accum.sv)                               ``m7-first-valid-proof``)
   both    97      in_status's type term stuck at 1             The status-take bench below (``make lp-status-take``,
                   (cfg_parser.sv)                              ``m7-status-take``), which fails on it
   2.5     100     '~bist_busy' stuck at 1 in beat_admit        ``make lp-admit-proof``, with the miter of section 7.2
   3.5     102     the same                                     ``make m7-admit-proof``
   3.5     98      high_read_q of bank 4 takes the inverted     Section 8.4's reading of mutant 96; the pin bench fails on
                   read_high_q (coef_bank.sv)                   the same change (capture_every_cycle)
   ======= ======= ============================================ ==========================================================

The status-take bench (tests/lp/status_take_tb.sv) sends tone A, three
STATUS words, a gap of 0 to 40 cycles and tone B's four beats back to back,
and the same behind three NOP words, each from an idle block. The answers
waiting in the bypass may hold configuration words only (implementation
specification, section 19.3), so B's beats must be taken at the same edges
behind STATUS words as behind NOP words. At least one gap must take B on
four consecutive edges with all three answers waiting, and every word must
leave in order with exact data. It passes on both releases' sources (41
offsets, 31 with three answers waiting, 11 of them with B back to back) and
fails with BAD=1 on mutant 97's change (19 faults on the sources of
releases 2.5 and 3.5). The bench rests on NOP and STATUS
words leaving the canceller's schedule alike, which the specification
implies and both releases show at all 41 offsets.

The write queue's mark mutant, a survivor of release 2.2's draw that the
draws of runs 19 to 21 no longer hold, keeps its proof (``make
lp-mark-proof``). In run 21, on the working build, the three proofs of
release 2.5 passed in 81 s, 9 s and 330 s and the two of release 3.5 in
9 s and 312 s, every bad task failed as it must, and the write-queue
proof passed on release 3.5's sources (8 covers) and failed with BAD=1 as
it must.
