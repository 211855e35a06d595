// ----------------------------------------------------------------------------
// row_accum.sv - segmented row sums and the accumulate loop
// ----------------------------------------------------------------------------
module row_accum #(
  parameter  int LANES = 7,
  localparam int SLOT  = (111 + LANES) / LANES
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [LANES*25-1:0] product_re,
  input  logic [LANES*25-1:0] product_im,
  input  logic [31:0]         z_lower,
  input  logic                lower_valid,
  input  logic                lower_end,
  input  logic [3:0]          lower_row,
  input  logic                row_tag,

  // Unused at seven lanes, where every row fills exactly one cycle
  // verilator lint_off UNUSEDSIGNAL
  input  logic                lower_start,
  input  logic [31:0]         z_upper,
  input  logic [LANES-1:0]    upper_lanes,
  input  logic                upper_valid,
  input  logic                upper_end,
  // verilator lint_on UNUSEDSIGNAL

  output logic [1:0]          finish_valid,
  output logic [7:0]          finish_row,
  output logic [1:0]          finish_tag,
  output logic [53:0]         finish_re,
  output logic [53:0]         finish_im,
  output logic [63:0]         finish_z,
  output logic                busy
);

  // Lanes that some slot cycle puts into the upper row
  function automatic logic [LANES-1:0] upper_capable();
    logic [LANES-1:0] lanes;
    int position;
    lanes = '0;
    for (int cycle = 0; cycle < SLOT; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        position = LANES * cycle + lane;
        if (position < 112 && position / 7 > (LANES * cycle) / 7) begin
          lanes[lane] = 1'b1;
        end
      end
    end
    return lanes;
  endfunction

  localparam logic [LANES-1:0] UPPER_LANES = upper_capable();
  localparam bit               SPLIT       = (LANES % 7 != 0);
  localparam bit               TWO_ENDS    = (LANES >= 8);

  // ==========================================================================
  // S3 segmented sum
  // ==========================================================================
  logic [31:0]        z_lower_s2;
  logic signed [26:0] lower_sum_re;
  logic signed [26:0] lower_sum_im;

  always_ff @(posedge clk) begin
    z_lower_s2 <= z_lower;
  end

  always_comb begin
    lower_sum_re = '0;
    lower_sum_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!(UPPER_LANES[lane] && upper_lanes[lane])) begin
        lower_sum_re = lower_sum_re + 27'(signed'(product_re[25*lane +: 25]));
        lower_sum_im = lower_sum_im + 27'(signed'(product_im[25*lane +: 25]));
      end
    end
  end

  logic signed [26:0] lower_re_s3;
  logic signed [26:0] lower_im_s3;
  logic [31:0]        z_lower_s3;
  logic               lower_valid_s3;
  logic               lower_end_s3;
  logic [3:0]         lower_row_s3;
  logic               row_tag_s3;

  always_ff @(posedge clk) begin
    lower_re_s3 <= lower_sum_re;
    lower_im_s3 <= lower_sum_im;
    z_lower_s3  <= z_lower_s2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_valid_s3 <= 1'b0;
      lower_end_s3   <= 1'b0;
      lower_row_s3   <= 4'd0;
      row_tag_s3     <= 1'b0;
    end else begin
      lower_valid_s3 <= lower_valid;
      lower_end_s3   <= lower_end;
      lower_row_s3   <= lower_row;
      row_tag_s3     <= row_tag;
    end
  end

  // ==========================================================================
  // S4 accumulate
  // ==========================================================================
  logic signed [26:0] lower_total_re;
  logic signed [26:0] lower_total_im;
  logic [31:0]        lower_z;
  logic               first_valid;
  logic [3:0]         first_row;
  logic               first_tag;
  logic signed [26:0] first_re;
  logic signed [26:0] first_im;
  logic [31:0]        first_z;
  logic               second_valid;
  logic [3:0]         second_row;
  logic               second_tag;
  logic signed [26:0] second_re;
  logic signed [26:0] second_im;
  logic [31:0]        second_z;
  logic               upper_busy;

  if (SPLIT) begin : g_split
    logic signed [26:0] upper_sum_re;
    logic signed [26:0] upper_sum_im;
    logic signed [26:0] upper_re_s3;
    logic signed [26:0] upper_im_s3;
    logic [31:0]        z_upper_s2;
    logic [31:0]        z_upper_s3;
    logic               lower_start_s3;
    logic               upper_valid_s3;
    logic               upper_end_s3;
    logic signed [26:0] open_re;
    logic signed [26:0] open_im;
    logic [31:0]        open_z;

    always_comb begin
      upper_sum_re = '0;
      upper_sum_im = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (UPPER_LANES[lane] && upper_lanes[lane]) begin
          upper_sum_re = upper_sum_re + 27'(signed'(product_re[25*lane +: 25]));
          upper_sum_im = upper_sum_im + 27'(signed'(product_im[25*lane +: 25]));
        end
      end
    end

    always_ff @(posedge clk) begin
      z_upper_s2  <= z_upper;
      z_upper_s3  <= z_upper_s2;
      upper_re_s3 <= upper_sum_re;
      upper_im_s3 <= upper_sum_im;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lower_start_s3 <= 1'b0;
        upper_valid_s3 <= 1'b0;
        upper_end_s3   <= 1'b0;
      end else begin
        lower_start_s3 <= lower_start;
        upper_valid_s3 <= upper_valid;
        upper_end_s3   <= upper_end;
      end
    end

    // The only adder inside the loop
    assign lower_total_re = (lower_start_s3 ? 27'sd0 : open_re) + lower_re_s3;
    assign lower_total_im = (lower_start_s3 ? 27'sd0 : open_im) + lower_im_s3;
    assign lower_z        = lower_start_s3 ? z_lower_s3 : open_z;

    // A row left open goes on in the next cycle's lower segment
    always_ff @(posedge clk) begin
      if (lower_valid_s3 && !lower_end_s3) begin
        open_re <= lower_total_re;
        open_im <= lower_total_im;
        open_z  <= lower_z;
      end else if (upper_valid_s3 && !upper_end_s3) begin
        open_re <= upper_re_s3;
        open_im <= upper_im_s3;
        open_z  <= z_upper_s3;
      end
    end

    if (TWO_ENDS) begin : g_second
      always_ff @(posedge clk) begin
        second_re <= upper_re_s3;
        second_im <= upper_im_s3;
        second_z  <= z_upper_s3;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          second_valid <= 1'b0;
          second_row   <= 4'd0;
          second_tag   <= 1'b0;
        end else begin
          second_valid <= upper_valid_s3 & upper_end_s3;
          second_row   <= lower_row_s3 + 4'd1;
          second_tag   <= row_tag_s3;
        end
      end
    end else begin : g_one_end
      assign second_valid = 1'b0;
      assign second_row   = 4'd0;
      assign second_tag   = 1'b0;
      assign second_re    = '0;
      assign second_im    = '0;
      assign second_z     = '0;
    end

    assign upper_busy = upper_valid_s3;
  end else begin : g_whole
    // lower_start and lower_end hold for every row, so nothing stays open
    assign lower_total_re = lower_re_s3;
    assign lower_total_im = lower_im_s3;
    assign lower_z        = z_lower_s3;
    assign second_valid   = 1'b0;
    assign second_row     = 4'd0;
    assign second_tag     = 1'b0;
    assign second_re      = '0;
    assign second_im      = '0;
    assign second_z       = '0;
    assign upper_busy     = 1'b0;
  end

  always_ff @(posedge clk) begin
    first_re <= lower_total_re;
    first_im <= lower_total_im;
    first_z  <= lower_z;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_row   <= 4'd0;
      first_tag   <= 1'b0;
    end else begin
      first_valid <= lower_valid_s3 & lower_end_s3;
      first_row   <= lower_row_s3;
      first_tag   <= row_tag_s3;
    end
  end

  assign finish_valid = {second_valid, first_valid};
  assign finish_row   = {second_row, first_row};
  assign finish_tag   = {second_tag, first_tag};
  assign finish_re    = {second_re, first_re};
  assign finish_im    = {second_im, first_im};
  assign finish_z     = {second_z, first_z};

  assign busy = lower_valid_s3 | upper_busy | first_valid | second_valid;

endmodule
