.. ============================================================================
.. interface.rst - ports, registers and behaviour seen at the pins
.. ============================================================================

=========================
Sesia-VEC block interface
=========================

1. Overview
===========

Sesia-VEC takes the upstream samples of eight VDSL2 lines, one tone at a time,
and returns them with the crosstalk between the lines cancelled by an
order-two Neumann series. Samples and configuration share one 64-bit
valid/ready input stream. Results and status words leave on a 64-bit
valid/ready output stream in the same format. A 256-bit through bus on its own
clock passes the block unchanged. This document gives everything that can be
seen at the ports, so that a testbench can be written from it alone.

The canceller (lanes, coefficient store, BIST) is on the switched supply
VDD_SW. The link logic, the bypass, the registers, the isolation and the
through bus are on the always-on supply VDD.

2. Ports
========

All ports are listed below. Every data and handshake port is registered next
to its pin, and no path runs combinationally from a data or handshake input
to an output. In scan mode scan_mode reaches scan_out through the scan-out
gates, and pc_iso_en reaches scan_out[0] to scan_out[17] through the clamps.

.. table:: Ports of sesia_vec

   ============== ===== ===== ========= ==================================================
   Port           Dir   Width Clock     Function
   ============== ===== ===== ========= ==================================================
   clk            in    1               Main clock, 117.5 MHz
   txclk          in    1               Through-bus clock, 150 MHz, asynchronous to clk
   rst_n          in    1     async     Reset of all clk logic, active low
   tx_rst_n       in    1     async     Reset of the through bus, active low
   sym_in_valid   in    1     clk       Input beat valid
   sym_in_ready   out   1     clk       Input beat taken at this edge if valid
   sym_in_type    in    2     clk       Input beat type (section 3.2)
   sym_in_data    in    64    clk       Input beat data
   sym_out_valid  out   1     clk       Output beat valid
   sym_out_ready  in    1     clk       Output beat taken at this edge if valid
   sym_out_type   out   2     clk       Output beat type
   sym_out_data   out   64    clk       Output beat data
   tb_in_valid    in    1     txclk     Through-bus valid from the downstream precoder
   tb_in_data     in    256   txclk     Through-bus data
   tb_out_valid   out   1     txclk     Through-bus valid to the line-side transmit block
   tb_out_data    out   256   txclk     Through-bus data
   pc_iso_en      in    1     clk       Isolation enable from the power sequencer
   pc_clk_en      in    1     clk       Canceller clock enable from the power sequencer
   pc_rst_n       in    1     clk       Canceller reset from the power sequencer, active low
   scan_en        in    1               Scan shift enable
   scan_mode      in    1               Scan test mode
   scan_in        in    24              Scan chain inputs
   scan_out       out   24              Scan chain outputs
   ============== ===== ===== ========= ==================================================

3. Symbol streams
=================

3.1 Transfers
-------------

A beat moves on a rising edge of clk at which valid and ready are both high.
The source of the input stream may raise and drop sym_in_valid at any time,
and the block never takes a beat while sym_in_ready is low. sym_out_valid,
once high, stays high with sym_out_type and sym_out_data unchanged until the
beat moves. sym_out_ready may change at any time.

3.2 Beat format and type codes
------------------------------

A tone is four beats. Beat b (0 to 3) carries line 2b in bits [31:0] and line
2b+1 in bits [63:32]. Each line's sample is a 16-bit two's complement I value
in the low half and Q value in the high half. The input type codes are listed
below.

.. table:: Input type codes

   ==== ======================================================================
   Code Meaning
   ==== ======================================================================
   0    Sample beat
   1    First beat of tone 0 of a symbol
   2    Configuration word (section 4)
   3    Not used. The beat is dropped and counted (counter dropped_code3)
   ==== ======================================================================

The output uses codes 0 and 1 for tone beats and code 2 for status words.
Beat 0 of an output tone carries the type code of its input tone's first beat,
and beats 1 to 3 carry code 0.

3.3 Framing
-----------

The block keeps a beat position (0 to 3) and a tone index (0 to 511). Both are
0 after rst_n. The rules below apply to sample beats (codes 0 and 1) in the
order in which they are taken.

* A code 1 beat at beat position 0 starts tone 0 of a new symbol.
* A code 0 beat at beat position 0 starts the next tone, whose index is one
  above the last tone's. The first tone after rst_n has index 0. After tone
  511 the index wraps to 0 and counter index_wrap counts it.
