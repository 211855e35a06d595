.. ============================================================================
.. design_review.rst - faults found in the plan and their fixes
.. ============================================================================

=======================
Sesia-VEC design review
=======================

1. Scope
========

The plan was reviewed twice before design work, each time from the
requirements and the plan alone, by working concrete cases through it. The
first round covered ordinary operation, limits, errors and mode changes, and
budgets. The second round covered the link protocol and the reset rules. Each
fault below was shown by a failing case. Severity is high where the block
would not meet a target or would hang, and medium where a result would be
wrong in a corner case, and low where only a document was wrong. Later
rounds reviewed changes: the third the changed plan after the RTL work, the
fourth the floorplan section after the outline was sized to its area goal,
the fifth the functional change of ECO 1, the sixth ECO 2's spare plan, the
seventh ECO 3's isolation hold, the eighth the plan of the 133 MHz grade,
the ninth the plan of the low-power respin, and the last ones the plans of
the later releases, each in a section of its own.

2. First round
==============

The faults of the first round are listed below.

.. table:: First-round faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix                                               Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-1  high     A write to tone n behind tone n, then a write to    All 14 macros are read once per tone, together,   Bench run join (writes right after and
                  n+1, then tone n+1: the in-order queue either       just before its slot, and the pass-1 word moves   right before each tone, bit-exact, tone
                  deadlocked or let tone n+1 read a stale term. A     to a pass-2 register. A write waits only for the  period checked)
                  short queue halved the tone rate                    read of an admitted tone at its address. A first
                                                                      beat is not admitted while the queue holds more
                                                                      writes than can land before its read
   DR-2  high     A 45 um channel between facing macros held 696 pin  Address, data, mask and BIST nets are shared by   Trial global route of the full stack,
                  stubs, 128 capture registers and the wires toward   all macros, and Metal5 straps over macros are     then the routing of the frozen outline
                  the center, against about 214 tracks                kept to the supply-pin crossings. The trial
                                                                      route showed that no net can leave over the
                                                                      macros, and sized the channels at 75.6 um
   DR-3  high     The last cycle of a slot issues pass-2 terms of     Every register that S1 reads changes at the S1    Bench runs at seven lanes, and the lanes58
                  row 7, which S1 read after x1_rd and z_p2 had       boundary, and each row carries its own z[i]       make target at five and eight lanes
                  moved on, so line 7 used the wrong tone's x1
   DR-4  medium   A first beat admitted as soon as z_in was free      A first beat is admitted only in a window that    Bench run latency (early, late and behind
                  missed its slot and waited T more cycles, 65 to 81  lets its beats complete as the next slot starts   configuration words, every tone checked)
                  cycles of latency
   DR-5  medium   BIST started while idle, then cancel_en set: the    Tones take the bypass while BIST runs. BIST       Bench run bist
                  next tone read March data, and a functional read    starts in stream order after the canceller path
                  could fall next to an A_BIST_EN change              drains. Macro enables stay low around each
                                                                      A_BIST_EN change
   DR-6  medium   cancel_en survived isolation and power-down, so     The rising edge of pc_iso_en and the assertion    Bench run power (pc_rst_n alone and a full
                  tones went into macros with unknown contents        of pc_rst_n clear cancel_en and set store_lost.   power cycle in mid-traffic, no unknown at
                                                                      A ready bit gates the canceller path              any output)
   DR-7  medium   Writes during isolation or pc_rst_n either stalled  Writes and BIST starts while ready is clear are   Bench run refused
                  the link or were lost silently                      dropped and flagged, judged from the registered
                                                                      power-control inputs
   DR-8  medium   A symbol marker in mid-tone misaligned the beat     The beat position restarts at every code 1, an    Bench run malformed
                  counter, zero-completed tones lost their type code  unfinished tone is completed with zero samples,
                  and the 513th tone wrapped silently                 type codes are kept and wraps are counted
   DR-9  medium   The power check averaged the whole workload run,    The workload prints peak_start_ns and             Sign-off power and ir checks with the
                  so a grid passing at that average read 2.5 to 4%    peak_end_ns around its full-rate part, and the    locked window
                  at 1.25 times peak                                  power window uses them
   DR-10 medium   Mirroring the east column gave MX, R0, ... and put  Both columns use R0, MX, R0, MX, R0, MX, R0 from  CI floorplan check of orientation and
                  every east pin edge into a back-to-back gap         the south                                         pin-edge direction
   ===== ======== =================================================== ================================================= ===========================================

3. Second round
===============

The faults of the second round are listed below.

.. table:: Second-round faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix                                               Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-11 high     Beat 0 of tone 5, then more coefficient writes to   Configuration words are accepted only between     Bench run malformed (more than a queue's
                  tone 5 than the queue holds, then beats 1 to 3.     tones. One taken inside a tone is dropped and     worth of writes to a tone's own index
                  The first write waits for tone 5's read, which      counted, and the tone's beats go on               inside that tone)
                  waits for beats 1 to 3 behind the stalled write,
                  so the link hangs
   DR-12 high     cancel_en stayed set through BIST, and a host       cancel_en is held at 0 while ready is clear, BIST Bench runs bist and refused
                  could set it while the canceller was off, so tones  included, and a write that sets it then is
                  used March patterns or unloaded memory              refused and flagged
   DR-13 high     At six lanes a first beat taken right behind the    Seven lanes. A back-to-back stream then waits at  Bench run latency (back-to-back stream
                  previous tone waits up to 15 cycles for its         most 12 cycles and a tone behind 13 words at      with no configuration words)
                  window, giving 66 to 70 cycles of latency on a      most 15, for a latency of at most 60. Latency is
                  back-to-back stream without writes                  counted from the edge that takes the first beat
   DR-14 medium   rst_n asserted during a coefficient write can       rst_n invalidates the whole coefficient store,    Bench run resets (reload after each rst_n)
                  corrupt a macro word, and nothing told the host to  and store_lost starts set after it, so the host
                  reload                                              reloads before setting cancel_en
   ===== ======== =================================================== ================================================= ===========================================

4. Third round
==============

The third round reviewed the changes since the second: seven lanes,
configuration words only between tones, the new cancel_en and reset rules,
the channel heights and outline, and the scan output gates. Its faults are
listed below.

