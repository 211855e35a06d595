// ----------------------------------------------------------------------------
// zero_resume_tb.sv - zeroed tones that outlast a power event
// ----------------------------------------------------------------------------
module zero_resume_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real        TX_PERIOD    = 6.6667;
  localparam int         HELD_TONES   = 4;
  localparam int         LATER_TONES  = 3;
  localparam int         STALL_LIMIT  = 2000;
  localparam int         CYCLE_LIMIT  = 20000;
  localparam int         RECORDS      = 64;

  localparam logic [1:0] TYPE_SAMPLE  = 2'd0;
  localparam logic [1:0] TYPE_FIRST   = 2'd1;
  localparam logic [1:0] TYPE_CONFIG  = 2'd2;

  localparam logic [3:0] REG_CTRL        = 4'h0;
  localparam logic [3:0] REG_FLAG_CLEAR  = 4'h2;
  localparam logic [3:0] REG_COUNT_CLEAR = 4'h3;

  // Kinds of expected output records
  localparam int         KIND_EXACT   = 0;
  localparam int         KIND_ZEROED  = 1;
  localparam int         KIND_STATUS  = 2;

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
  logic         sym_out_ready = 1'b0;
  logic [1:0]   sym_out_type;
  logic [63:0]  sym_out_data;
  logic         tb_in_valid   = 1'b0;
  logic [255:0] tb_in_data    = 256'd0;
  logic         tb_out_valid;
  logic [255:0] tb_out_data;
  logic         pc_iso_en     = 1'b1;
  logic         pc_clk_en     = 1'b0;
  logic         pc_rst_n      = 1'b0;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [23:0]  scan_in       = 24'd0;
  logic [23:0]  scan_out;

  sesia_vec dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real   clk_period = 8.5106;
  string event_name = "reset";

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("event=%s", event_name));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(TX_PERIOD / 2.0) txclk = ~txclk;
  end

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================

  int cycle;

  task automatic fail(input string text);
    $display("BENCH FAIL: %s (cycle %0d)", text, cycle);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: run did not finish");
    end
  end

  // ==========================================================================
  // Expected output
  // ==========================================================================

  typedef struct {
    int          kind;
    logic [1:0]  beat_type;
    logic [63:0] data;
    logic [63:0] care;
  } record_t;

  record_t expected [RECORDS];
  int      expected_count;
  int      received_count;
  int      zero_beats;
  bit      tone_zero_seen;

  function automatic void expect_beat(input int kind, input logic [1:0] beat_type, input logic [63:0] data);
    expected[expected_count] = '{kind, beat_type, data, {64{1'b1}}};
    expected_count++;
  endfunction

  function automatic void expect_status(input logic [63:0] data, input logic [63:0] care);
    expected[expected_count] = '{KIND_STATUS, TYPE_CONFIG, data, care};
    expected_count++;
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  // Outputs change only at rising edges, so each falling edge sees the beat
  // that the next rising edge moves when sym_out_ready is high.
  bit          out_enable;
  bit          held;
  logic [1:0]  held_type;
  logic [63:0] held_data;

  task automatic check_beat(input logic [1:0] beat_type, input logic [63:0] data);
    record_t want;
    if (received_count >= expected_count) begin
      fail($sformatf("unexpected beat type %0d data %016h", beat_type, data));
    end
    want = expected[received_count];
    if (beat_type !== want.beat_type) begin
      fail($sformatf("record %0d: type %0d, expected %0d", received_count, beat_type, want.beat_type));
    end
    unique case (want.kind)
      KIND_EXACT: begin
        if (data !== want.data) begin
          fail($sformatf("record %0d: data %016h, expected %016h", received_count, data, want.data));
        end
      end
      KIND_ZEROED: begin
        // Exact beats, then zero beats to the end of the tone
        if (received_count % 4 == 0) begin
          tone_zero_seen = 1'b0;
        end
        if (data === 64'd0) begin
          tone_zero_seen = 1'b1;
          zero_beats++;
        end else if (tone_zero_seen || data !== want.data) begin
          fail($sformatf("record %0d: data %016h, expected %016h or zero", received_count, data, want.data));
        end
      end
      default: begin
        if ((data & want.care) !== (want.data & want.care)) begin
          fail($sformatf("record %0d: status %016h, expected %016h under %016h",
                         received_count, data, want.data, want.care));
        end
      end
    endcase
    received_count++;
  endtask

  always @(negedge clk) begin
    sym_out_ready = out_enable;
    if (rst_n) begin
      if (held && (!sym_out_valid || sym_out_type !== held_type || sym_out_data !== held_data)) begin
        fail("output beat changed before it was taken");
      end
      if (scan_out !== 24'd0 || tb_out_valid !== 1'b0) begin
        fail("scan_out or tb_out_valid not idle");
      end
      if (sym_out_valid && sym_out_ready) begin
        check_beat(sym_out_type, sym_out_data);
      end
      held = sym_out_valid & ~sym_out_ready;
      held_type = sym_out_type;
      held_data = sym_out_data;
    end
  end

  // ==========================================================================
  // Input driver
  // ==========================================================================

  task automatic send(input logic [1:0] beat_type, input logic [63:0] data);
    int waited;
    bit taken;
    sym_in_valid = 1'b1;
    sym_in_type  = beat_type;
    sym_in_data  = data;
    waited = 0;
    do begin
      taken = sym_in_ready;
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail("input stalled");
      end
    end while (!taken);
    sym_in_valid = 1'b0;
  endtask

  task automatic reg_write(input logic [3:0] address, input logic [31:0] value);
    send(TYPE_CONFIG, {4'h1, address, 24'd0, value});
  endtask

  task automatic status(input logic [1:0] page);
    send(TYPE_CONFIG, {4'h3, 58'd0, page});
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Nonzero samples, so that a zeroed beat never equals its exact value
  function automatic logic [63:0] sample(input int tone, input int beat);
    logic [63:0] value;
    value = {$urandom, $urandom};
    value[7:0] = 8'(16 * tone + 4 * beat + 1);
    return value;
  endfunction

  task automatic send_tone(input int tone, input bit first, input int kind);
    logic [63:0] value;
    for (int beat = 0; beat < 4; beat++) begin
      value = sample(tone, beat);
      expect_beat(kind, (beat == 0 && first) ? TYPE_FIRST : TYPE_SAMPLE, value);
      send((beat == 0 && first) ? TYPE_FIRST : TYPE_SAMPLE, value);
    end
  endtask

  task automatic wait_output(input string what);
    int waited;
    waited = 0;
    while (received_count < expected_count) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("%s: %0d of %0d records received", what, received_count, expected_count));
      end
    end
  endtask

  // ==========================================================================
  // Power events
  // ==========================================================================
  // Both keep the output stalled, so the zeroed tones are still queued when
  // the canceller comes back.

  task automatic canceller_reset();
    pc_rst_n = 1'b0;
    idle(4);
    pc_rst_n = 1'b1;
  endtask

  task automatic power_cycle();
    pc_iso_en = 1'b1;
    idle(2);
    pc_clk_en = 1'b0;
    idle(2);
    pc_rst_n = 1'b0;
    idle(6);
    pc_clk_en = 1'b1;
    idle(5);
    pc_rst_n = 1'b1;
    idle(2);
    pc_iso_en = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($urandom(11));

    // Reset and power-up
    idle(6);
    rst_n     = 1'b1;
    tx_rst_n  = 1'b1;
    pc_clk_en = 1'b1;
    idle(6);
    pc_rst_n = 1'b1;
    idle(2);
    pc_iso_en = 1'b0;
    idle(4);

    // Flags and counters from zero, then the canceller path
    out_enable = 1'b1;
    reg_write(REG_FLAG_CLEAR, 32'h0000_ffff);
    reg_write(REG_COUNT_CLEAR, 32'd0);
    reg_write(REG_CTRL, 32'd1);

    // Canceller tones behind a stalled output
    out_enable = 1'b0;
    for (int tone = 0; tone < HELD_TONES; tone++) begin
      send_tone(tone, tone == 0, KIND_ZEROED);
    end
    idle(80);
    if (!sym_out_valid || received_count != 0) begin
      fail("no canceller beat held at the output");
    end

    if (event_name == "power") begin
      power_cycle();
    end else begin
      canceller_reset();
    end
    idle(10);

    // Zeroed tones drain after the canceller is back
    out_enable = 1'b1;
    wait_output("zeroed tones");
    if (zero_beats == 0) begin
      fail("no tone was zeroed");
    end

    // Bypass tones and the status of the event
    for (int tone = 0; tone < LATER_TONES; tone++) begin
      send_tone(HELD_TONES + tone, 1'b0, KIND_EXACT);
    end
    expect_status(64'(HELD_TONES), 64'h0000_0000_ffff_ffff);
    status(2'd2);
    expect_status(64'h0000_0011_0000_0001, 64'h0000_03ff_0000_0003);
    status(2'd0);
    wait_output("bypass tones and status");

    // Canceller path again
    reg_write(REG_CTRL, 32'd1);
    for (int tone = 0; tone < LATER_TONES; tone++) begin
      send_tone(HELD_TONES + LATER_TONES + tone, 1'b0, KIND_EXACT);
    end
    wait_output("canceller tones after the event");

    $display("zero_resume event=%s zeroed beats %0d, records %0d", event_name, zero_beats, received_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
