// ----------------------------------------------------------------------------
// coef_bank.sv - one coefficient macro with its word registers
// ----------------------------------------------------------------------------
module coef_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  address,
  input  logic [15:0] write_term,
  input  logic [3:0]  write_slot,

  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_address,
  input  logic        bist_data_even,
  input  logic        bist_data_odd,

  input  logic        shift,
  output logic [63:0] capture,
  output logic [63:0] pass2,

  input  logic        compare_enable,
  input  logic        expect_even,
  input  logic        expect_odd,
  output logic        mismatch
);

  // Macro pins from narrow nets
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] bist_write_data;
  logic [63:0] read_data;

  assign write_data      = {4{write_term}};
  assign write_mask      = {{16{write_slot[3]}}, {16{write_slot[2]}}, {16{write_slot[1]}}, {16{write_slot[0]}}};
  assign bist_write_data = {32{bist_data_odd, bist_data_even}};

  sram_512x64 u_sram (
    .clk               (clk),
    .mem_enable        (mem_enable),
    .write_enable      (write_enable),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data),
    .write_mask        (write_mask),
    .read_data         (read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_write_mask   ({64{1'b1}})
  );

  // Read issued in the last cycle
  logic read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else if (bist_enable) begin
      read_q <= bist_mem_enable & bist_read_enable;
    end else begin
      read_q <= mem_enable & read_enable;
    end
  end

  // Capture and pass-2 words
  // A_DOUT arrives late in the cycle, so it feeds capture_q and nothing else.
  logic [63:0] capture_q;
  logic [63:0] pass2_q;

  always_ff @(posedge clk) begin
    if (read_q) begin
      capture_q <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      pass2_q <= capture_q;
    end
  end

  assign capture = capture_q;
  assign pass2   = pass2_q;

  // BIST compare
  logic [63:0] expected;
  logic        mismatch_q;

  assign expected = {32{expect_odd, expect_even}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= 1'b0;
    end else begin
      mismatch_q <= compare_enable & (|(capture_q ^ expected));
    end
  end

  assign mismatch = mismatch_q;

endmodule