.. table:: Third-round faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-15 high     Tone A, 14 writes, tone B: B's first beat misses    The slot scheduler holds a slot that carries only Bench runs workload and join (18 cycles per
                  its window by two edges, the next slot starts with  a pass 2 for a first beat admitted up to three    tone with 14 writes)
                  only A's pass 2, and a join runs at 32 cycles per   cycles late, so the tone costs those cycles and
                  tone, 16,384 per symbol                             not a whole slot
   DR-16 high     A canceller first beat waits for its window when    The band tracks a canceller tone from the moment  Bench run power (isolation and pc_rst_n at
                  isolation rises. It is never admitted, is not       its first beat is framed, zero-completes it and   each of 20 edges from the take of the
                  zero-completed, and holds sym_in_ready low for the  flushes the feed register when the canceller      waiting first beat to five edges past its
                  whole off period                                    powers off                                        admission)
   DR-17 high     The registered pc_iso_en sits in a band chain. In   In release 1.0 scan_mode opens the clamps,        check-scan (all 24 chains shift through on
                  shift it follows the chain data and clamps the scan whatever the registered pc_iso_en holds. From     the final netlist), check-iso-scan case B
                  outputs of chains 0 to 17                           release 1.1 the clamps follow the pc_iso_en pin   (chains 0 to 17 through the open clamps)
                                                                      in scan mode (DR-28)
   DR-18 high     The kept outline still overflowed the placement's   The routing stage's global route uses its own     Run 6 (sign-off routing and DRC clean). The
                  trial route (1,121 tracks) and misses 52% at about  layer shares and has no overflow, and detailed    outline at the goals signed off in run 8
                  1.3 to 1                                            routing and DRC are clean. The trial route now
                                                                      holds back the same shares, and channel trees
                                                                      take each net across a mouth once, so the
                                                                      outline was later sized to the 52% goals
                                                                      (DR-21). A 2:1 read mux per macro pair was not
                                                                      built
   DR-19 medium   If rst_n cleared the registered pc_iso_en to 0, the The registered copies reset to isolation on,      check-iso (netlist with every switched
                  clamps would open after reset and pass unknown      clock off and canceller in reset                  output unknown)
                  switched outputs into the band
   DR-20 medium   The specification gave the first-estimate outline   The floorplan section gives the frozen outline,   Floorplan check in CI
                  beside the kept one, so checks could take either    with the first estimate only as a reference
   ===== ======== =================================================== ================================================= ===========================================

5. Fourth round
===============

The fourth round reviewed the floorplan and power grid sections of the
specification after the outline was sized to the die area goal, from the
requirements, the locked limits and the sections alone, by working the pins
against the band, the channel nets against their tracks, the through bus
across the die, the grid, the taps and TM2.bR through them. Its faults are
listed below.

.. table:: Fourth-round faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-21 medium   The outline was sized again after the RTL freeze,   The outline frozen at RTL freeze missed the 52%   Sign-off rtl and equiv checks (the netlist
                  although the requirements fix it at RTL freeze      target. The locked limits now hold it as a die    against the frozen RTL) and the goals
                                                                      area from the frozen design's own cell area and   die_area_um2 and die_aspect (run 8)
                                                                      an aspect ratio, and the RTL did not change. The
                                                                      specification names the replaced outline
   DR-22 low      Section 1 still gave the replaced outline as the    Section 1 gives the new outline                   Floorplan check and the goal die_area_um2
                  frozen one, 3,957,264 um2 against the goal of                                                         on the routed layout (run 8)
                  3,864,000 um2
   DR-23 low      Two of the three channels between pin edges hold    The channel section gives 13, 12 and 12 rows and  Floorplan check (channel heights in rows)
                  12 whole rows, not 13, since their edges fall off   the reason                                        and the routed layout of run 8
                  the row grid (1,017.28 / 3.78 = 269.12)
   DR-24 medium   The grid section took each offset as a strap's      Section 9 and the settings give the centres and   The grid stage's own check, seen to stop at
                  edge, where the grid places its centre: the last    spans. The grid stage stops on a TopMetal2 strap  an offset of 200 um, check-tm2 and the
                  switched pair ends 22.68 um below the north edge,   nearer than 5 um to a tap, which at the first     sign-off DRC on the final layout (run 8)
                  not 17.68, and the band's first strap keeps         offset of 200 um had shorted the north taps'
                  exactly 5.00 um from the south taps                 vias
   DR-25 low      The side pins' centres span 136.08 um, not 136.5,   The band section gives the span and the ends      Floorplan check (pins inside the band, on
                  and the column ends 7.14 and 7.98 um from the       of the column                                     tracks, per-layer spacing)
                  band's edges, not centred
   DR-26 medium   Row 0's channel opens south into the band, so its   The channel section says so. Row 0 keeps 8 rows,  Routing stage's global route without
                  mouth figure leaves out the nets that it trades     which the routing stage takes without overflow    overflow and clean detailed routing
                  with the band (136 nets cross that edge under the   with the band's trade included                    (run 8); attempt e overflowed one track at
                  macro columns, 77 of them band nets)                                                                  a corner of that mouth (run 7)
   DR-27 low      TopMetal2 straps cover 20% of the switched region,  None yet. The sign-off's DRC leaves the density   Not covered: listed as open in the README
                  under the technology LEF's minimum density of 25%   rules out, and the chip's fill will take the
                  over 200 um windows                                 layer's density
   ===== ======== =================================================== ================================================= ===========================================

6. Hand-off
===========

Writing the integration notes and the read-back checks of the hand-off views
found the faults below in the views and the documents.

.. table:: Hand-off faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-28 medium   scan_mode opens the clamps whatever pc_iso_en is,   Closed by ECO 1 (release 1.1): in scan mode the   check-iso-scan cases A and C, which fail on
                  so scan_mode high while VDD_SW is off passes the    clamps follow the pc_iso_en pin, outside it the   release 1.0, and the equivalence of the
                  outputs of an unpowered domain into the band        registered copy as before                         final netlist with scan_mode free (run 10)
   DR-29 low      The interface said isolation clears bist_done and   The interface says what the RTL does, and gives   Netlist BIST check (10,245 cycles)
                  bist_fail; the RTL only reads them as 0 while it    the run's length of 10,245 cycles
                  is on
   DR-30 medium   The models' setup arcs of rst_n and tx_rst_n took   The views add the arrival back into those arcs    check-views (model arcs), which failed on
                  the capture clock's arrival off a constraint that                                                     the earlier models
                  has none, 1.44 and 0.76 ns optimistic at slow
   DR-31 medium   The hand-off UPF named only u_canceller, which is   The views' UPF lists the switched region's cells  check-views (power intent), which failed
                  no instance of the flat netlist, and left 4,368                                                       on the RTL's UPF
                  layout cells on VDD_SW out of its domain
   DR-32 medium   The views' parasitics scaled resistance with        The views take the sign-off's rules, cut          Port slacks within 28 ps of the sign-off's
                  capacitance and took a tenth of the LEF's via       resistances and capacitance-only scaling, and     (integration notes, section 2.1)
                  resistances, 3.6 times below the sign-off's total   the flow's extraction the LEF's cut resistances
   ===== ======== =================================================== ================================================= ===========================================

7. ECO 1
========

The change of ECO 1 (DR-28), with the power sequence, the scan sections and
the requirements, was reviewed before its layout run by working the cases of
VDD_SW off during shift and capture, pc_iso_en changing in scan mode,
scan_mode rising and falling with the canceller off and on, and the resets
during scan. The faults found are listed below. No fault was found at a
select change of the multiplexer, at scan_mode rising, in the resets during
scan or in the band's use of the clamped signals.

