// ----------------------------------------------------------------------------
// scan_tb.sv - shift a pattern through every scan chain
// ----------------------------------------------------------------------------
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS      = 24;
  localparam int  FIRST_TX    = 22;
  localparam int  MAX_SHIFTS  = 4096;
  localparam int  MIN_COMPARE = 32;
  localparam real PERIOD      = 40.0;
  localparam real TX_OFFSET   = 13.0;

  logic         clk   = 1'b0;
  logic         txclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         tx_rst_n = 1'b1;
  logic         sym_in_valid = 1'b0;
  logic         sym_in_ready;
  logic [1:0]   sym_in_type = 2'd0;
  logic [63:0]  sym_in_data = 64'd0;
  logic         sym_out_valid;
  logic         sym_out_ready = 1'b1;
  logic [1:0]   sym_out_type;
  logic [63:0]  sym_out_data;
  logic         tb_in_valid = 1'b0;
  logic [255:0] tb_in_data = 256'd0;
  logic         tb_out_valid;
  logic [255:0] tb_out_data;
  logic         pc_iso_en = 1'b0;
  logic         pc_clk_en = 1'b1;
  logic         pc_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [23:0]  scan_in = 24'bx;
  logic [23:0]  scan_out;

  sesia_vec dut (.*);

  int unsigned seed;
  int          shifts;
  int          errors = 0;

  // pattern[n][j] enters chain n before rising edge j + 1 of its clock, and
  // seen[n][k] is its scan_out after rising edge k + 1
  logic        pattern [CHAINS][MAX_SHIFTS];
  logic        seen    [CHAINS][MAX_SHIFTS];
  bit          clk_done = 1'b0;
  bit          tx_done  = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(TX_OFFSET);
    forever begin
      #(PERIOD / 2.0);
      txclk = ~txclk;
    end
  end

  // Shift on one clock: drive at the falling edge, read just before driving
  task automatic shift_chains(input int first, input int last, input bit on_tx);
    for (int j = 0; j <= shifts; j++) begin
      if (on_tx) @(negedge txclk); else @(negedge clk);
      for (int n = first; n <= last; n++) begin
        if (j > 0) begin
          seen[n][j - 1] = scan_out[n];
        end
        if (j < shifts) begin
          scan_in[n] = pattern[n][j];
        end
      end
    end
  endtask

  // The delay is the one shift count at which the whole pattern reappears
  task automatic judge(input int n);
    int unknown = 0;
    int delay   = -1;
    bit match;

    for (int k = 0; k < shifts && $isunknown(seen[n][k]); k++) begin
      unknown++;
    end
    for (int d = 1; d <= shifts - MIN_COMPARE && delay < 0; d++) begin
      match = 1'b1;
      for (int k = d - 1; k < shifts && match; k++) begin
        match = (seen[n][k] === pattern[n][k - d + 1]);
      end
      if (match) begin
        delay = d;
      end
    end
    if (delay < 0) begin
      errors++;
      $display("SCAN CHAIN %0d clock %s delay none unknown %0d", n, n >= FIRST_TX ? "txclk" : "clk", unknown);
    end else begin
      $display("SCAN CHAIN %0d clock %s delay %0d unknown %0d compared %0d",
               n, n >= FIRST_TX ? "txclk" : "clk", delay, unknown, shifts - delay + 1);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("shifts=%d", shifts)) shifts = 400;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN RESULT FAIL %0d shifts are over the bench limit of %0d", shifts, MAX_SHIFTS);
      $error("scan_tb failed");
      $finish;
    end
    void'($urandom(seed));
    for (int n = 0; n < CHAINS; n++) begin
      for (int j = 0; j < shifts; j++) begin
        pattern[n][j] = $urandom_range(1, 0);
      end
    end

    fork
      begin
        shift_chains(0, FIRST_TX - 1, 1'b0);
        clk_done = 1'b1;
      end
      begin
        shift_chains(FIRST_TX, CHAINS - 1, 1'b1);
        tx_done = 1'b1;
      end
    join

    for (int n = 0; n < CHAINS; n++) begin
      judge(n);
    end
    $display("SCAN FIGURES shifts %0d chains %0d", shifts, CHAINS);
    if (errors == 0) begin
      $display("SCAN RESULT PASS");
    end else begin
      $display("SCAN RESULT FAIL %0d chains without a delay", errors);
      $error("scan_tb failed");
    end
    $finish;
  end

endmodule
