// ----------------------------------------------------------------------------
// miter.sv - write queue against its mark mutant, same inputs
// ----------------------------------------------------------------------------
module miter (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic        beat_first,
  input logic [8:0]  beat_tone,
  input logic        wr_valid,
  input logic [8:0]  wr_tone,
  input logic [5:0]  wr_term,
  input logic [15:0] wr_data,
  input logic        bist_start,
  input logic        bist_busy,
  input logic        bist_busy_next,
  input logic        access_allow,
  input logic        out_room,
  input logic        out_tag,
  input logic        out_empty,
  input logic        accum_busy,
  input logic        first_coming,
  input logic        tone_stall
);
  // original
  logic [3:0] a_level; logic a_mark, a_rd_ok, a_rd_go, a_idle, a_room, a_fire, a_admit;
  logic [8:0] a_rd_tone, a_head_tone; logic [5:0] a_head_term; logic [15:0] a_head_data;
  logic [3:0] a_load; logic a_shift, a_ss, a_sp1, a_se, a_ep1, a_alloc, a_sidle, a_shut, a_waiting, a_alone, a_wait;
  // mutant
  logic [3:0] b_level; logic b_mark, b_rd_ok, b_rd_go, b_idle, b_room, b_fire, b_admit;
  logic [8:0] b_rd_tone, b_head_tone; logic [5:0] b_head_term; logic [15:0] b_head_data;
  logic [3:0] b_load; logic b_shift, b_ss, b_sp1, b_se, b_ep1, b_alloc, b_sidle, b_shut, b_waiting, b_alone, b_wait;

  slot_sched #(.LANES(7)) a_sched (
    .clk, .rst_n, .beat_valid, .beat_first, .beat_tone, .beat_admit(a_admit), .window_shut(a_shut),
    .pass2_waiting(a_waiting), .pass2_alone(a_alone), .stall_wait(a_wait), .first_coming, .tone_stall, .beat_load(a_load),
    .wr_valid, .wq_level(a_level), .rd_ok(a_rd_ok), .tone_mark(a_mark), .rd_go(a_rd_go),
    .rd_tone(a_rd_tone), .shift(a_shift), .bist_start, .bist_busy, .store_idle(a_idle),
    .slot_start(a_ss), .start_pass1(a_sp1), .slot_end(a_se), .end_pass1(a_ep1),
    .out_room, .out_tag, .out_empty, .out_alloc(a_alloc), .accum_busy, .idle(a_sidle),
    .cycle_sel(), .upper_lanes(), .lower_valid(), .lower_start(), .lower_end(), .lower_row(),
    .upper_valid(), .upper_end(), .row_tag());
  write_queue #(.DEPTH(8)) a_queue (
    .clk, .rst_n, .bist_rst_n(rst_n), .wr_valid, .wr_tone, .wr_term, .wr_data, .wr_room(a_room), .level(a_level),
    .tone_mark(a_mark), .mark_tone(beat_tone), .rd_ok(a_rd_ok), .rd_go(a_rd_go),
    .access_allow, .bist_busy_next, .idle(a_idle), .write_fire(a_fire),
    .head_tone(a_head_tone), .head_term(a_head_term), .head_data(a_head_data));

  slot_sched #(.LANES(7)) b_sched (
    .clk, .rst_n, .beat_valid, .beat_first, .beat_tone, .beat_admit(b_admit), .window_shut(b_shut),
    .pass2_waiting(b_waiting), .pass2_alone(b_alone), .stall_wait(b_wait), .first_coming, .tone_stall, .beat_load(b_load),
    .wr_valid, .wq_level(b_level), .rd_ok(b_rd_ok), .tone_mark(b_mark), .rd_go(b_rd_go),
    .rd_tone(b_rd_tone), .shift(b_shift), .bist_start, .bist_busy, .store_idle(b_idle),
    .slot_start(b_ss), .start_pass1(b_sp1), .slot_end(b_se), .end_pass1(b_ep1),
    .out_room, .out_tag, .out_empty, .out_alloc(b_alloc), .accum_busy, .idle(b_sidle),
    .cycle_sel(), .upper_lanes(), .lower_valid(), .lower_start(), .lower_end(), .lower_row(),
    .upper_valid(), .upper_end(), .row_tag());
  write_queue_mutant #(.DEPTH(8)) b_queue (
    .clk, .rst_n, .bist_rst_n(rst_n), .wr_valid, .wr_tone, .wr_term, .wr_data, .wr_room(b_room), .level(b_level),
    .tone_mark(b_mark), .mark_tone(beat_tone), .rd_ok(b_rd_ok), .rd_go(b_rd_go),
    .access_allow, .bist_busy_next, .idle(b_idle), .write_fire(b_fire),
    .head_tone(b_head_tone), .head_term(b_head_term), .head_data(b_head_data));

  // start in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // band rule of canceller_feed: a first beat is presented only with beat_admit
`ifndef NO_ADMIT_RULE
  always_comb assume (!(beat_valid && beat_first) || a_admit);
`endif
  // feed: one item at a time, a write only with wr_room
  always_comb assume (!(beat_valid && wr_valid));
  always_comb assume (!wr_valid || a_room);

  // outputs equal
  always_comb if (started) begin
    assert (a_admit == b_admit);
    assert (a_shut == b_shut);
    assert (a_waiting == b_waiting);
    assert (a_alone == b_alone);
    assert (a_wait == b_wait);
    assert (a_load == b_load);
    assert (a_mark == b_mark);
    assert (a_rd_ok == b_rd_ok);
    assert (a_rd_go == b_rd_go);
    assert (a_rd_tone == b_rd_tone);
    assert (a_level == b_level);
    assert (a_room == b_room);
    assert (a_idle == b_idle);
    assert (a_fire == b_fire);
    assert (a_head_tone == b_head_tone);
    assert (a_head_term == b_head_term);
    assert (a_head_data == b_head_data);
    assert (a_shift == b_shift);
    assert (a_ss == b_ss);
    assert (a_alloc == b_alloc);
    assert (a_sidle == b_sidle);
  end

  // the mutated choice is never taken: no new mark while one is pending
`ifndef NO_INVARIANT
  always_comb if (started) assert (!(a_mark && (a_queue.mark_pop ? a_queue.mark_valid_q[1] : a_queue.mark_valid_q[0])));
  always_comb if (started) assert (!a_queue.mark_valid_q[1]);
`endif
endmodule