.. table:: ECO 1 faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-33 high     Shift with VDD_SW off leaves the registered         A rule of the block interface, section 9: one     check-iso-scan case C (capture, then the
                  pc_iso_en at isolation off in chain 20. When        capture edge follows the last shift before        fall, judged), and the same fall without
                  scan_mode falls the clamps follow it and pass       scan_mode falls. Taking the flop out of its chain the capture (clamps open for one clk cycle,
                  unknowns until the next clk edge, for as long as    would restitch a chain of the frozen layout and   reported). Run 10. Closed in release 1.3
                  clk stays stopped, and 81 band flops capture them.  was not done                                      by the isolation hold (ECO 3): cases D and
                  rst_n held low across the fall leaves a pulse of                                                      E judge the fall without capture with rst_n
                  about 1 to 3 ns at the slow corner                                                                    high and low, run 12
   DR-34 medium   In scan mode a 1 ns low pulse on pc_iso_en opens    The block interface and the integration notes     check-iso-scan case A holds the pin high
                  every clamp for 1 ns, and the arc from pc_iso_en to require pc_iso_en static while scan_mode is high. through shift and capture. A pulse on the
                  iso_n is timed in no mode. The specification, the   The specification, the integration notes, the UPF pin is not simulated. Release 1.3: case F
                  integration notes and the UPF still described the   and DR-17 were corrected                          judges pulses between clk edges, run 12; a
                  clamps of release 1.0                                                                                 pulse across an edge stays a rule
   DR-35 medium   Equivalence with scan_mode at 0 cannot see the ECO: The final netlist is also proved against the      make eco1-equivalence (run 10), seen to
                  the multiplexer with its select at 0 equals the OR  patched RTL with scan_en at 0 and scan_mode free  fail on release 1.0's netlist
                  gate, so release 1.0's netlist passes against the
                  patched RTL
   ===== ======== =================================================== ================================================= ===========================================

8. ECO 2
========

The spare-cell plan of ECO 2 (Sesia-VEC implementation specification,
section 11), with the floorplan, power domain and scan sections and the
requirements, was reviewed before its layout run against a trial layout of
the same table. The cases worked were a switched spare used to fix band
logic, a tie net's fanout and antenna, spare flops in equivalence, structure
and gate-level simulation, a fix at u_power_ctrl or the parser that needs a
flop and two gates, and spares on VDD_SW rows while VDD_SW is off. The
faults found are listed below. No fault was found in the tie fanout (8, 7
and 8 loads) or antenna (the tie output's diffusion raises the ratio limit),
in the spare flops' equivalence, structure and gate-level simulation, or with
VDD_SW off, where every cluster and its ties stay in one region and nothing
in the band reads a switched spare. The plan's figures were recomputed from
the table and matched.

.. table:: ECO 2 faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-36 high     The held copies of nearby nets left out their wire  The copies take every shape of the wire, patches  Run 11: no router marker, no extraction
                  patches, so the router read their patches as        included, and the router must end with no marker  short; sign-off routing, drc and lvs
                  missing metal, and 9 tie wires lay on a design
                  net's Metal3 patch (two clock nets among them);
                  extraction reported 18 shorts
   DR-37 high     Spare flops with their clock tied low are unclocked None needed: the sign-off's constrained, clocks   Sign-off constrained, clocks and exceptions
                  register pins in every mode, which OpenSTA's        and exceptions checks passed with 119 spare flops on a trial layout and in run 11; check-
                  check_setup reports                                 tied so. The project's clock check takes a spare  clocks
                                                                      flop's clock only from a tie cell of its own
                                                                      cluster
   DR-38 medium   The frozen goals named an older plan (1,534 cells)  Goals set from the final table: 1,606 cells added Sign-off goals and frozen, run 11
                  and counted no new net, while the sign-off counts   and the tie nets as the only nets routed, with
                  each tie net as routed                              every design net's wiring unchanged
   DR-39 medium   A spare flop cannot join the clock tree within the  The integration notes give the method: the        Not tested; listed as a weakness in the
                  fanout limit of 8: 729 of 853 leaf nets carry 8     cluster's buffer hung on the nearest tree net     README
                  loads, and for 96 of 119 spare flops the nearest    with a free slot drives the flop, and hold is
                  leaf of the right clock is full                     checked after the fix
   DR-40 medium   A new canceller output needs a clamp, which the     Each band cluster holds an sg13g2_and2_1, the     check-spares traces every net of a switched
                  power intent allows only as sg13g2_and2_1, and no   power intent's clamp cell, and the spare report   driver into the band (0 in run 11); the
                  check looked for switched logic that reaches the    fails on any switched net that reaches the band   netlist checks of isolation still count 102
                  band outside a clamp                                other than at a clamp's data pin. A fix that adds clamps
                                                                      a clamp must list it in the power intent
   DR-41 low      The plan's account of the probe left out that its   Section 11.5 says which checks ran on which       Specification, section 11.5
                  last layout did not route and that timing was not   layout
                  run
   DR-42 low      A cluster's cells could spread 141 um, since the    Packing is clipped to 30 um and five rows around  check-spares reach figures, run 11
                  packing ran from the start of a long free run       the anchor
   DR-43 low      The hand-off power intent skipped fill by the name  Fill is skipped by master                         check-views (power intent), run 11
                  ``FILL_`` and so listed the ECOs' new fill cells
   DR-44 low      The band's ends miss the 150 um reach, yet the      The report prints the cells beyond 150 um there   README, open items
                  spare report passes them at 220 um                  (602 in run 11), and the README lists the miss as
                                                                      open
   ===== ======== =================================================== ================================================= ===========================================

9. ECO 3
========

The isolation hold of ECO 3 (Sesia-VEC implementation specification,
section 12), with the scan, power domain and clock sections and the
requirements, was reviewed against the trial layout of its plan before the
sign-off run. The cases worked were scan entry and exit with VDD_SW on and
off, with and without a capture edge, rst_n low across the fall, a reset in
func_off, pc_iso_en changing at any cycle against the output beats in func,
the first cycles after reset, the hold flop's early clock for hold and skew
in each mode, the flop in both equivalence proofs, gate-level simulation,
the frozen check and the chains, the power intent, and pulses on pc_iso_en
in scan mode. The faults found are listed below.

.. table:: ECO 3 faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-45 medium   The hold is in no chain, and outside scan mode it   None in the layout: a metal-only fix cannot add   Not tested; listed in the README
                  equals pc_iso_q, so a stuck-at 1 on the AND gate's  the flop to a chain without restitching it. The
                  hold input or on the flop's output shows in no      integration notes say that the hold is not
                  functional test and in no scan pattern that keeps   screened. A test step with VDD_SW on could screen
                  the pin static. A part with that defect has DR-33   it: the pin high across one clk edge, then low,
                  back                                                and scan_out of chains 0 to 17 read 0 before the
                                                                      next edge
   DR-46 medium   An implementation from the patched sources keeps    None in release 1.3, whose hold is a spare of     Shown on copies of release 1.3's DEF and
                  the flop (sg13g2_sdfrbpq_2) out of every chain, but release 1.2 that both checks take from the plan.  netlist with the spare renamed and resized;
                  the floorplan check counts it as a scan flop        Specification, section 12.2, says that the checks listed in the README
                  outside every chain and check-scan as an unchained  must learn the flop before such an implementation
                  register, and both fail                             is signed off
   DR-47 low      A low pulse on pc_iso_en across a rising clk edge   The block interface, the integration notes and    check-iso-scan case F reports the pulse
                  leaves the hold at isolation off until a later edge the specification say that scan_mode must not     across an edge, not judged; the fall after
                  samples the pin high, so a fall of scan_mode with   fall before that edge                             it is not simulated
                  clk stopped before that edge opens the clamps (RTL
                  run)
   DR-48 low      The documents still said that the clamps follow the The block interface and the integration notes     Not judged by case B
                  pin at once in scan mode. With the hold they open   state it
                  only at the first clk edge after the pin falls, so
                  the first shift-out of chains 0 to 17 reads 0
   DR-49 low      The plan gave no reach after the fix: cluster b18   The plan's table and the README give it           check-spares with the plan, run 12
                  is no longer complete, and 34 band cells then lie
                  beyond 150 um (158.34 um)
   DR-50 low      The layout check printed a missing path of the hold In func every path of the hold flop must exist    eco3-final stages, run 12
                  flop as none and passed, so in func a flop left
                  without its clock or data would pass that check
   ===== ======== =================================================== ================================================= ===========================================

No fault was found in the scan exits with and without capture, with rst_n
high or low, where the AND gate's hold input is a steady 0 that masks the
multiplexer's switching, in func and func_off, where both proofs with
scan_mode at 0 and free and the bench's beat-aligned power runs pass, in the
reset shared by both flops (recovery 6.39 ns and removal 1.56 ns at the slow
corner), in the flop's clock (62 ps ahead of pc_iso_q's at the slow corner,
hold at its data pin +0.153 ns at the fast corner on the layout tool's
extraction), in the 24 chains, and in the power intent, where all three
spares are always-on. Two faults of the trial sign-off were fixed before the
review ended: the frozen exception named the AND gate, which changes no
kept item, and the spare report ran without the plan.

