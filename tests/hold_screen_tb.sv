// ----------------------------------------------------------------------------
// hold_screen_tb.sv - test step that screens the isolation hold
// ----------------------------------------------------------------------------
module hold_screen_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CANCELLER_CHAINS = 18;
  localparam real PERIOD           = 40.0;
  localparam real TX_OFFSET        = 13.0;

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
  logic [23:0]  scan_in = {6'd0, {CANCELLER_CHAINS{1'b1}}};
  logic [23:0]  scan_out;

  sesia_vec dut (.*);

  int shifts;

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

  task automatic read(input string step);
    $display("HOLD READ %s %05h at %0.1f ns", step, scan_out[CANCELLER_CHAINS-1:0], $realtime);
  endtask

  // VDD_SW on, so the canceller's chains fill with ones through open clamps.
  // The pin then rises before one clk edge and falls a quarter period after
  // it: only the hold keeps the clamps closed until the next edge.
  initial begin
    if (!$value$plusargs("shifts=%d", shifts)) shifts = 400;

    repeat (shifts) @(negedge clk);
    read("filled");

    pc_iso_en = 1'b1;
    @(posedge clk);
    #(PERIOD / 8.0);
    read("pin_high");
    #(PERIOD / 8.0);
    pc_iso_en = 1'b0;
    #(PERIOD / 8.0);
    read("pin_fallen");
    #(PERIOD / 2.0);
    read("before_edge");

    @(posedge clk);
    #(PERIOD / 4.0);
    read("after_edge");
    $display("HOLD END");
    $finish;
  end

endmodule