* A code 0 beat at beat position 1 to 3 is the next beat of the tone.
* A code 1 beat at beat position 1 to 3 leaves the current tone unfinished.
  Its missing beats are filled with zero samples and the tone is processed
  like any other. Counter framing counts it. The code 1 beat then starts
  tone 0 of a new symbol.

The tone index is the coefficient address of the tone.

4. Configuration words
======================

4.1 Acceptance
--------------

A configuration word (type 2) is accepted only between tones, at beat
position 0. A configuration word taken while a tone is incomplete is dropped
and counted (counter cfg_in_tone), and the beats behind it go on as if it had
not been sent. Accepted words act in stream order: a word acts after every
tone whose first beat was taken before it and before every tone whose first
beat is taken after it.

4.2 Format
----------

The opcode is in bits [63:60]. The opcodes are listed below. Bits that the
table does not name are ignored.

.. table:: Configuration opcodes

   ====== ========== ==========================================================
   Opcode Name       Fields
   ====== ========== ==========================================================
   0x0    NOP        None. The word is ignored
   0x1    REG_WRITE  [59:56] register address, [31:0] value
   0x2    COEF_WRITE [48:40] tone index, [37:32] term k (0 to 55),
                     [15:0] coefficient (Q code in [15:8], I code in [7:0])
   0x3    STATUS     [1:0] page. One status word of that page is output
   0x4    BIST_START Starts the memory BIST
   other             Dropped, flag bad_config
   ====== ========== ==========================================================

4.3 Registers
-------------

The registers written by REG_WRITE are listed below. A write to any other
address is dropped and sets flag bad_config.

.. table:: Registers

   ======= =========== ====== ==========================================================
   Address Name        Reset  Bits
   ======= =========== ====== ==========================================================
   0       CTRL        0      [0] cancel_en: tones use the canceller
   1       MASK        0x00   [7:0] active-line mask, bit i for line i
   2       FLAG_CLEAR  none   [15:0] a one clears the flag of that bit
   3       COUNT_CLEAR none   Any value clears every counter
   ======= =========== ====== ==========================================================

cancel_en is held at 0 while ready is clear (section 6.1), so the rising
edge of the registered pc_iso_en, the assertion of the registered pc_rst_n and
an accepted BIST_START all clear it, and it stays 0 until the host writes it
again. A CTRL write that sets cancel_en while ready is clear leaves it at 0 and
sets flag enable_refused.

4.4 Coefficient writes
----------------------

Coefficients are 8-bit two's complement codes in Q1.7, so code c stands for
c/128. Term k = 7i + m is the crosstalk from line j into line i, with j = m
for m < i and j = m + 1 otherwise. A COEF_WRITE replaces one term of one tone.
A tone uses every coefficient write accepted before its first beat and none
accepted after it. A COEF_WRITE with a term above 55 is dropped and sets flag
bad_config only, whatever ready. A COEF_WRITE parsed while ready is clear is
dropped, sets flag write_refused and is counted (counter write_refused).

5. Status words
===============

A STATUS word makes the block output one status word (type 2) in stream
order, after the last beat of every tone taken before the request and before
the first beat of any tone taken after it. Its content is a snapshot of the
registers in the cycle that the request is parsed, so it reflects every
configuration word and every tone ahead of it. The pages are listed below.

.. table:: Status word pages

   ==== ======== ==================================================================
   Page Bits     Content
   ==== ======== ==================================================================
   0    [0]      ready
   0    [1]      cancel_en
   0    [2]      bist_busy
   0    [3]      bist_done
   0    [4]      path of the last tone framed: 1 canceller, 0 bypass, and 0
                 before the first tone after rst_n
   0    [15:8]   mask
   0    [29:16]  bist_fail, one bit per macro (per slice in release 3.0, section 6.4)
   0    [47:32]  flags (table below)
   1    [15:0]   counter dropped_code3
   1    [31:16]  counter framing
   1    [47:32]  counter index_wrap
   1    [63:48]  counter cfg_in_tone
   2    [15:0]   counter zero_completed
   2    [31:16]  counter write_refused
   3             zero
   ==== ======== ==================================================================

Bits that the table does not name are 0. bist_busy, bist_done and bist_fail
come from the canceller and read 0 while isolation is on or pc_rst_n is
asserted. Counters are 16 bits, start at 0 after rst_n, saturate at 0xFFFF and
are cleared by COUNT_CLEAR. The flags are sticky and are cleared by
FLAG_CLEAR. They are listed below.