10. 133 MHz grade
=================

The plan of the 133 MHz grade (Sesia-VEC implementation specification,
section 13), with the clock, store, canceller pipeline, scan and power
sections and the requirements, was reviewed before the ECO run by a
reviewer with no part in the plan, against release 1.3's layout and the
baseline of run 13. The reviewer put the planned delay cell and buffer on
all 129 leaf nets in a scratch session of its own and compared slacks
before and after: the offset came to 0.393 ns at the slow corner and 0.167
ns at the fast one, and the capture registers' worst setup slack went from
-0.142 to +0.211 ns (sign-off's Liberty) and to +0.190 ns (kit's). That
session's absolute hold figures differ from the sign-off's by up to 13 ps
on the paths below, so each change was added to the sign-off's own
baseline figure. The faults found are listed below.

.. table:: 133 MHz grade faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-51 high     Chains 0, 1, 16 and 17 start and end in capture     The eight registers are listed in the grade's     The sign-off's clocks check on the
                  registers of banks 0 and 7, so eight of them lie on configuration as clocked apart on purpose, with   grade's layout, run 13
                  the scan ports' paths, timed in func. After the     the reason; the plan says so (section 13.2)
                  offset they arrive up to 0.51 ns after the mean at
                  the slow corner, over the sign-off's 0.5 ns for
                  registers on port paths
   DR-52 medium   The plan's hold figures timed only the D pins. 16   Hold repair takes these ends in func and shift;   Check stages of func and shift, and the
                  capture registers take their scan input from a      the plan gives the figures and counts their cells scan shift of all 24 chains, run 13
                  register or port that is not delayed, and after the
                  offset their hold at the fast corner reads down to
                  -0.049 ns (sign-off's Liberty, scan_in[1]) and
                  -0.089 ns (kit's)
   DR-53 medium   The port budgets count from the mean clock arrival, The stages read the constraints after the         Check stages and the sign-off's slack,
                  which the offset moves by +0.055 ns (slow) and      extraction, and setup repair takes the port paths run 13
                  +0.022 ns (fast). sym_out_ready into u_out_merge    in func and func_off; hold repair the outputs
                  goes from +0.047 to about -0.008 ns (sign-off), and
                  output hold at the fast corner loses about 22 ps
   DR-54 low      62 of the new delayed nets have free loads. A later A later fix hangs spare flops only on the tree's  The clock check's skew limit on the
                  fix that hung a spare flop on one would clock it    own nets (section 13.2)                           switched group
                  about 0.4 ns late
   DR-55 low      26 of the 129 leaf nets are driven by sg13g2_buf_8, The text is corrected: every new buffer is        The clock check's slew and the offset
                  so "a buffer of the same size as the leaf" was      sg13g2_buf_4                                      window, run 13
                  wrong there
   ===== ======== =================================================== ================================================= ===========================================

No fault was found in the derates on the added delay, which lies beyond
the common clock point and gets no CRPR credit; in the pass-2 registers'
load at the S1 boundary, which still takes the old word in every case,
with read_q and shift at the same edge among them; in the write path into
the macros (worst setup A_MEN +0.78 ns); in the clock gate's enable (setup
+5.21 ns, hold +1.71 ns); in func_off, where the new cells lie on the
stopped branch; in the power and IR estimates; in the power intent, which
the hand-off UPF takes from the layout's regions; and in the equivalence and
the frozen logic, where delay cells count as buffers. Not checked: a
sign-off run on a changed layout, why the reviewer's session and the
sign-off differ, whether 5% suffices for a delay cell (the kit has no
statistical data), legalization, routing, the spares' reach, the bench at
7.5 ns and the hold cell count.

Three faults more were found in run 13 after the review, by the runs
themselves; they are listed below with the fix that the grade carries.

.. table:: 133 MHz grade faults found in run 13

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-56 medium   The layout tool's extraction with the kit's Liberty A stage for the last paths takes the slowest      The sign-off's slack on the grade's layout,
                  read pc_iso_q to beat_admit 0.11 ns better than the stage one drive up (nor3_1 to nor3_2); setup      run 13
                  sign-off, so the repair, at 0.05 ns and at 0.10 ns  repair aims at 0.10 ns
                  of margin, left it failing at sign-off by 0.011 ns
   DR-57 medium   ECO 3's spare and2_1 drives iso_n 368 um to         A buffer next to the driver takes that branch     check-views on the grade's views, run 13
                  tree_354; across that branch the timing models read (eco/grade133/branches.tsv)
                  the scan outputs' paths up to 107 ps away from the
                  layout (scan_out[15] setup, typical, shift)
   DR-58 low      The view check compared each model with the         The check ranks up to 20 paths a port by slack    check-views on the grade's and release
                  layout's path of least slack and its credit of      less credit; release 1.3's views still agree, and 1.3's views, and a slow model against the
                  clock reconvergence pessimism, which need not be    a slow model against the typical layout still     typical layout, run 13
                  the model's worst path: with the reference register fails
                  moved by the offset, scan_out[5] read 29.5 ps apart
                  at the fast corner though its arc was release 1.3's
   ===== ======== =================================================== ================================================= ===========================================

11. Low-power respin
====================

The plan of the low-power respin (Sesia-VEC implementation specification,
section 14), with the clock, coefficient store, canceller pipeline, scan,
power domain, isolation hold and floorplan sections and the requirements,
was reviewed against the RTL patch, the constraints, the power intent, the
respin's sign-off configuration and locked limits, and a trial layout of the
patched netlist, before the layout that is signed off. The sign-off's lock,
design and bench checks were run on the patched sources and passed (16 of 16
bench items, tone_cycles 18, tone_latency 57, symbol_cycles 9,243). The
four-state check of the control outputs (check-xctrl) was run on the patched
RTL and passed. The bench's 12 runs were repeated with eight mutants of the
gate enables and the write-pin hold, made by hand in a copy of the patched
RTL. The trial layout was timed in OpenROAD for setup at the slow corner and
for hold at the fast corner, in func and shift. Its wires came from placement
estimates, because an extraction in the same session left every net
unannotated, so these figures are estimates. Where the layout stages' own
extracted reports give a figure, that figure is cited. The faults found are
listed below.

.. table:: Low-power respin faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-59 medium   The trial layout's 145 spare clusters (19 in the    The planner covers every site of each domain's    check-spares (reach 150 um in both
                  band, 126 switched) take 25,040.5 um2, 3.28% of its rows with the fewest clusters of its trials, so   domains, area share of 3%) on the final
                  762,830 um2 of standard cells, over the 3% of       cells added after placement are in reach too:     layout, run 14
                  section 14.5. The site planner holds the reach and  112 clusters, 2.56% of the cell area
                  never the share
   DR-60 medium   A fix hangs a spare flop on the nearest clock tree  A spare flop takes only a net of the gated branch lp-spare-clock: the clock check with a
                  net with a free load (integration notes,            above the group gates, one level above the        fix's table, passing a flop above the gates
                  section 13). On the trial layout that net lies      leaves. The plan and the integration notes say    and failing one behind the pass-1 gate,
                  behind a register-group gate for 69 of the 126      so, and the clock check with a fix's table fails  run 14
                  switched spare flops, so the flop of such a fix is  a used spare flop clocked behind a group gate
                  clocked only when that group loads
   DR-61 medium   u_clock_gate sits at the band's south edge          The gate keeps its site, and a buffer of its own  lp-clocks with every tree pin held to
                  (y = 22.68 um), not on its north side as            (sg13g2_buf_8) beside it drives the wire to the   150 ps at the slow corner, on the final
                  section 8.2 places it, and drives the branch root   branch root; the gates' pins read 139 ps.         layout, run 14
                  clkbuf_0__0088_ about 144 um north of it            Release 1.3 read 0.19 to 0.20 ns there, which its
                  (y = 166.32 um). The layout stage's extracted       clock check did not judge
                  timing reads 0.24 to 0.25 ns of slew on that net at
                  the slow corner, over the 150 ps that section 14.3
                  sets for every pin of the tree, gates included
   DR-62 medium   The count-based total of section 14.2 must meet     An own check runs the power breakdown with the    lp-power on the sign-off's power run, run
                  85 mW, but no check computes it or fails on it. The simulator's access counts on the sign-off's power 14, failing on a limit below the counted
                  power run rates the macros at about 3 mW from       run and fails over 85 mW, and the respin's record total
                  independent pin duties against about 15 mW counted, gives both totals
                  so the figure that the sign-off holds to the limit
                  is about 12 mW low
   DR-63 low      With the capture gates' enable held open, or with   lp-power holds each gate's GCLK pulses and the    lp-power, run 14. It failed on both
                  the write pins' hold removed, all 12 runs of the    flops behind it to its group's loads, and each    changes, made by hand in a copy of the
                  locked testbench pass (simulator, mutants made by   macro's A_WEN, A_DIN and A_BM to two toggles a    RTL, while the bench passed
                  hand), since A_DOUT holds between reads and a macro write, in the sign-off's activity and the duty
                  ignores A_DIN and A_BM without a write. Either      run
                  change loses power (about 4 and 12 mW) and no check
                  fails
   DR-64 low      The trial layout's clock tree stage resized the     None. The chains are stitched once, before the    The floorplan check and check-scan, which
                  isolation hold from sg13g2_sdfrbpq_2 to             tree stage, and no later stage or fix restitches  take the hold by name as the one flop
                  sg13g2_sdfrbpq_1 (cts.def), the master that the     them. A dont_touch flop stops the tree builder,   outside the chains, on the final layout
                  scan swap and stitching take, which section 12.2    and a resized multiplexer keeps its function      and netlist, run 14
                  relies on to keep it out of the chains. A later
                  restitch would take it in and bring DR-33 back.
                  u_power_ctrl.u_iso_select is not protected either
   DR-65 low      Section 14.6 says that the sign-off configuration   The configuration plants the fault in the final   The sign-off's faults check, with
                  carries a planted fault for the gates (a test       netlist (the 58 gates' SCE tied low), and check-  check-scan on the planted netlist, run 14
                  enable tied low) that check-scan must catch. It     scan must fail on it
                  carries only release 1.3's fault, and a tied test
                  enable changes nothing while scan_en is 0, so only
                  a scan simulation of a laid-out netlist can show it
   ===== ======== =================================================== ================================================= ===========================================

No fault was found in the gate enables. All 58 meet setup at the slow
corner, the least by 1.51 ns at the pass-2 gates (slot_end from
cycle_sel[15] to all 14 banks, 1.92 ns in the plan) and the beat gates'
enables from the band by 3.35 ns, and hold at the fast corner by 0.47 ns at
least (read_q into the capture gates, 0.46 ns in the plan). The gated
registers carry the least hold margin of the trial, +0.08 ns at the fast
corner in the ECO stage's report (into z_pass1 from a beat register and into
x1_read from an output row). By estimate
one beat register of z_in reads -0.054 ns from the feed, which the
sign-off's hold at the fast corner must decide. With VDD_SW off the gates
are unpowered with their registers. At power-up the branch stays low while
pc_clk_en is low, so each latch takes its enable, which the canceller's
reset holds at 0, and for the beat gates the feed's flush while isolation is
on. check-xctrl found no unknown control output after reset (34 of 34
records matched). In func_off the gates lie on the stopped branch. In shift
scan_en opens every gate, and the gated registers' scan inputs hold by
+0.024 ns at least (estimate). In capture the functional enable decides, and
at scan exit a latch that is closed while clk is high keeps the edges of
scan_en and scan_mode off the gated clocks. The BIST compare reads
capture_q, whose gate opens on read_q after each BIST read as before, and
the bench run bist passes. The macro clocks are not gated. Every enable is
inactive in reset, so the first access after each reset is a functional
load, which the bench runs resets and power cover. Synthesis inferred no
gate, and the 58 gates are instances in the RTL and the netlist alike, so
an equivalence proof sees the same cells on both sides (not run). Of the
stuck-open enable
mutants, those of the pass-2, beat, pass-1, z_pass2 and x1_write gates fail
11 of the 12 runs, and that of the output rows fails both backpressure runs.
The peak window is the workload's, as before. In the trial netlist iso_n is
the AND of the multiplexer and the isolation hold, and the hold stays out of
every chain by its tied scan enable. VDD_SW carried 76.2 mW and read 1.17%
in release 1.3. At about 43 mW counted on that rail, the respin's drop is
estimated at about 0.7%, although the sign-off's figure will rest on the
power run's lower macro current (DR-62). Not run in this review: the
sign-off's timing, power, IR drop, gate-level simulation, mutants and
equivalence, and check-iso, check-scan, check-bist, the hold screen and
check-spares on any layout.

