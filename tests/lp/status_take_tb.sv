// ----------------------------------------------------------------------------
// status_take_tb.sv - tone beats taken behind waiting status answers
// ----------------------------------------------------------------------------
module status_take_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real        PERIOD     = 8.5106;
  localparam real        TX_PERIOD  = 6.6667;
  localparam int         WORDS      = 3;
  localparam int         OFFSET_MAX = 40;
  localparam int         SETTLE     = 160;
  localparam int         STALL      = 400;
  localparam int         RECORDS    = 16;

  localparam logic [1:0] TYPE_SAMPLE = 2'd0;
  localparam logic [1:0] TYPE_FIRST  = 2'd1;
  localparam logic [1:0] TYPE_CONFIG = 2'd2;
  localparam logic [3:0] OP_NOP      = 4'h0;
  localparam logic [3:0] OP_STATUS   = 4'h3;
  localparam logic [3:0] REG_CTRL    = 4'h0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         txclk         = 1'b0;
  logic         rst_n         = 1'b0;
  logic         tx_rst_n      = 1'b0;
  logic         sym_in_valid  = 1'b0;
  logic         sym_in_ready;
  logic [1:0]   sym_in_type   = 2'd0;
  logic [63:0]  sym_in_data   = 64'd0;
  logic         sym_out_valid;
  logic [1:0]   sym_out_type;
  logic [63:0]  sym_out_data;
  logic         tb_out_valid;
  logic [255:0] tb_out_data;
  logic         pc_iso_en     = 1'b1;
  logic         pc_clk_en     = 1'b0;
  logic         pc_rst_n      = 1'b0;
  logic [23:0]  scan_out;

  sesia_vec dut (
    .clk, .txclk, .rst_n, .tx_rst_n, .sym_in_valid, .sym_in_ready, .sym_in_type, .sym_in_data,
    .sym_out_valid, .sym_out_ready(1'b1), .sym_out_type, .sym_out_data,
    .tb_in_valid(1'b0), .tb_in_data(256'd0), .tb_out_valid, .tb_out_data,
    .pc_iso_en, .pc_clk_en, .pc_rst_n, .scan_en(1'b0), .scan_mode(1'b0), .scan_in(24'd0), .scan_out);

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(TX_PERIOD / 2) txclk = ~txclk;
  end

  // ==========================================================================
  // Cycle count and failures
  // ==========================================================================

  int cycle    = 0;
  int failures = 0;

  always @(negedge clk) cycle <= cycle + 1;

  function automatic void fail(input string text);
    $display("FAIL: %s", text);
    failures++;
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  // Outputs change at rising edges and sym_out_ready is tied high, so each
  // falling edge sees the word that the next rising edge moves.
  logic [1:0]  out_type  [RECORDS];
  logic [63:0] out_data  [RECORDS];
  int          out_cycle [RECORDS];
  int          out_count = 0;

  always @(negedge clk) begin
    if (rst_n && sym_out_valid) begin
      if (out_count < RECORDS) begin
        out_type[out_count]  = sym_out_type;
        out_data[out_count]  = sym_out_data;
        out_cycle[out_count] = cycle;
      end
      out_count++;
    end
  end

  // ==========================================================================
  // Input
  // ==========================================================================
  // Inputs change at falling edges, where ready has settled for the next
  // rising edge. taken_at is the cycle whose rising edge takes the word.

  task automatic send(input logic [1:0] beat_type, input logic [63:0] data, output int taken_at);
    int waited = 0;
    sym_in_valid = 1'b1;
    sym_in_type  = beat_type;
    sym_in_data  = data;
    while (!sym_in_ready && waited < STALL) begin
      @(negedge clk);
      waited++;
    end
    taken_at = cycle;
    @(negedge clk);
    sym_in_valid = 1'b0;
    if (waited == STALL) begin
      fail($sformatf("input stalled for %0d cycles at cycle %0d", STALL, cycle));
    end
  endtask

  function automatic logic [63:0] sample(input int tone, input int beat);
    return {32'(tone), 32'(beat + 1)};
  endfunction

  task automatic send_tone(input int tone, output int taken_at [4]);
    for (int beat = 0; beat < 4; beat++) begin
      send(beat == 0 ? TYPE_FIRST : TYPE_SAMPLE, sample(tone, beat), taken_at[beat]);
    end
  endtask

  // ==========================================================================
  // One run
  // ==========================================================================
  // Output order is tone A, the STATUS answers, then tone B, since an answer
  // leaves after every tone ahead of it and before every tone behind it.

  task automatic run(input logic [3:0] opcode, input int offset, input int tone, output int b_at [4],
                     output int a_out, output int words_at);
    int a_at [4];
    int expect_count;
    int record;
    string label;

    label = $sformatf("%s offset %0d", opcode == OP_STATUS ? "STATUS" : "NOP", offset);
    out_count = 0;

    send_tone(tone, a_at);
    for (int index = 0; index < WORDS; index++) begin
      send(TYPE_CONFIG, {opcode, 60'd0}, words_at);
    end
    repeat (offset) @(negedge clk);
    send_tone(tone + 1, b_at);
    repeat (SETTLE) @(negedge clk);

    for (int beat = 0; beat < 4; beat++) begin
      b_at[beat] -= a_at[0];
    end
    words_at -= a_at[0];
    a_out = out_count > 0 ? out_cycle[0] - a_at[0] : -1;

    // Every word leaves, in order
    expect_count = opcode == OP_STATUS ? 8 + WORDS : 8;
    if (out_count != expect_count) begin
      fail($sformatf("%s: %0d words out, expected %0d", label, out_count, expect_count));
      return;
    end
    record = 0;
    for (int beat = 0; beat < 4; beat++, record++) begin
      if (out_type[record] !== (beat == 0 ? TYPE_FIRST : TYPE_SAMPLE) || out_data[record] !== sample(tone, beat)) begin
        fail($sformatf("%s: output %0d is type %0d data %016h, expected tone A beat %0d", label, record,
                       out_type[record], out_data[record], beat));
      end
    end
    if (opcode == OP_STATUS) begin
      for (int index = 0; index < WORDS; index++, record++) begin
        if (out_type[record] !== TYPE_CONFIG) begin
          fail($sformatf("%s: output %0d is type %0d, expected a status answer", label, record, out_type[record]));
        end
      end
    end
    for (int beat = 0; beat < 4; beat++, record++) begin
      if (out_type[record] !== (beat == 0 ? TYPE_FIRST : TYPE_SAMPLE) ||
          out_data[record] !== sample(tone + 1, beat)) begin
        fail($sformatf("%s: output %0d is type %0d data %016h, expected tone B beat %0d", label, record,
                       out_type[record], out_data[record], beat));
      end
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  // The port holds for bypass room only behind configuration words (Sesia-VEC
  // implementation specification, section 19.3, and Sesia-VEC block
  // interface, section 10). Answers that wait in the bypass behind tone A must
  // not delay tone B, so B is taken at the same edges behind STATUS words as
  // behind NOP words, which leave nothing in the bypass.

  initial begin
    int status_at [4];
    int nop_at [4];
    int a_out;
    int nop_a_out;
    int words_at;
    int nop_words_at;
    int taken_at;
    int tone = 2;
    int loaded = 0;
    int back_to_back = 0;

    // Reset, power-up and the canceller path
    repeat (6) @(negedge clk);
    rst_n     = 1'b1;
    tx_rst_n  = 1'b1;
    pc_clk_en = 1'b1;
    repeat (6) @(negedge clk);
    pc_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    pc_iso_en = 1'b0;
    repeat (4) @(negedge clk);
    send(TYPE_CONFIG, {4'h1, REG_CTRL, 24'd0, 32'd1}, taken_at);
    repeat (16) @(negedge clk);

    for (int offset = 0; offset <= OFFSET_MAX; offset++) begin
      run(OP_NOP, offset, tone, nop_at, nop_a_out, nop_words_at);
      run(OP_STATUS, offset, tone + 2, status_at, a_out, words_at);
      tone += 4;

      $display("offset %2d: tone B taken at +%0d +%0d +%0d +%0d behind STATUS words, +%0d +%0d +%0d +%0d behind NOP words, tone A out at +%0d",
               offset, status_at[0], status_at[1], status_at[2], status_at[3], nop_at[0], nop_at[1], nop_at[2],
               nop_at[3], a_out);

      if (status_at != nop_at) begin
        fail($sformatf("offset %0d: waiting status answers moved tone B's beats", offset));
      end

      // The answers all wait in the bypass once parsed, one cycle after the
      // third word is taken, and until tone A starts to leave.
      if (status_at[0] > words_at + 1 && status_at[0] < a_out) begin
        loaded++;
        if (status_at[3] - status_at[0] == 3) begin
          back_to_back++;
        end
      end
    end

    if (back_to_back == 0) begin
      fail("no case took tone B back to back with three answers waiting");
    end

    if (failures == 0) begin
      $display("BENCH PASS: %0d offsets, %0d with three answers waiting, %0d of them tone B back to back",
               OFFSET_MAX + 1, loaded, back_to_back);
    end else begin
      $display("BENCH FAIL: %0d faults", failures);
      $fatal(1, "status take check failed");
    end
    $finish;
  end

endmodule