.. table:: Flags

   === ============== ===== ===========================================================
   Bit Name           Reset Set by
   === ============== ===== ===========================================================
   0   store_lost     1     rst_n, rising pc_iso_en, asserted pc_rst_n, a BIST start
   1   write_refused  0     a COEF_WRITE dropped because ready was clear
   2   bist_refused   0     a BIST_START dropped (ready clear, or BIST running)
   3   enable_refused 0     a CTRL write that tried to set cancel_en while ready was clear
   4   tone_zeroed    0     a tone completed with zero beats (section 6.3)
   5   framing        0     an unfinished tone completed by a code 1 beat
   6   index_wrap     0     a tone index that wrapped from 511 to 0
   7   dropped_code3  0     a code 3 beat
   8   cfg_in_tone    0     a configuration word taken inside a tone
   9   bad_config     0     an unknown opcode, register address or term
   === ============== ===== ===========================================================

6. Function
===========

6.1 Paths and ready
-------------------

ready is set when isolation is off (registered pc_iso_en low), the canceller
is out of reset (rst_n released and registered pc_rst_n high) and no BIST is
running. A tone goes to the canceller when cancel_en and ready are both set in
the cycle in which its first beat is parsed, and to the bypass otherwise. The
bypass passes z unchanged. The path changes only between tones, after every
tone on the other path has left the output, so tones always leave in input
order.

6.2 Cancellation
----------------

For each tone the canceller computes x1 = z - F z and x2 = z - F x1, where F
holds the 56 off-diagonal terms of that tone, and outputs x2. Row i of either
pass, for I and Q separately, is

   x[i] = sat16((128 z[i] - S + 64) >> 7)

where S is the sum over the row's seven terms of the complex product c v of
the coefficient code c and the operand v (z in pass 1, x1 in pass 2), with
re = cr vr - ci vi and im = cr vi + ci vr. The shift is arithmetic (towards
minus infinity), and sat16 clamps to -32768 to 32767. Term (i, j) counts only
if lines i and j are both active in the mask, so an inactive line's output
equals its input. A tone samples the mask with its first beat and keeps it for
both passes. The coefficient store holds no valid data after rst_n, after a
BIST run or after the canceller has been powered down or reset, until the host
has written every term again.

6.3 Power control
-----------------

The power sequencer drives pc_iso_en, pc_clk_en and pc_rst_n, which are
sampled on clk. The required sequences are listed below.

.. table:: Power sequences

   ========== ====================================================================
   Sequence   Steps
   ========== ====================================================================
   Power-down The host clears cancel_en and waits for the tones to drain. The
              sequencer raises pc_iso_en, then drops pc_clk_en, then asserts
              pc_rst_n, then the board removes VDD_SW
   Power-up   The board restores VDD_SW. With pc_iso_en high, the sequencer
              raises pc_clk_en, asserts pc_rst_n for at least 4 clk cycles
              with pc_clk_en high, releases it, then drops pc_iso_en. The host
              reloads the coefficients and sets cancel_en
   ========== ====================================================================

pc_clk_en must be high whenever pc_iso_en is low. While VDD_SW is on and
pc_clk_en is high, pc_iso_en may also rise and fall again without pc_rst_n:
the rising edge acts as stated below and resets the canceller but for the
memory BIST, whose run and result it leaves alone (section 6.4), the host
reloads the store and sets cancel_en, and the block runs on after the
falling edge. The rising edge of
registered pc_iso_en and the assertion of registered pc_rst_n clear
cancel_en and set flag store_lost. Every tone whose first beat has gone to the
canceller and whose last beat has not left the output is then completed on
the output with zero beats, keeping its type codes, and counted (counter
zero_completed, flag tone_zeroed). Beats already in the two output registers
leave unchanged, so at most two beats after the event carry data, and a tone
is counted if at least one of its beats is zeroed. Beats of such a tone that
are still to be taken at the input are taken and discarded. Queued coefficient
writes are lost.

A COEF_WRITE, BIST_START or cancel_en write is judged against ready in the
cycle in which it is parsed: the cycle after the edge that took it, or later
while the words and beats ahead of it wait for room. A word parsed while ready
is clear is refused, so a word taken shortly before or during isolation or
pc_rst_n may be judged on either side of the event. A STATUS word parsed in
the cycle after the edge at which pc_iso_en is sampled high or pc_rst_n is
sampled low reads ready, cancel_en and the BIST fields as after the event, and
the flags and counters as before it, so flag store_lost is not yet set in it.

6.4 Memory BIST
---------------