12. Seven-macro derivative
==========================

The plan of the seven-macro derivative (Sesia-VEC implementation
specification, section 15), with the store, canceller pipeline, BIST, scan,
power and floorplan sections and the requirements, was reviewed against the
derivative's RTL patch, its locked limits, the 1024x64 macro's views and a
trial layout, before the layout that is signed off. The read path was budgeted
from the slow and fast Liberty tables and compared with the trial layout's
timing. The schedule of the two reads and the writes was worked cycle by
cycle at five, seven and eight lanes, and 27 stress runs made with the
reference model (400 tones each, 0 to 20 writes around each tone, random gaps
and backpressure) matched the model at each lane count. A monitor on the
seven macros' pins counted every change of A_BIST_EN with all enables low in
the cycle before and after. The trial layout's scan chains, gate test enables
and isolation crossings were traced on its DEF. The locked bench's 12 runs
were repeated with 48 mutants of the slice, half, address, write select and
mark logic, made by hand in a copy of the patched RTL. The faults found are
listed below.

.. table:: Seven-macro derivative faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-66 medium   Twelve capture registers of banks 0 and 4 stand     The scan stitching keeps every flop of the        m7-chain-ends on the final layout, which
                  first or last in a chain of the trial layout        capture pattern out of the first and the last     failed on the trial layout, and the
                  (chains 0, 1 and 13 to 17), so they sit on scan     place of each chain (setting scan_end_exclude),   sign-off's clocks and slack without any
                  port paths. Their clock arrives 0.42 to 0.55 ns     and the configuration names no offset register    offset exception, run 15
                  after the mean of the port registers at the slow
                  corner, beyond the port-register skew of 0.5 ns,
                  which section 15.2 keeps free of exceptions
   DR-67 low      No bench run makes a macro fail its BIST, so a      The derivative's own pin bench runs BIST with a   m7-tb in m7-own (tests/m7/benches.mk), run
                  status bit of one slice stuck at 0 passes all 12    read-data bit of one macro forced, in each        15. The sign-off's benches plant no macro
                  runs of the locked testbench (two mutants made by   macro and both halves, and requires exactly bits  fault, so its mutant figures still count
                  hand, one low and one high copy), and the rule      m and m+7 of bist_fail; its bad input             such a mutant as a survivor
                  that a failing macro sets both its slices' bits is  (one_fail_bit) fails
                  never observed
   DR-68 low      In every locked run and every stress run the write  None in the RTL: the ordering rules of DR-1 stay  A property proof of the invariant on the
                  queue held at most one write, never a write behind  as release 2.0 has them. Configuration words      scheduler, parser and queue where it
                  a marked tone, and no tone was read with a write    are taken between tones and a tone's read comes   finishes; otherwise the mutants there stay
                  queued: words are taken only between tones, and a   before its third beat, so the rules guard         listed survivors (Sesia-VEC verification
                  tone's read comes before its third beat. The        orders that the link does not produce. The        plan, section 8)
                  ahead bit, head_blocked and the admission slack     plan states the invariant (section 15.1)
                  never act, so eleven mutants there survive every
                  bench
   ===== ======== =================================================== ================================================= ===========================================

No fault was found in the read path. With A_CLK to A_DOUT of 7.333 ns at the
slow corner (78 ps clock slew, 10 fF), derated by 5%, and the capture offset,
the budget gives +0.492 ns at an offset of 0.40 ns, and the trial layout read
+0.449 to +0.542 ns by bank. Hold at the fast corner keeps more than 2.2 ns,
and the paths from the delayed capture registers meet setup by 2.75 ns and
hold by 0.137 ns at least. The high words load two to four cycles before
their first use, no write takes either read cycle, a pending high read is
cleared by the canceller's reset, and a BIST start waits for the registered
idle and cannot fall in a read cycle. The channel mouths of the trial layout
carry 297 and 292 nets against 359 usable tracks, and the die is 3,457,441
um2 at an aspect of 1.2003, with 51.8% utilization. Exactly 102 loads
outside the switched region are driven from inside it, each the A pin of a
clamp.

13. Tapeout database
====================

The plan of the tapeout database (Sesia-VEC implementation specification,
section 16), with the floorplan, grid and power sections and the
requirements, was reviewed before the fill stage was committed. The plan's
metal fill rules were run with the layout tool's fill command on a copy of
release 2.0's routed database and measured over the deck's 20 windows, the
free area for Activ filler was measured from the cells' and macros' own
shapes, a swap of every sg13g2_fill_8 for sg13g2_decap_8 was checked in a
copy of release 2.0's GDS, the worst hold path of run 14 was traced through
its clock branches, and one net's wiring was removed and the whole die
filled again to test an ECO. The faults found are listed below.

.. table:: Tapeout database faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-69 high     The plan's metal fill (1.0 um between fill and from The fill keeps 0.42 um between squares on Metal1  The sign-off's DRC with the density rules
                  other metal) leaves Metal2 at 33.19% and Metal3 at  to Metal4, and 0.7 um from other metal on Metal2  on the filled layout, run 16
                  33.95% global, under M2.j and M3.j (35%), and two   (section 16.2). Metal2 then reaches 38.20% with
                  Metal2 windows of the center column at 22.8%,       its lowest window at 26.72%, and Metal3 36.08%
                  under M2Fil.h (25%)
   DR-70 medium   The second Activ step, sg13g2_decap_8 for           Dropped: the free area alone takes Activ to       The sign-off's DRC (AFil.g) on the filled
                  sg13g2_fill_8, does not fit (3.36 against 3.84 um   36.18% (section 16.3). A later cell change        layout, with no cell changed (frozen
                  wide), makes 41 pSD.b markers beside sg13g2_buf_8   would use two sg13g2_decap_4 a slot, ahead of     netlist, placement and base_layers), run
                  and sg13g2_slgcp_1, and meets the Metal1 fill that  the metal fill, with every keep of [frozen]       16
                  lies between the rails of all 43,996 fill_8 cells   excepted
   DR-71 low      The free area is 210,068 um2, 160,903 um2 at 1.1 um The Activ filler keeps out of each cell's and     The sign-off's DRC (AFil rules) on the
                  from every cell, not 199,400 and 121,700, and 3,867 macro's GDS bounding box, which holds its NWell   filled layout, run 16
                  um2 of that still breaks AFil.c or AFil.d, since    and contacts, grown by 1.1 um, in squares of up
                  NWell and contacts reach past the cells' edges      to 5 um at 0.42 um (section 16.3)
   DR-72 medium   Grounded fill bounds each net's capacitance, not    The timing check also times each mode and corner  lp-fill-timing in lp-fill-own, run 16
                  the slack: the worst hold path of run 14            with the unfilled parasitics for early paths and
                  (tb_in_data[110] into stage1_data[110], +0.058 ns)  the grounded ones for late paths (section 16.5)
                  rests on two txclk branches across the die, which
                  floating fill can load unequally
   DR-73 low      A 1 um margin from the die edge leaves the chip's   The fill keeps 3 um from the die edge on          The integration notes (section 17), and
                  own top-metal fill only 1 um to the 3 um of         TopMetal1 and 5 um on TopMetal2, 1 um on Metal1   the sign-off's DRC of the block alone
                  TMnFil.b and TMnFil.c, and the Activ filler had no  to Metal5 and on Activ. The integration notes
                  margin                                              give the distance that the chip's fill must keep
   DR-74 low      The plan bounds one side of a fill shape only; a    Every fill shape is a square of 1 to 5 um on      The sign-off's DRC, extra rules included,
                  5 x 20 um TopMetal2 shape meets it and breaks       Metal1 to Metal5 and of 5 um on the top metals    on the filled layout, run 16
                  TM2Fil.a1 (10 um)                                   (section 16.2)
   DR-75 low      The ECO procedure keeps the unfilled database as    An ECO runs on the unfilled database and fills    Not covered: no ECO follows release 2.1
                  the base and also removes fill in a changed region  the whole die again. In the test, 9 of 354,908
                  that it does not define, while a spare can be 147   fill shapes changed, all within the rewired net's
                  um from its loads                                   box (section 16.7)
   ===== ======== =================================================== ================================================= ===========================================

