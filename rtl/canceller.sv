// ----------------------------------------------------------------------------
// canceller.sv - two-pass crosstalk canceller datapath
// ----------------------------------------------------------------------------
module canceller #(
  parameter int LANES       = 7,
  parameter int SCAN_CHAINS = 18
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  output logic                   beat_admit,
  input  logic                   beat_valid,
  input  logic                   beat_first,
  input  logic [63:0]            beat_data,
  input  logic [8:0]             beat_tone,
  input  logic [7:0]             beat_mask,

  output logic                   wr_room,
  input  logic                   wr_valid,
  input  logic [8:0]             wr_tone,
  input  logic [5:0]             wr_term,
  input  logic [15:0]            wr_data,

  input  logic                   bist_start,
  output logic                   bist_busy,
  output logic                   bist_done,
  output logic [13:0]            bist_fail,

  output logic                   out_valid,
  output logic [63:0]            out_data,
  input  logic                   out_ready,
  output logic                   idle
);

  localparam int SLOT = (111 + LANES) / LANES;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Nets
  // ==========================================================================
  logic [3:0]          wq_level;
  logic                tone_mark;
  logic                rd_ok;
  logic                rd_go;
  logic [8:0]          rd_tone;
  logic                shift;
  logic [895:0]        coef_p1;
  logic [895:0]        coef_p2;
  logic                store_idle;

  logic [3:0]          beat_load;
  logic                slot_start;
  logic                start_pass1;
  logic                slot_end;
  logic                end_pass1;

  logic                out_room;
  logic                out_tag;
  logic                out_empty;
  logic                out_alloc;
  logic                accum_busy;

  logic [SLOT-1:0]     cycle_sel;
  logic [LANES-1:0]    upper_lanes;
  logic                lower_valid;
  logic                lower_start;
  logic                lower_end;
  logic [3:0]          lower_row;
  logic                upper_valid;
  logic                upper_end;
  logic                row_tag;

  logic [255:0]        z_pass1;
  logic [255:0]        z_pass2;
  logic [255:0]        x1_read;
  logic [55:0]         term_on_pass1;
  logic [55:0]         term_on_pass2;

  logic [LANES*16-1:0] lane_coef;
  logic [LANES*32-1:0] lane_x;
  logic [31:0]         z_lower;
  logic [31:0]         z_upper;
  logic [LANES*25-1:0] product_re;
  logic [LANES*25-1:0] product_im;

  logic [1:0]          finish_valid;
  logic [7:0]          finish_row;
  logic [1:0]          finish_tag;
  logic [53:0]         finish_re;
  logic [53:0]         finish_im;
  logic [63:0]         finish_z;
  logic [63:0]         finish_x;

  // ==========================================================================
  // Coefficient store
  // ==========================================================================
  coef_store u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_room    (wr_room),
    .wr_valid   (wr_valid),
    .wr_tone    (wr_tone),
    .wr_term    (wr_term),
    .wr_data    (wr_data),
    .wq_level   (wq_level),
    .tone_mark  (tone_mark),
    .mark_tone  (beat_tone),
    .rd_ok      (rd_ok),
    .rd_go      (rd_go),
    .rd_tone    (rd_tone),
    .shift      (shift),
    .coef_p1    (coef_p1),
    .coef_p2    (coef_p2),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .store_idle (store_idle)
  );

  // ==========================================================================
  // S0 schedule
  // ==========================================================================
  slot_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_tone   (beat_tone),
    .beat_admit  (beat_admit),
    .beat_load   (beat_load),
    .wr_valid    (wr_valid),
    .wq_level    (wq_level),
    .rd_ok       (rd_ok),
    .tone_mark   (tone_mark),
    .rd_go       (rd_go),
    .rd_tone     (rd_tone),
    .shift       (shift),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .store_idle  (store_idle),
    .slot_start  (slot_start),
    .start_pass1 (start_pass1),
    .slot_end    (slot_end),
    .end_pass1   (end_pass1),
    .out_room    (out_room),
    .out_tag     (out_tag),
    .out_empty   (out_empty),
    .out_alloc   (out_alloc),
    .accum_busy  (accum_busy),
    .idle        (idle),
    .cycle_sel   (cycle_sel),
    .upper_lanes (upper_lanes),
    .lower_valid (lower_valid),
    .lower_start (lower_start),
    .lower_end   (lower_end),
    .lower_row   (lower_row),
    .upper_valid (upper_valid),
    .upper_end   (upper_end),
    .row_tag     (row_tag)
  );

  // ==========================================================================
  // Operand registers
  // ==========================================================================
  tone_regs u_tones (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_load     (beat_load),
    .beat_data     (beat_data),
    .beat_mask     (beat_mask),
    .slot_start    (slot_start),
    .start_pass1   (start_pass1),
    .slot_end      (slot_end),
    .end_pass1     (end_pass1),
    .row_valid     (finish_valid),
    .row_index     (finish_row),
    .row_value     (finish_x),
    .z_pass1       (z_pass1),
    .z_pass2       (z_pass2),
    .x1_read       (x1_read),
    .term_on_pass1 (term_on_pass1),
    .term_on_pass2 (term_on_pass2)
  );

  // ==========================================================================
  // S1 operand select
  // ==========================================================================
  operand_sel #(
    .LANES (LANES)
  ) u_select (
    .clk           (clk),
    .cycle_sel     (cycle_sel),
    .z_pass1       (z_pass1),
    .z_pass2       (z_pass2),
    .x1_read       (x1_read),
    .coef_pass1    (coef_p1),
    .coef_pass2    (coef_p2),
    .term_on_pass1 (term_on_pass1),
    .term_on_pass2 (term_on_pass2),
    .lane_coef     (lane_coef),
    .lane_x        (lane_x),
    .z_lower       (z_lower),
    .z_upper       (z_upper)
  );

  // ==========================================================================
  // S2 lanes
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk        (clk),
      .coef       (lane_coef[16*lane +: 16]),
      .x          (lane_x[32*lane +: 32]),
      .product_re (product_re[25*lane +: 25]),
      .product_im (product_im[25*lane +: 25])
    );
  end

  // ==========================================================================
  // S3 and S4 row sums
  // ==========================================================================
  row_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk          (clk),
    .rst_n        (rst_n),
    .product_re   (product_re),
    .product_im   (product_im),
    .z_lower      (z_lower),
    .z_upper      (z_upper),
    .upper_lanes  (upper_lanes),
    .lower_valid  (lower_valid),
    .lower_start  (lower_start),
    .lower_end    (lower_end),
    .lower_row    (lower_row),
    .upper_valid  (upper_valid),
    .upper_end    (upper_end),
    .row_tag      (row_tag),
    .finish_valid (finish_valid),
    .finish_row   (finish_row),
    .finish_tag   (finish_tag),
    .finish_re    (finish_re),
    .finish_im    (finish_im),
    .finish_z     (finish_z),
    .busy         (accum_busy)
  );

  // ==========================================================================
  // S5 row finish
  // ==========================================================================
  row_finish u_finish_first (
    .sum_re (finish_re[26:0]),
    .sum_im (finish_im[26:0]),
    .z      (finish_z[31:0]),
    .x      (finish_x[31:0])
  );

  // Two rows end in one cycle only at eight lanes. Below that the second unit
  // sees constant zero inputs and synthesis removes it.
  row_finish u_finish_second (
    .sum_re (finish_re[53:27]),
    .sum_im (finish_im[53:27]),
    .z      (finish_z[63:32]),
    .x      (finish_x[63:32])
  );

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  out_buf u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .alloc     (out_alloc),
    .alloc_tag (out_tag),
    .room      (out_room),
    .empty     (out_empty),
    .row_valid (finish_valid),
    .row_index (finish_row),
    .row_tag   (finish_tag),
    .row_value (finish_x),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

endmodule
