// ----------------------------------------------------------------------------
// first_valid_miter.sv - mutant 20's accumulator and its row readers
// ----------------------------------------------------------------------------
module first_valid_miter (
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

  // Power sequence: pc_clk_en rises only while pc_rst_n is held low
  logic clk_en_last;
  logic rst_last;

  always_ff @(posedge clk) begin
    clk_en_last <= pc_clk_en;
    rst_last    <= pc_rst_n;
  end

`ifndef FREE_CLOCK
  always_comb if (started && pc_clk_en && !clk_en_last) assume (!pc_rst_n && !rst_last);
`endif

  // ==========================================================================
  // Mutant accumulator on the canceller's nets
  // ==========================================================================
  logic [1:0]  b_valid;
  logic [7:0]  b_row;
  logic [1:0]  b_tag;
  logic [53:0] b_re;
  logic [53:0] b_im;
  logic [63:0] b_z;
  logic        b_busy;
  logic [63:0] b_x;

  row_accum_mutant #(
    .LANES (7)
  ) b_accum (
    .clk          (dut.canceller_clk),
    .rst_n        (dut.canceller_rst_n),
    .product_re   (dut.u_canceller.product_re),
    .product_im   (dut.u_canceller.product_im),
    .z_lower      (dut.u_canceller.z_lower),
    .lower_valid  (dut.u_canceller.lower_valid),
    .lower_start  (dut.u_canceller.lower_start),
    .lower_end    (dut.u_canceller.lower_end),
    .lower_row    (dut.u_canceller.lower_row),
    .row_tag      (dut.u_canceller.row_tag),
    .z_upper      (dut.u_canceller.z_upper),
    .upper_lanes  (dut.u_canceller.upper_lanes),
    .upper_valid  (dut.u_canceller.upper_valid),
    .upper_end    (dut.u_canceller.upper_end),
    .finish_valid (b_valid),
    .finish_row   (b_row),
    .finish_tag   (b_tag),
    .finish_re    (b_re),
    .finish_im    (b_im),
    .finish_z     (b_z),
    .busy         (b_busy)
  );

  row_finish b_finish_first (
    .sum_re (b_re[26:0]),
    .sum_im (b_im[26:0]),
    .z      (b_z[31:0]),
    .x      (b_x[31:0])
  );

  row_finish b_finish_second (
    .sum_re (b_re[53:27]),
    .sum_im (b_im[53:27]),
    .z      (b_z[63:32]),
    .x      (b_x[63:32])
  );

  // ==========================================================================
  // Operand registers taking the mutant's rows
  // ==========================================================================
  logic [255:0] b_z_pass1;
  logic [255:0] b_z_pass2;
  logic [255:0] b_x1_read;
  logic [55:0]  b_term_on_pass1;
  logic [55:0]  b_term_on_pass2;

  tone_regs b_tones (
    .clk           (dut.canceller_clk),
    .rst_n         (dut.canceller_rst_n),
    .test_enable   (scan_en),
    .beat_load     (dut.u_canceller.beat_load),
    .beat_data     (dut.u_canceller.beat_data),
    .beat_mask     (dut.u_canceller.beat_mask),
    .slot_start    (dut.u_canceller.slot_start),
    .start_pass1   (dut.u_canceller.start_pass1),
    .slot_end      (dut.u_canceller.slot_end),
    .end_pass1     (dut.u_canceller.end_pass1),
    .row_valid     (b_valid),
    .row_index     (b_row),
    .row_value     (b_x),
    .z_pass1       (b_z_pass1),
    .z_pass2       (b_z_pass2),
    .x1_read       (b_x1_read),
    .term_on_pass1 (b_term_on_pass1),
    .term_on_pass2 (b_term_on_pass2)
  );

  // Both start from one state
  always_comb if (!started) begin
    assume (b_tones.z_in == dut.u_canceller.u_tones.z_in);
    assume (b_tones.z_pass1 == dut.u_canceller.u_tones.z_pass1);
    assume (b_tones.z_pass2 == dut.u_canceller.u_tones.z_pass2);
    assume (b_tones.x1_write == dut.u_canceller.u_tones.x1_write);
    assume (b_tones.x1_read == dut.u_canceller.u_tones.x1_read);
  end

  // ==========================================================================
  // Outputs equal
  // ==========================================================================
  // first_valid reaches two more readers: the output buffer only through
  // row_write, and the scheduler only through accum_busy into idle, whose
  // register is held in reset with the canceller. Both are compared at every
  // edge of the canceller's clock.
  logic edge_next;

  assign edge_next = dut.canceller_clock_enable;

  always_comb if (started) begin
    assert (b_valid[1] == dut.u_canceller.finish_valid[1]);
    assert (b_row == dut.u_canceller.finish_row);
    assert (b_tag == dut.u_canceller.finish_tag);
    assert (b_x == dut.u_canceller.finish_x);
    assert (b_z_pass1 == dut.u_canceller.z_pass1);
    assert (b_z_pass2 == dut.u_canceller.z_pass2);
    assert (b_x1_read == dut.u_canceller.x1_read);
    assert (b_term_on_pass1 == dut.u_canceller.term_on_pass1);
    assert (b_term_on_pass2 == dut.u_canceller.term_on_pass2);
    if (edge_next) begin
      assert ((b_valid[0] & b_row[3]) == (dut.u_canceller.finish_valid[0] & dut.u_canceller.finish_row[3]));
      assert (!dut.canceller_rst_n || b_busy == dut.u_canceller.accum_busy);
    end
  end

  // ==========================================================================
  // Reached states
  // ==========================================================================
  // The mutant's row is taken at a clock edge after a slot has run
`ifdef COVER
  logic slot_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (edge_next && dut.canceller_rst_n && dut.u_canceller.slot_start) begin
      slot_seen <= 1'b1;
    end
  end

  always_comb cover (started && slot_seen && edge_next && b_valid[0] != dut.u_canceller.finish_valid[0]);
`endif

endmodule