No fault was found in the windows' maxima (the highest after fill are 55.4%
on Metal5 and under 50% elsewhere, against 75%), in TopMetal2 beside the
straps (the kit's TM2.bR reads drawn TopMetal2 only, and the fill keeps 5 um
against the kit's 3 um of TM2Fil.c), in the abstract (every layer blocked
over the whole die, fill 1 um or more from the pins), in fill over the macros
(their obstruction leaves no room for a 1 um square on Metal2 to Metal4, and
they hold no Metal5), or in the macro power. [power] macro_mw adds 0.861 mW to
each of the 14 instances on top of the 2.885 mW that the pin duties charge,
14.939 mW in all, and the project's count-based check does not count it
twice.

14. Electromigration and release 3.1
====================================

The plan of the electromigration check and of release 3.1 (Sesia-VEC
implementation specification, section 17), with the floorplan, grid, power,
fill and derivative sections and the requirements, was reviewed before the
check was committed. The kit's table was read against the process
specification's text, the supply via arrays were counted in the DEFs, the
resistances held in both filled databases were read, the sign-off's IR
script was run again on release 3.0's database with 2.075 mW added to each
macro, the trial check's solution of release 2.1 was read beside the
sign-off's, and the signal part was run on both releases. The faults found
are listed below.

.. table:: Electromigration and release 3.1 faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-76 high     The database holds the flow's resistance estimates  Every routing and cut layer takes its resistance  lp-fill-em and m7-fill-em, which print the
                  (Metal1 1.367 ohm a square against the kit's 0.135, from the kit's technology LEF before the solve    solver's largest piece beside the sign-off
                  a via 2 ohm against 20), so the planned solve gave  (section 17.2); the same solver then gives 9.89   IR run's, run 17
                  VDD_SW 1.28% and VSS 1.14% drop against the         mA at VDD_SW's largest piece against the
                  sign-off's 0.76% and 0.75%, and currents spread     sign-off's 9.73
                  wrongly over the grid
   DR-77 high     The layout tool loads each cell at the nearest grid The check adds each rail span's cell currents     lp-fill-em and m7-fill-em, run 17
                  node, so its Metal1 rail pieces carry 0.0035 to     from the cells' supply pins on it, split by the
                  0.0075 mA against the sign-off solution's 0.08 to   solved voltages, and the plan says so (section
                  0.14 mA, and judged as written the rails, the worst 17.2); the rails then read 0.34, at or above the
                  supply item, read 0.017 of their limit              sign-off solution
   DR-78 medium   The two solvers disagree by up to 45 times at the   The check judges both solutions, the layout       lp-fill-em and m7-fill-em, run 17
                  macro joins (Metal5 beside bank 13 0.592 against    tool's and the sign-off IR run's per-resistor
                  0.19 mA, a Via4 join 0.314 against 0.007 mA), and   currents, and takes the worse; a macro's whole
                  neither is shown to bound the other                 current through one join bounds both (0.59 of a
                                                                      Metal5 strap in release 3.1)
   DR-79 medium   The solvers split one conductor's current over      Pieces within one drawn via's box are summed and  lp-fill-em and m7-fill-em, run 17; the
                  several pieces: 296 of 308 TopVia1 arrays are two   judged by the array's cuts (section 17.2). Pieces side-by-side case is listed as a weakness
                  resistors (2.394 mA as 1.198 and 1.196), each       that run side by side in one strap are judged one in run 17's record
                  TopVia2 array two, and a tap's 11.10 mA leaves a    by one, which the margin of every strap (0.12 at
                  TopMetal1 strap in two pieces (0.097 of the limit   the worst) covers
                  per piece against 0.123)
   DR-80 low      VSS's TopMetal1 straps stop at the band edge and a  A piece is judged at its narrowest point, the     lp-fill-em and m7-fill-em, run 17
                  1.64 um bridge joins them (29 in release 2.1, 27 in width at a point being the widest drawn shape
                  release 3.0), so a piece across it lies on no       there measured across the piece; the bridge reads
                  single shape, and section 9 called VSS continuous   6 um. Section 9 now names the bridge
                  there
   DR-81 low      4,008 of release 2.1's 46,350 router patches and    A patch is judged at the width of the wire or via lp-fill-em and m7-fill-em, run 17
                  3,848 of release 3.0's are narrower than their      pad of its net that it joins, and one that joins
                  layer's least width (for example 0.005 x 0.175 um   nothing keeps its own width (section 17.1)
                  on Metal2), so the plan's rule fails both releases
   DR-82 low      The plan's table leaves the cut counts open that    The table gives the cuts and the TopVia1 row, and The specification, section 17.2
                  the layout gives (15 TopVia2 cuts under taps and    a tap's limit is 90 mA (section 17.2)
                  straps, 24 Via4 onto the macro pins, 6 TopVia1, 2
                  in rail stacks), omits TopVia1, and names 320 mA as
                  a tap's limit where the 6 um TopMetal1 strap under
                  it allows 90 mA
   DR-83 low      The plan says a clock root carries the most and     The plan quotes the grounded figures and drops    lp-fill-em and m7-fill-em, run 17
                  quotes the unfilled 255 fF; release 3.0's worst     the claim (section 17.3)
                  clock net is a branch (0.056 mA), and the grounded
                  extraction gives release 2.1's txclk root 0.119 mA
                  (0.30 of a Via4 cut)
   DR-84 low      The supply is judged at 1.2 V and the signal nets   Both are stated (section 17.3); the worst         The specification, section 17.3
                  at 1.32 V without saying so, and the through bus's  through-bus net would still pass at one
                  random data toggles about 0.5 times a txclk cycle,  transition a cycle
                  half the most it can (its worst net 0.12 of its
                  limit, 0.24 at one transition a cycle)
   DR-85 low      The repair of section 17.4 (a wider strap, a        A miss becomes a metal-only ECO on release 3.0's  Not covered: no limit is missed
                  non-default rule, a stronger split) breaks release  unfilled database with the exceptions it needs
                  3.1's frozen base layers, nets rerouted and cells   listed (section 17.4)
                  added
   DR-86 medium   The density sections promise tables that are not    Sections 17.5 and 17.6 give the deck's figures    The sign-off's DRC with the density rules,
                  there and cite a section that does not exist, so    before fill and the trial's after fill, by layer  run 17
                  the density plan cannot be checked
   DR-87 low      The configuration cites the wrong section for       Both fixed; the 512x64 entry is gone              The whole sign-off of sesia_vec_m7_fill,
                  macro_mw and lists release 2.0's macro as placed in                                                   run 17
                  the frozen start, which holds only 1024x64 macros
   ===== ======== =================================================== ================================================= ===========================================


