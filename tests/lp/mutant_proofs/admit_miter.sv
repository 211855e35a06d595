// ----------------------------------------------------------------------------
// admit_miter.sv - admission mutant's scheduler and feed beside the real ones
// ----------------------------------------------------------------------------
module admit_miter (
  input logic         clk,
  input logic         txclk,
  input logic         rst_n,
  input logic         tx_rst_n,
  input logic         sym_in_valid,
  input logic [1:0]   sym_in_type,
  input logic [63:0]  sym_in_data,
  input logic         sym_out_ready,
  input logic         tb_in_valid,
  input logic [255:0] tb_in_data,
  input logic         pc_iso_en,
  input logic         pc_clk_en,
  input logic         pc_rst_n,
  input logic         scan_en,
  input logic         scan_mode,
  input logic [23:0]  scan_in
);

  sesia_vec dut (
    .clk, .txclk, .rst_n, .tx_rst_n, .sym_in_valid, .sym_in_ready(), .sym_in_type, .sym_in_data,
    .sym_out_valid(), .sym_out_ready, .sym_out_type(), .sym_out_data(), .tb_in_valid, .tb_in_data,
    .tb_out_valid(), .tb_out_data(), .pc_iso_en, .pc_clk_en, .pc_rst_n, .scan_en, .scan_mode, .scan_in,
    .scan_out());

  // ==========================================================================
  // Environment
  // ==========================================================================
  // Each step is one clk cycle. clk read as data is held low, so that the
  // latches of the clock gates pass their enables, as in the low phase.
  always_comb assume (!scan_mode && !scan_en && !clk);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb if (!started) assume (!rst_n);

  // Power sequence: pc_clk_en is high whenever pc_iso_en is low
  always_comb assume (pc_iso_en || pc_clk_en);

  // ==========================================================================
  // Mutant scheduler on the canceller's nets
  // ==========================================================================
  logic        b_admit;
  logic        b_window_shut;
  logic        b_pass2_waiting;
  logic        b_pass2_alone;
  logic        b_stall_wait;
  logic [3:0]  b_load;
  logic        b_mark;
  logic        b_rd_go;
  logic [8:0]  b_rd_tone;
  logic        b_shift;
  logic        b_slot_start;
  logic        b_start_pass1;
  logic        b_slot_end;
  logic        b_end_pass1;
  logic        b_alloc;
  logic        b_idle;
  logic [15:0] b_cycle_sel;
  logic [6:0]  b_upper_lanes;
  logic        b_lower_valid;
  logic        b_lower_start;
  logic        b_lower_end;
  logic [3:0]  b_lower_row;
  logic        b_upper_valid;
  logic        b_upper_end;
  logic        b_row_tag;

  slot_sched_mutant #(
    .LANES (7)
  ) b_sched (
    .clk         (dut.canceller_clk),
    .rst_n       (dut.canceller_rst_n),
    .beat_valid  (dut.u_canceller.beat_valid),
    .beat_first  (dut.u_canceller.beat_first),
    .beat_tone   (dut.u_canceller.beat_tone),
    .beat_admit  (b_admit),
    .window_shut (b_window_shut),
    .pass2_waiting (b_pass2_waiting),
    .pass2_alone (b_pass2_alone),
    .stall_wait  (b_stall_wait),
    .first_coming (dut.u_canceller.first_coming),
    .tone_stall  (dut.u_canceller.tone_stall),
    .beat_load   (b_load),
    .wr_valid    (dut.u_canceller.wr_valid),
    .wq_level    (dut.u_canceller.wq_level),
    .rd_ok       (dut.u_canceller.rd_ok),
    .tone_mark   (b_mark),
    .rd_go       (b_rd_go),
    .rd_tone     (b_rd_tone),
    .shift       (b_shift),
    .bist_start  (dut.u_canceller.bist_start),
    .bist_busy   (dut.u_canceller.bist_busy),
    .store_idle  (dut.u_canceller.store_idle),
    .slot_start  (b_slot_start),
    .start_pass1 (b_start_pass1),
    .slot_end    (b_slot_end),
    .end_pass1   (b_end_pass1),
    .out_room    (dut.u_canceller.out_room),
    .out_tag     (dut.u_canceller.out_tag),
    .out_empty   (dut.u_canceller.out_empty),
    .out_alloc   (b_alloc),
    .accum_busy  (dut.u_canceller.accum_busy),
    .idle        (b_idle),
    .cycle_sel   (b_cycle_sel),
    .upper_lanes (b_upper_lanes),
    .lower_valid (b_lower_valid),
    .lower_start (b_lower_start),
    .lower_end   (b_lower_end),
    .lower_row   (b_lower_row),
    .upper_valid (b_upper_valid),
    .upper_end   (b_upper_end),
    .row_tag     (b_row_tag)
  );

  // ==========================================================================
  // Second feed, taking the mutant's admission through its own clamp
  // ==========================================================================
  // beat_admit has no other load in the design
  logic        b_admit_clamped;
  logic        b_free;
  logic        b_empty;
  logic        b_first_held;
  logic        b_beat_valid;
  logic        b_beat_first;
  logic [63:0] b_beat_data;
  logic [8:0]  b_beat_tone;
  logic [7:0]  b_beat_mask;
  logic        b_wr_valid;
  logic [8:0]  b_wr_tone;
  logic [5:0]  b_wr_term;
  logic [15:0] b_wr_data;

  iso_clamp b_clamp (
    .signal  (b_admit),
    .iso_n   (dut.iso_n),
    .clamped (b_admit_clamped)
  );

  canceller_feed b_feed (
    .clk        (clk),
    .rst_n      (dut.band_rst_n),
    .flush      (~dut.power_on),
    .capture    (dut.head_valid),
    .load       (dut.feed_load),
    .load_write (dut.feed_write),
    .load_first (dut.feed_first),
    .load_data  (dut.feed_data),
    .load_tone  (dut.feed_tone),
    .load_mask  (dut.mask),
    .free       (b_free),
    .empty      (b_empty),
    .first_held (b_first_held),
    .beat_admit (b_admit_clamped),
    .wr_room    (dut.wr_room),
    .beat_valid (b_beat_valid),
    .beat_first (b_beat_first),
    .beat_data  (b_beat_data),
    .beat_tone  (b_beat_tone),
    .beat_mask  (b_beat_mask),
    .wr_valid   (b_wr_valid),
    .wr_tone    (b_wr_tone),
    .wr_term    (b_wr_term),
    .wr_data    (b_wr_data)
  );

  // Both feeds start from one state
  always_comb if (!started) begin
    assume (b_feed.data_q == dut.u_canceller_feed.data_q);
    assume (b_feed.tone_q == dut.u_canceller_feed.tone_q);
    assume (b_feed.mask_q == dut.u_canceller_feed.mask_q);
  end

  // ==========================================================================
  // Outputs equal
  // ==========================================================================
  always_comb if (started) begin
    assert (b_window_shut == dut.u_canceller.window_shut);
    assert (b_pass2_waiting == dut.u_canceller.pass2_waiting);
    assert (b_pass2_alone == dut.u_canceller.pass2_alone);
    assert (b_stall_wait == dut.u_canceller.stall_wait);
    assert (b_load == dut.u_canceller.beat_load);
    assert (b_mark == dut.u_canceller.tone_mark);
    assert (b_rd_go == dut.u_canceller.rd_go);
    assert (b_rd_tone == dut.u_canceller.rd_tone);
    assert (b_shift == dut.u_canceller.shift);
    assert (b_slot_start == dut.u_canceller.slot_start);
    assert (b_start_pass1 == dut.u_canceller.start_pass1);
    assert (b_slot_end == dut.u_canceller.slot_end);
    assert (b_end_pass1 == dut.u_canceller.end_pass1);
    assert (b_alloc == dut.u_canceller.out_alloc);
    assert (b_idle == dut.u_canceller.idle);
    assert (b_cycle_sel == dut.u_canceller.cycle_sel);
    assert (b_upper_lanes == dut.u_canceller.upper_lanes);
    assert (b_lower_valid == dut.u_canceller.lower_valid);
    assert (b_lower_start == dut.u_canceller.lower_start);
    assert (b_lower_end == dut.u_canceller.lower_end);
    assert (b_lower_row == dut.u_canceller.lower_row);
    assert (b_upper_valid == dut.u_canceller.upper_valid);
    assert (b_upper_end == dut.u_canceller.upper_end);
    assert (b_row_tag == dut.u_canceller.row_tag);

    assert (b_free == dut.feed_free);
    assert (b_empty == dut.feed_empty);
    assert (b_first_held == dut.first_coming);
    assert (b_beat_valid == dut.feed_beat_valid);
    assert (b_beat_first == dut.feed_beat_first);
    assert (b_beat_data == dut.feed_beat_data);
    assert (b_beat_tone == dut.feed_beat_tone);
    assert (b_beat_mask == dut.feed_beat_mask);
    assert (b_wr_valid == dut.feed_wr_valid);
    assert (b_wr_tone == dut.feed_wr_tone);
    assert (b_wr_term == dut.feed_wr_term);
    assert (b_wr_data == dut.feed_wr_data);
  end

  // ==========================================================================
  // Reached states
  // ==========================================================================
`ifdef COVER
  always_comb cover (started && dut.iso_n && b_admit != dut.u_canceller.beat_admit);
  always_comb cover (started && dut.feed_beat_valid && dut.feed_beat_first);
`endif

endmodule