BIST_START runs a March C- test with a solid and a checkerboard background on
all 14 coefficient macros at once. It acts in stream order once the canceller
holds no tone, while the last two beats may still be in the output registers,
and every queued write has landed. The input stalls while it waits. Ready
clears when the BIST_START is parsed and stays clear while BIST runs, so every
word behind it sees BIST running, tones take the bypass and coefficient writes
are refused. A BIST_START while ready is clear, BIST included, is dropped and
sets flag bist_refused. A BIST_START still waiting for the drain when ready
clears is dropped and sets flag bist_refused. When the run ends,
bist_done is set and bist_fail gives one bit per macro, 1 for a failing macro.
Both hold until the next BIST_START, rst_n or pc_rst_n, and read 0 while
isolation is on, so a result read before isolation reads again after it
unless pc_rst_n was asserted in between. A run goes on through an isolation
pulse without pc_rst_n, and its result reads after the pulse. Every word parsed behind a
BIST_START reads bist_done and bist_fail as 0 until the new run ends. A run takes 10,245 clk cycles. At the
ports bist_busy reads 1 for 10,246 cycles, from the word parsed right behind
the BIST_START to the end of the run, because the status shows the start pulse
as well. The store's contents are lost, so the host reloads the coefficients
after BIST.

Release 3.0 holds the coefficients in seven macros of 1024 words, two
coefficient slices to a macro (slice m and slice m + 7 in macro m, where
slice s holds terms 4s to 4s + 3). BIST_START then tests all seven at once,
and a run takes 20,485 clk cycles, longer than one symbol, so tones take the
bypass about twice as long as in release 2.0 and bist_done rises 10,240
cycles later. bist_busy reads 1 at the ports for 20,486 cycles. bist_fail
keeps one bit per slice, and a failing macro m sets both bit m and bit m + 7.
Everything else in this section holds as stated.

7. Clocks and resets
====================

The resets are listed below with their minimum lengths. A reset shorter than
its minimum has no defined effect.

.. table:: Resets

   ========= ========================= ================ =========================================
   Reset     Clears                    Minimum low time First transfer after release
   ========= ========================= ================ =========================================
   rst_n     All clk logic in both     4 clk cycles     sym_in_ready is low during reset and
             domains, the coefficient                   rises at the third or fourth rising
             store's validity                           edge of clk after rst_n rises. The first
                                                        beat is taken at the first edge with
                                                        sym_in_ready high
   tx_rst_n  The through bus           4 txclk cycles   tb_in is sampled from the third or fourth
                                                        rising edge of txclk after tx_rst_n rises
   pc_rst_n  The canceller only        4 clk cycles,    A word taken at the first edge at which
                                       sampled low      pc_rst_n is sampled high is judged with
                                                        the canceller out of reset
   ========= ========================= ================ =========================================

rst_n and tx_rst_n are asserted asynchronously and released through two-stage
synchronizers on their own clocks. During rst_n the registered copies of the
power-control inputs read isolation on, clock off and canceller in reset,
until the first edges after release sample the pins. During rst_n, sym_out_valid is low. rst_n
does not touch the through bus and tx_rst_n touches nothing on clk. pc_rst_n
is synchronous to clk. The link logic, the bypass and the through bus keep
running while pc_rst_n is asserted. scan_mode holds every internal reset
inactive.

8. Through bus
==============

tb_in_valid and tb_in_data are registered at the west edge (stage 1) and
again at the east edge (stage 2), and stage 2 drives tb_out_valid and
tb_out_data. A word sampled at one rising edge of txclk appears on tb_out
after the next one. During tx_rst_n both stages are cleared, so tb_out_valid
and tb_out_data are 0.

9. Scan
=======

Scan_en selects shift, and scan_mode forces the canceller's clock gate on and
holds the internal resets inactive. There are 24 chains. Chains 0 to 17 lie in
the switched domain on clk, chains 18 to 21 in the always-on clk logic and
chains 22 and 23 on txclk. Each chain shifts from scan_in[n] to scan_out[n],
which carries the chain's last flop, through an isolation clamp for chains 0
to 17. scan_out is 0 whenever scan_mode is low.

In scan mode the clamps follow the pc_iso_en pin. With pc_iso_en low, VDD_SW
must be on. With it high, VDD_SW may be off, the chains of the always-on
logic (18 to 23) shift and capture, and scan_out[0] to scan_out[17] read 0.
pc_iso_en must not change while scan_mode is high, in shift or capture,
unless VDD_SW stays on, as it does in the test program's isolation-hold
screen (Sesia-VEC implementation specification, section 18.9).