No fault was found in the limit table (it matches the kit's text row by row,
with one value at each width-class boundary), in the least widths of the
supply shapes (the narrowest are 0.2 um Metal3 patches and pads), in the
fill (in the DEF's FILLS, on no net, and seen by no solver), or in the macro
power. [power] macro_mw adds (19.856 - 5.331) / 7 = 2.075 mW to each 1024x64
once, on top of the pin-duty power that the power run's instances already
hold. The review's own solve of release 3.1 gave VDD_SW 0.89% and VSS 0.80%,
within the plan's 0.97% and 0.90%, and a worst supply ratio of 0.37, which
leaves a factor of 2.7 on current for the 105 C figures at 125 C.

15. Manufacturing test
======================

The plan of the manufacturing test (Sesia-VEC implementation specification,
section 18), with the requirements, the block interface and the scan,
isolation, clock-gate and store sections, was reviewed before the ATPG was
written, by working the cases below through it on release 2.1's final
netlist: a group clock gate closed in capture, a fault behind a macro's
unknown output, the isolation hold in capture, pc_iso_en in scan mode,
chains across domains and clocks, the two clocks' capture, scan-enable
faults, spare cells' tied pins, the reset synchronizers, strobe times and
zero-delay passes. The review traced the chains, counted the faults by the
plan's rules (306,356 uncollapsed, 238,416 collapsed, by the review's own
collapsing) and bounded the coverage by controllability and observability
under the capture constraints. It ran no ATPG, fault simulation, timing or
proof. The faults found are listed below.

.. table:: Manufacturing test faults

   ===== ======== =================================================== ================================================= ===========================================
   ID    Severity Failing case                                        Fix or reason for none                            Covered by
   ===== ======== =================================================== ================================================= ===========================================
   DR-88 high     The 0011 flush cannot show a scan enable stuck at 0 A second flush of a 31-bit pseudo-random          The ATPG's chain-test and load simulation,
                  where the flop's functional input repeats the       sequence, and the enables that both flushes leave lp-test-atpg and m7-test-atpg, run 18
                  flush's period of four: 829 flops of release 2.1,   are simulated through the patterns' loads
                  such as u_accum.first_im[12] at chain 15, place 95, (sections 18.3 and 18.5); the target excludes
                  whose input is the flop 32 places on, and 68        only proved redundant faults and flops that take
                  stage-2 flops of the through bus fed from the other macro read data
                  bus chain in phase, plus 130 scan_en tree nets
   DR-89 high     The structural bound of the main set on release 2.1 DR-88, DR-90, DR-91 and DR-93 are taken into this lp-test-atpg and m7-test-atpg with the
                  is 95.5% against the 95% target (macro input logic  job, worth about 1.2 points; the macro patterns   coverage check, run 18
                  3,789 collapsed faults, capture_q inputs behind the stay the reserve (section 18.7)
                  read data 1,792, scan enables 1,725, resets stuck
                  inactive 1,425, spares 921), and the plan's remedy
                  reaches only the macro logic
   DR-90 medium   A flop's reset stuck inactive (1,425 flops) is      Reset patterns (section 18.1), with the isolation Reset patterns in lp-test-atpg,
                  untestable with scan_mode held, yet reachable: load hold simulated, since it is reset too and closes  lp-test-patsim and lp-test-inject, run 18
                  the synchronizers' second flops and canceller_rst_q the clamps until the unload's first clk edge
                  with 0, stop the clocks, drop scan_mode, and the
                  internal resets fall
   DR-91 medium   A spare flop's input stuck at the value opposite    A flop whose output drives nothing and whose      The ATPG's own tests (atpg-test), and the
                  its tie (lp_spare_b00_sdff D stuck at 1) is neither clock is tied is no observed point, so its cone   spares unit of run 18
                  tied nor unused nor redundant by the plan's words,  is unused (section 18.4)
                  so 921 spare classes fell to ATPG-untestable
   DR-92 medium   A SAT search with the macros' read data as free     Credit and expected values come only from the     The ATPG's own tests on a netlist with a
                  variables finds capture_q[5] of bank 3 with D stuck three-valued fault simulation, and the search     black box (atpg-test), and the pattern
                  at 0 detected by read_q 1 and a read bit of 1,      encodes unknown values (section 18.4)             simulation, run 18
                  which the three-valued simulation calls unknown;
                  with the solver's values as expectations a pattern
                  would fail on good silicon
   DR-93 medium   The plan gave no second set, reasoning from VDD_SW  The isolated set, with its own scan exit and      Isolated set in lp-test-atpg and
                  off; with VDD_SW on and pc_iso_en high a clamp's    entry (section 18.1)                              lp-test-patsim, run 18
                  enable stuck at 1 lets a loaded out_valid of 1
                  reach the band's flops, which is a detection (102
                  clamps and the iso_n tree, 112 classes)
   DR-94 medium   Section 14.4's screen of the isolation hold moves   The hold is simulated as a flop, the screen is a  The ATPG's chain-test simulation and
                  pc_iso_en in scan mode against the block interface  fixed step after the chain test, and the block    lp-test-patsim, run 18
                  and is missing from the test program, and the       interface allows pc_iso_en to move in scan mode
                  hold's input stuck at 0, reset stuck active and     with VDD_SW on (sections 18.3 and 18.9)
                  clock faults close the clamps, which the chain test
                  sees, while the plan called them undetected
   DR-95 medium   An equivalence proof under the capture constraints  The proofs run with the test inputs free and the  lp-test-proofs and m7-test-proofs with
                  passes for a fault that is only                     flops matched, and the check's bad input is such  BAD=1, run 18
                  constraint-untestable (a band flop's reset stuck at a fault, which must fail (section 18.10)
                  1, u_clock_gate's enable stuck at 0), so it cannot
                  tell redundant from ATPG-untestable
   DR-96 low      In free shift the BIST enable flops drive           Section 18.6 states the load constraints that     Not covered: no macro patterns are made
                  A_BIST_MEN high in the cycle after A_BIST_EN rises, such patterns need
                  against the macro's datasheet, so macro write and
                  read patterns cannot assume defined behaviour
   DR-97 low      scan_en is a constant in every timing mode, so its  A stated margin (about 18 ns at 25 MHz) in        Not covered: listed as an open item in the
                  transitions through a tree of about 950 buffers to  section 18.8, not a signed-off one                README
                  6,497 flops are timed in none, and the zero-delay
                  simulation cannot see them either
   DR-98 low      Documents: 1,566 of the canceller chains' 5,150     Sections 18.1, 18.3, 18.4 and 18.7 and the block  The specification and the block interface
                  flops sit behind u_clock_gate alone, the read data  interface, section 2, corrected
                  drives the capture_q flops with no multiplexer, the
                  clamp enables had no place in section 18.4, the
                  scan test was called small against a memory BIST of
                  87 us, the block interface denied the scan_mode and
                  pc_iso_en paths to scan_out, and the isolation hold
                  is sg13g2_sdfrbpq_1 in release 2.1
   ===== ======== =================================================== ================================================= ===========================================

No fault was found in the model of a group clock gate closed in capture
(the gate's latch is open while clk is low, scan_en falls at 0 ns and the
functional enable decides at 20 ns), in the chains (none crosses a domain
or a clock), in the two clocks' capture (no path runs between them), in the
strobe of the outputs (every functional output is registered and strobed
35 ns after its launch) or in a zero-delay race (the clock tree's depth of
10 to 12 cells leaves none in shift or capture).

16. Consequences
================

At seven lanes a slot lasts 16 cycles. A line join that writes 14 terms
after every tone puts 18 items per tone on the link, so during a join the
tone period is set by the link and not by the canceller. The join run
therefore checks the tone period against the larger of T and the number of
link items per tone, and the workload's tone_cycles figure is held to the
specification's limit of 19.