From release 1.3 on, a copy of the registered pc_iso_en outside the scan
chains samples the pin on every rising edge of clk and keeps every clamp
closed while it holds isolation on. The clamps therefore close as soon as
the pin rises, and open only at the first rising edge of clk after it
falls, so after the pin falls scan_out[0] to scan_out[17] read 0 until that
edge. A low pulse on the pin between two clk edges opens no clamp. scan_mode
may fall with or without a capture edge before it, with rst_n high or low,
once a rising edge of clk has sampled the pin high. A low pulse across a
rising edge opens the clamps from that edge until the pin rises, and leaves
the copy at isolation off until a later edge samples the pin high, so
scan_mode must not fall with VDD_SW off before that edge.

In releases 1.1 and 1.2 the clamps follow the pin at once, so every pulse on
it opens the clamps for its length, and at least one capture edge (scan_en
low, one rising edge of clk) must come after the last shift edge when
scan_mode falls with VDD_SW off.

10. Performance
===============

The canceller takes one tone every T = ceil(112 / LANES) cycles, 16 cycles at
the chosen seven lanes, so 512 tones take 8,192 of the 14,687 cycles of a
symbol. The bypass takes one beat per cycle. Tone latency is counted from the
edge that takes a tone's first beat at the input to the edge at which its last
beat leaves the output, with sym_out_ready held high. It is at most 64 cycles
for every tone whose four beats are offered on consecutive cycles, including a
stream of tones sent back to back with no configuration words between them.

A source may pause inside a canceller tone. The canceller runs the first
pass of a tone in the slot that finishes the canceller tone ahead of it, so
a pause delays that slot and the tone ahead by about the pause, and the
stream loses about as many cycles as the source paused. The tone ahead
waits only as long as its own latency allows. If its four beats were
offered on consecutive cycles, the paused tone stalls in the first cycle,
from 36 cycles after the take of the tone ahead's first beat on, in which
its source offers no beat while sym_in_ready is high and the tone still
owes beats. If the tone ahead's own source paused, the paused tone stalls
in the eighth such cycle in a row. The input then takes no further word while
the canceller has a slot running or a second pass owed, the canceller
finishes the tone ahead without the paused tone, and the paused tone goes
on once the canceller is idle, a slot later. A source that pauses for one or
two cycles inside every tone still delivers 512 tones within a symbol.

To hold the latency, the input takes no further word behind a canceller
tone's first beat that will wait for its admission to the canceller: one
that may find the admission window shut when it reaches the canceller, as
when a slot runs or an owed second pass starts alone just before it, and
one behind another canceller first beat not yet admitted, which takes the
window first. While the source offers no word, the input opens behind such
a beat from cycle 8 of the running slot, from which a code 1 tone taken
behind it still meets the limit, and takes one word before the beat is
admitted. Nor does the input take a word while a STATUS word waits for room
behind the canceller tones ahead of it, or while a stalled tone waits.
sym_in_ready is then low although the input registers have room. The input
decides this from its registers, the type code at the port and whether a
word is offered, so it may hold a cycle longer than needed, and with room
for one status word or none left it holds behind any configuration word.

11. Ordering where requests meet
================================

The outcome wherever two requests can meet on one address or resource is
listed below.

.. table:: Ordering rules

   ====================================== ==================================================================
   Requests                               Outcome
   ====================================== ==================================================================
   COEF_WRITE and a tone of that index    Stream order. The tone uses the write if the write was taken
                                          before the tone's first beat, otherwise not
   Two COEF_WRITEs to one term            The later one in the stream stands
   MASK or CTRL write and tones in flight Tones whose first beat came before the write keep the old value.
                                          A cancel_en change moves the path once the old path has drained
   BIST_START and traffic                 BIST waits until the canceller holds no tone, while the last two
                                          beats may still be in the output registers, and every queued
                                          write has landed. Later tones take the bypass until BIST ends
   COEF_WRITE during BIST                 Refused (write_refused)
   STATUS and tone beats                  The status word leaves after every tone ahead of it and before
                                          every tone behind it
   Isolation or pc_rst_n and tones in     Those tones are completed with zero beats (section 6.3). Later
   flight                                 tones take the bypass
   Isolation or pc_rst_n and a word       Judged against ready when the word is parsed (section 6.3).
                                          Accepted writes still in the queue are lost
   rst_n and anything                     Everything on clk is cleared and the coefficient store becomes
                                          invalid. The through bus is untouched
   Configuration word inside a tone       Dropped and counted (cfg_in_tone). The tone's beats go on
   ====================================== ==================================================================
