// ----------------------------------------------------------------------------
// m7_store_tb.sv - seven-macro coefficient store seen at the ports
// ----------------------------------------------------------------------------
module m7_store_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

`ifdef SESIA_VEC_LANES
  localparam int          LANES               = `SESIA_VEC_LANES;
`else
  localparam int          LANES               = 7;
`endif
  localparam int          SLOT                = (111 + LANES) / LANES;

  localparam int          TONES               = 512;
  localparam int          TERMS               = 56;
  localparam int          LINES               = 8;
  localparam int          MACROS              = 7;

  localparam real         TX_PERIOD           = 6.6667;
  localparam int          LATENCY_LIMIT       = 64;
  localparam int          RESET_CYCLES        = 4;
  localparam int          STALL_LIMIT         = 30000;
  localparam int          CYCLE_LIMIT         = 400000;

  // Five and six lanes exceed the latency limit on back-to-back tones by
  // design, so only the tone data are checked there
  localparam bit          LATENCY_HELD        = LANES >= 7;

  // A BIST run of March C- over 1024 words takes 20,485 cycles. The bench
  // counts from the edge that takes BIST_START to the edge that takes the
  // first status request whose snapshot shows bist_done, which adds two.
  localparam int          BIST_CYCLES         = 20485;
  localparam int          BIST_LINK_EDGES     = 2;

  localparam logic [1:0]  TYPE_SAMPLE         = 2'd0;
  localparam logic [1:0]  TYPE_FIRST          = 2'd1;
  localparam logic [1:0]  TYPE_CONFIG         = 2'd2;

  localparam logic [3:0]  OP_REG              = 4'h1;
  localparam logic [3:0]  OP_COEF             = 4'h2;
  localparam logic [3:0]  OP_STATUS           = 4'h3;
  localparam logic [3:0]  OP_BIST             = 4'h4;

  localparam logic [3:0]  REG_CTRL            = 4'h0;
  localparam logic [3:0]  REG_MASK            = 4'h1;
  localparam logic [3:0]  REG_FLAG_CLEAR      = 4'h2;
  localparam logic [3:0]  REG_COUNT_CLEAR     = 4'h3;

  // Status page 0
  localparam logic [63:0] ST_READY            = 64'h1;
  localparam logic [63:0] ST_CANCEL_EN        = 64'h2;
  localparam logic [63:0] ST_BIST_BUSY        = 64'h4;
  localparam logic [63:0] ST_BIST_DONE        = 64'h8;
  localparam logic [63:0] ST_MASK             = 64'hff00;
  localparam logic [63:0] ST_BIST_FAIL        = 64'h3fff_0000;

  localparam int          FLAG_STORE_LOST     = 0;
  localparam int          FLAG_WRITE_REFUSED  = 1;
  localparam int          FLAG_BIST_REFUSED   = 2;
  localparam int          FLAG_ENABLE_REFUSED = 3;
  localparam int          FLAG_INDEX_WRAP     = 6;

  // Flags that the reference follows: store_lost, write_refused,
  // bist_refused, enable_refused and index_wrap
  localparam logic [63:0] ST_FLAGS            = 64'h0000_004f_0000_0000;
  localparam logic [63:0] ST_CARE             = ST_READY | ST_CANCEL_EN | ST_MASK | ST_FLAGS;

  // Kinds of expected output records
  localparam int          KIND_EXACT          = 0;
  localparam int          KIND_MAYBE_ZERO     = 1;
  localparam int          KIND_STATUS         = 2;
  localparam int          KIND_POLL           = 3;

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
  logic         sym_out_ready = 1'b1;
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

`ifdef SESIA_VEC_LANES
  sesia_vec #(.LANES(`SESIA_VEC_LANES)) dut (.*);
`else
  sesia_vec dut (.*);
`endif

  // ==========================================================================
  // Clocks and settings
  // ==========================================================================

  real         clk_period   = 8.5106;
  string       test_name    = "map";
  string       reset_name   = "rst_n";
  int unsigned seed         = 1;
  int          fault_macro  = -1;
  int          bist_cycles  = BIST_CYCLES;
  int          ready_percent = 100;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(TX_PERIOD / 2.0) txclk = ~txclk;
  end

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================

  int cycle         = 0;
  int last_progress = 0;
  int extra_errors  = 0;
  bit finishing     = 1'b0;

  // The run ends at the end of the time step, so later checks of the same
  // step print nothing more
  bit failed;

  task automatic fail(input string text);
    if (!failed) begin
      $display("BENCH FAIL: %s (cycle %0d, test %s)", text, cycle, test_name);
    end
    failed = 1'b1;
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: run did not finish");
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      fail("no transfer for too long");
    end
  end

  // ==========================================================================
  // Arithmetic of the canceller
  // ==========================================================================

  function automatic logic [15:0] sat16(input int value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [255:0] neumann_pass(input logic [255:0] z, input logic [255:0] operand,
                                                input logic [895:0] coefs, input logic [7:0] mask);
    logic [255:0] result;
    for (int i = 0; i < LINES; i++) begin
      int total_i;
      int total_q;
      int z_i;
      int z_q;
      total_i = 0;
      total_q = 0;
      for (int m = 0; m < LINES - 1; m++) begin
        int j;
        int k;
        int c_i;
        int c_q;
        int v_i;
        int v_q;
        j = (m < i) ? m : m + 1;
        k = 7 * i + m;
        if (mask[i] && mask[j]) begin
          c_i = $signed(coefs[16 * k +: 8]);
          c_q = $signed(coefs[16 * k + 8 +: 8]);
          v_i = $signed(operand[32 * j +: 16]);
          v_q = $signed(operand[32 * j + 16 +: 16]);
          total_i += c_i * v_i - c_q * v_q;
          total_q += c_i * v_q + c_q * v_i;
        end
      end
      z_i = $signed(z[32 * i +: 16]);
      z_q = $signed(z[32 * i + 16 +: 16]);
      result[32 * i +: 16]      = sat16((128 * z_i - total_i + 64) >>> 7);
      result[32 * i + 16 +: 16] = sat16((128 * z_q - total_q + 64) >>> 7);
    end
    return result;
  endfunction

  function automatic logic [255:0] cancel_tone(input logic [255:0] z, input logic [895:0] coefs,
                                               input logic [7:0] mask);
    return neumann_pass(z, neumann_pass(z, z, coefs, mask), coefs, mask);
  endfunction

  // ==========================================================================
  // Expected output
  // ==========================================================================

  typedef struct {
    int          kind;
    logic [1:0]  beat_type;
    logic [63:0] data;
    logic [63:0] care;
    bit          canceller;
    int          beat;
    int          first_cycle;
  } record_t;

  record_t     expected [$];
  int          received_count;
  int          zero_beats;
  int          max_latency;
  bit          latency_check;
  bit          tone_zero_seen;
  logic [63:0] polled_data;
  int          polled_count;
  logic [63:0] poll_data [$];
  int          poll_cycles [$];

  task automatic check_beat(input logic [1:0] beat_type, input logic [63:0] data);
    record_t want;
    int      latency;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected beat type %0d data %016h", beat_type, data));
      return;
    end
    want = expected.pop_front();
    if (beat_type !== want.beat_type) begin
      fail($sformatf("record %0d: type %0d, expected %0d", received_count, beat_type, want.beat_type));
    end
    unique case (want.kind)
      KIND_EXACT: begin
        if (data !== want.data) begin
          fail($sformatf("record %0d (beat %0d): data %016h, expected %016h",
                         received_count, want.beat, data, want.data));
        end
      end
      KIND_MAYBE_ZERO: begin
        // Exact beats, then zero beats to the end of the tone
        if (want.beat == 0) begin
          tone_zero_seen = 1'b0;
        end
        if (data === 64'd0) begin
          tone_zero_seen = 1'b1;
          zero_beats++;
        end else if (tone_zero_seen || data !== want.data) begin
          fail($sformatf("record %0d (beat %0d): data %016h, expected %016h or zero",
                         received_count, want.beat, data, want.data));
        end
      end
      KIND_STATUS: begin
        if ((data & want.care) !== (want.data & want.care)) begin
          fail($sformatf("record %0d: status %016h, expected %016h under %016h",
                         received_count, data, want.data, want.care));
        end
      end
      default: begin
        polled_data = data;
        polled_count++;
        poll_data.push_back(data);
        poll_cycles.push_back(want.first_cycle);
      end
    endcase
    if (want.kind <= KIND_MAYBE_ZERO && want.beat == 3) begin
      latency = cycle - want.first_cycle;
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (LATENCY_HELD && latency_check && latency > LATENCY_LIMIT) begin
        fail($sformatf("tone latency %0d cycles", latency));
      end
    end
    received_count++;
  endtask

  // ==========================================================================
  // Reference of the stream
  // ==========================================================================
  // Each rising edge of clk is judged as the block judges it: a power event
  // sampled at the edge acts before the word taken at that edge.

  bit          cancel_en;
  logic [7:0]  mask;
  bit          bist_running;
  bit          iso_last;
  bit          pc_rst_last;
  int          position;
  int          last_index;
  int          taken_count;
  int          last_take_cycle;
  int          take_cycles [$];
  int          epoch;
  logic [15:0] flags;
  int          refused_count;

  // Fields of status page 0 that a run compares, and pages read as polls
  logic [63:0] status_care = ST_CARE;
  bit          status_poll;

  logic [15:0] store_value [TONES][TERMS];
  bit          store_valid [TONES][TERMS];

  // Tone on the link
  int           tone_index;
  logic [1:0]   tone_type;
  bit           tone_canceller;
  bit           tone_zeroed;
  logic [7:0]   tone_mask;
  logic [895:0] tone_coefs;
  logic [255:0] tone_z;
  int           tone_first_cycle;

  // Tones started, with the edge of their first beat
  int           first_cycles [$];
  bit           first_paths [$];

  // Coefficient writes accepted, in stream order, for benches that follow
  // them down to the macro pins
  typedef struct {
    int          tone;
    int          term;
    logic [15:0] data;
    int          epoch;
  } write_t;

  write_t       accepted_writes [$];
  int           refused_writes;

  function automatic void invalidate_store();
    foreach (store_valid[tone, term]) begin
      store_valid[tone][term] = 1'b0;
    end
  endfunction

  function automatic void clear_reference();
    flags         = 16'd1 << FLAG_STORE_LOST;
    refused_count = 0;
    cancel_en     = 1'b0;
    mask          = 8'd0;
    bist_running  = 1'b0;
    position      = 0;
    last_index    = -1;
    tone_zeroed   = 1'b0;
    iso_last      = 1'b1;
    pc_rst_last   = 1'b0;
    invalidate_store();
  endfunction

  // A bypass beat may leave before the tone's last beat is taken, so its
  // record goes in as the beat is taken
  function automatic void push_beat(input int beat, input logic [63:0] data, input int kind);
    expected.push_back('{kind, (beat == 0) ? tone_type : TYPE_SAMPLE, data,
                         {64{1'b1}}, tone_canceller, beat, tone_first_cycle});
  endfunction

  // Isolation or pc_rst_n: tones on the canceller path may end in zeros
  function automatic void canceller_lost();
    cancel_en = 1'b0;
    flags[FLAG_STORE_LOST] = 1'b1;
    invalidate_store();
    epoch++;
    foreach (expected[n]) begin
      if (expected[n].canceller && expected[n].kind == KIND_EXACT) begin
        expected[n].kind = KIND_MAYBE_ZERO;
      end
    end
    // A canceller tone still on the link leaves as four zero beats
    if (position != 0 && tone_canceller && !tone_zeroed) begin
      tone_zeroed = 1'b1;
      for (int beat = 0; beat < 4; beat++) begin
        push_beat(beat, 64'd0, KIND_EXACT);
        expected[$].canceller = 1'b0;
      end
    end
  endfunction

  task automatic start_tone(input logic [1:0] beat_type);
    bit ready;
    ready = !pc_iso_en && pc_rst_n && !bist_running;
    if (beat_type == TYPE_FIRST || last_index < 0) begin
      tone_index = 0;
    end else begin
      tone_index = (last_index + 1) % TONES;
      if (tone_index == 0) begin
        flags[FLAG_INDEX_WRAP] = 1'b1;
      end
    end
    last_index       = tone_index;
    tone_type        = beat_type;
    tone_canceller   = cancel_en && ready;
    tone_zeroed      = 1'b0;
    tone_mask        = mask;
    tone_first_cycle = cycle;
    tone_z           = '0;
    if (tone_canceller) begin
      for (int k = 0; k < TERMS; k++) begin
        if (!store_valid[tone_index][k]) begin
          fail($sformatf("bench: tone %0d sent to the canceller with term %0d unwritten", tone_index, k));
        end
        tone_coefs[16 * k +: 16] = store_value[tone_index][k];
      end
    end
    first_cycles.push_back(cycle);
    first_paths.push_back(tone_canceller);
  endtask

  function automatic void finish_tone();
    logic [255:0] result;
    if (tone_canceller && !tone_zeroed) begin
      result = cancel_tone(tone_z, tone_coefs, tone_mask);
      for (int beat = 0; beat < 4; beat++) begin
        push_beat(beat, result[64 * beat +: 64], KIND_EXACT);
      end
    end
    position = 0;
  endfunction

  function automatic logic [63:0] page_data(input logic [1:0] page, input bit ready);
    if (page == 2'd0) begin
      return {16'd0, flags, 2'd0, 14'd0, mask, 3'd0, 1'b0, 1'b0,
              bist_running && !pc_iso_en && pc_rst_n, cancel_en, ready};
    end
    if (page == 2'd2) begin
      return {32'd0, 16'(refused_count), 16'd0};
    end
    return 64'd0;
  endfunction

  task automatic take_config(input logic [63:0] data);
    bit ready;
    int tone;
    int term;
    ready = !pc_iso_en && pc_rst_n && !bist_running;
    unique case (data[63:60])
      OP_REG: begin
        unique case (data[59:56])
          REG_CTRL: begin
            if (data[0] && !ready) begin
              flags[FLAG_ENABLE_REFUSED] = 1'b1;
            end else begin
              cancel_en = data[0];
            end
          end
          REG_MASK:        mask = data[7:0];
          REG_FLAG_CLEAR:  flags &= ~data[15:0];
          REG_COUNT_CLEAR: refused_count = 0;
          default: fail("bench: register address");
        endcase
      end
      OP_COEF: begin
        tone = int'(data[48:40]);
        term = int'(data[37:32]);
        if (term >= TERMS) begin
          fail("bench: term above 55");
        end
        if (ready) begin
          store_value[tone][term] = data[15:0];
          store_valid[tone][term] = 1'b1;
          accepted_writes.push_back('{tone, term, data[15:0], epoch});
        end else begin
          flags[FLAG_WRITE_REFUSED] = 1'b1;
          refused_count++;
          refused_writes++;
        end
      end
      OP_STATUS: begin
        if (status_poll) begin
          expected.push_back('{KIND_POLL, TYPE_CONFIG, 64'd0, 64'd0, 1'b0, 0, cycle});
        end else if (data[1:0] == 2'd0) begin
          expected.push_back('{KIND_STATUS, TYPE_CONFIG, page_data(2'd0, ready), status_care, 1'b0, 0, cycle});
        end else begin
          expected.push_back('{KIND_STATUS, TYPE_CONFIG, page_data(data[1:0], ready),
                               (data[1:0] == 2'd2) ? 64'hffff_0000 : 64'd0, 1'b0, 0, cycle});
        end
      end
      OP_BIST: begin
        if (ready) begin
          flags[FLAG_STORE_LOST] = 1'b1;
          bist_running = 1'b1;
          cancel_en    = 1'b0;
          invalidate_store();
        end else begin
          flags[FLAG_BIST_REFUSED] = 1'b1;
        end
      end
      default: fail("bench: opcode");
    endcase
  endtask

  task automatic take_beat(input logic [1:0] beat_type, input logic [63:0] data);
    if (beat_type == TYPE_CONFIG) begin
      if (position != 0) begin
        fail("bench: configuration word inside a tone");
      end
      take_config(data);
    end else if (beat_type == TYPE_SAMPLE || beat_type == TYPE_FIRST) begin
      if (position == 0) begin
        start_tone(beat_type);
      end else if (beat_type == TYPE_FIRST) begin
        fail("bench: symbol start inside a tone");
      end
      tone_z[64 * position +: 64] = data;
      if (!tone_canceller) begin
        push_beat(position, data, KIND_EXACT);
      end
      position++;
      if (position == 4) begin
        finish_tone();
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (sym_in_ready === 1'bx || sym_out_valid === 1'bx) begin
        fail("unknown handshake output");
      end
      if (scan_out !== 24'd0 || tb_out_valid !== 1'b0) begin
        fail("scan_out or tb_out_valid not idle");
      end

      // Output beat first: it was decided before any event at this edge
      if (sym_out_valid && sym_out_ready) begin
        check_beat(sym_out_type, sym_out_data);
        last_progress = cycle;
      end

      if ((pc_iso_en && !iso_last) || (!pc_rst_n && pc_rst_last)) begin
        canceller_lost();
      end
      iso_last    = pc_iso_en;
      pc_rst_last = pc_rst_n;

      if (sym_in_valid && sym_in_ready) begin
        take_beat(sym_in_type, sym_in_data);
        take_cycles.push_back(cycle);
        if (take_cycles.size() > 64) begin
          void'(take_cycles.pop_front());
        end
        last_take_cycle = cycle;
        taken_count++;
        last_progress = cycle;
      end
    end
  end

  // rst_n clears every tone in flight and all state on clk
  always @(negedge rst_n) begin
    expected.delete();
    epoch++;
    clear_reference();
  end

  // ==========================================================================
  // Output ready and output stability
  // ==========================================================================

  bit          held;
  logic [1:0]  held_type;
  logic [63:0] held_data;

  always @(negedge clk) begin
    if (rst_n && held && (sym_out_valid !== 1'b1 || sym_out_type !== held_type || sym_out_data !== held_data)) begin
      fail("output beat changed before it was taken");
    end
    sym_out_ready = ($urandom_range(99) < 32'(ready_percent));
    held          = rst_n && sym_out_valid === 1'b1 && !sym_out_ready;
    held_type     = sym_out_type;
    held_data     = sym_out_data;
  end

  // ==========================================================================
  // Input driver
  // ==========================================================================
  // Inputs change at falling edges. A send returns at the falling edge after
  // the rising edge that took the word, or once rst_n has cut the link. A cut
  // of the traffic (abort) lets the tone on the link finish.

  bit abort;

  task automatic send(input logic [1:0] beat_type, input logic [63:0] data);
    int count_before;
    int waited;
    count_before = taken_count;
    sym_in_valid = 1'b1;
    sym_in_type  = beat_type;
    sym_in_data  = data;
    waited       = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail("input stalled");
      end
    end while (taken_count == count_before && rst_n);
    sym_in_valid = 1'b0;
  endtask

  function automatic int first_take_after(input int edge_number);
    foreach (take_cycles[n]) begin
      if (take_cycles[n] >= edge_number) begin
        return take_cycles[n];
      end
    end
    return -1000000;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reg_write(input logic [3:0] address, input logic [31:0] value);
    send(TYPE_CONFIG, {OP_REG, address, 24'd0, value});
  endtask

  task automatic coef_write(input int tone, input int term, input logic [15:0] value);
    send(TYPE_CONFIG, {OP_COEF, 11'd0, 9'(tone), 2'd0, 6'(term), 16'd0, value});
  endtask

  task automatic status(input logic [1:0] page);
    send(TYPE_CONFIG, {OP_STATUS, 58'd0, page});
  endtask

  task automatic bist_start();
    send(TYPE_CONFIG, {OP_BIST, 60'd0});
  endtask

  // Samples within about a quarter of full scale, so that few rows saturate
  function automatic logic [255:0] random_tone();
    logic [255:0] z;
    for (int i = 0; i < 2 * LINES; i++) begin
      z[16 * i +: 16] = 16'($signed($urandom_range(16000)) - 8000);
    end
    return z;
  endfunction

  task automatic send_tone(input logic [1:0] first_type, input logic [255:0] z);
    for (int beat = 0; beat < 4; beat++) begin
      if (abort && beat == 0) begin
        return;
      end
      send((beat == 0) ? first_type : TYPE_SAMPLE, z[64 * beat +: 64]);
    end
  endtask

  task automatic wait_output(input string what);
    int waited;
    waited = 0;
    while (expected.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("%s: %0d records still expected", what, expected.size()));
      end
    end
  endtask

  // Distinct codes for every term of a tone, so that a term read from
  // another slice, half or tone changes the result. Bit 8 of the tone has
  // its own weight, since the others repeat every 256 tones.
  function automatic logic [15:0] term_code(input int tone, input int term, input int salt);
    logic [7:0] code_i;
    logic [7:0] code_q;
    code_i = 8'(37 * term + 13 * tone + 59 * (tone / 256) + 101 * salt + 5);
    code_q = 8'((53 * term + 29 * tone + 83 * (tone / 256) + 71 * salt + 17) ^ 8'h5a);
    return {code_q, code_i};
  endfunction

  task automatic load_tone(input int tone, input int salt);
    int order [TERMS];
    foreach (order[k]) begin
      order[k] = k;
    end
    order.shuffle();
    foreach (order[k]) begin
      coef_write(tone, order[k], term_code(tone, order[k], salt));
    end
  endtask

  task automatic power_up();
    rst_n     = 1'b0;
    tx_rst_n  = 1'b0;
    pc_iso_en = 1'b1;
    pc_clk_en = 1'b0;
    pc_rst_n  = 1'b0;
    idle(6);
    rst_n     = 1'b1;
    tx_rst_n  = 1'b1;
    pc_clk_en = 1'b1;
    idle(6);
    pc_rst_n = 1'b1;
    idle(2);
    pc_iso_en = 1'b0;
    idle(4);
    reg_write(REG_FLAG_CLEAR, 32'h0000_ffff);
    reg_write(REG_COUNT_CLEAR, 32'd0);
  endtask

  // ==========================================================================
  // Store map
  // ==========================================================================
  // Every term of the tones loaded gets its own code. The indices loaded
  // include 0, 511 and every index one bit away from either, so that an
  // address bit stuck at 0 or 1 in any macro makes two loaded tones share a
  // word. The tones in between pass the bypass, and the index wraps once.

  bit map_loaded [TONES];

  task automatic run_span(input int first, input int last, input bit canceller, input bit symbol);
    if (canceller != cancel_en) begin
      reg_write(REG_CTRL, 32'(canceller));
    end
    for (int tone = first; tone <= last; tone++) begin
      send_tone((symbol && tone == first) ? TYPE_FIRST : TYPE_SAMPLE, random_tone());
    end
  endtask

  // A symbol of 512 tones, each loaded one through the canceller
  task automatic map_symbol();
    int first;
    first = 0;
    for (int tone = 1; tone <= TONES; tone++) begin
      if (tone == TONES || map_loaded[tone] != map_loaded[first]) begin
        run_span(first, tone - 1, map_loaded[first], first == 0);
        first = tone;
      end
    end
  endtask

  task automatic test_map();
    int loaded [$];
    for (int tone = 0; tone < 8; tone++) begin
      map_loaded[tone]       = 1'b1;
      map_loaded[504 + tone] = 1'b1;
    end
    for (int tone = 248; tone < 264; tone++) begin
      map_loaded[tone] = 1'b1;
    end
    for (int b = 0; b < 9; b++) begin
      map_loaded[1 << b]         = 1'b1;
      map_loaded[511 ^ (1 << b)] = 1'b1;
    end
    foreach (map_loaded[tone]) begin
      if (map_loaded[tone]) begin
        loaded.push_back(tone);
      end
    end

    power_up();
    reg_write(REG_MASK, 32'hff);
    loaded.shuffle();
    foreach (loaded[n]) begin
      load_tone(loaded[n], 0);
    end
    latency_check = 1'b1;

    for (int pass = 0; pass < 2; pass++) begin
      map_symbol();
      run_span(0, 7, 1'b1, 1'b0);
      wait_output("store map");

      // Again with the output stalled in about a third of the cycles
      latency_check = 1'b0;
      ready_percent = 65;
    end
    ready_percent = 100;

    status(2'd0);
    wait_output("status");
  endtask

  // ==========================================================================
  // Line join at full rate
  // ==========================================================================
  // Each tone is followed by writes to its own index (not used by it) and to
  // the next index (used by the next tone), alternating between the low and
  // high half of one macro. The last writes ahead of a tone land in the cycle
  // before its two reads.

  localparam int JOIN_TONES = 42;

  task automatic join_writes(input int tone, input int writes);
    int macro;
    int half;
    int target;
    int term;
    macro = tone % MACROS;
    for (int w = 0; w < writes; w++) begin
      half   = w % 2;
      target = ((w / 2) % 2 == 0) ? tone : tone + 1;
      term   = 4 * (macro + MACROS * half) + (w / 4) % 4;
      coef_write(target, term, 16'($urandom));
    end
  endtask

  task automatic test_join();
    int period_sum;
    int bound_sum;
    int first;
    int writes;
    power_up();
    reg_write(REG_MASK, 32'hff);
    for (int tone = 0; tone <= JOIN_TONES; tone++) begin
      load_tone(tone, 1);
    end
    reg_write(REG_CTRL, 32'd1);
    latency_check = 1'b1;

    // Symbol with writes between the tones
    first = first_cycles.size();
    for (int tone = 0; tone < JOIN_TONES; tone++) begin
      send_tone((tone == 0) ? TYPE_FIRST : TYPE_SAMPLE, random_tone());
      writes = (tone < JOIN_TONES / 2) ? SLOT - 4 : 14;
      join_writes(tone, writes);
    end
    wait_output("line join");
    period_sum = first_cycles[first + JOIN_TONES - 1] - first_cycles[first];
    bound_sum  = 0;
    for (int tone = 0; tone < JOIN_TONES - 1; tone++) begin
      writes = (tone < JOIN_TONES / 2) ? SLOT - 4 : 14;
      bound_sum += (4 + writes > SLOT) ? 4 + writes : SLOT;
    end
    $display("join: %0d tones in %0d cycles between first beats, link bound %0d", JOIN_TONES, period_sum, bound_sum);
    if (period_sum > bound_sum + JOIN_TONES / 4) begin
      fail($sformatf("tone period with join writes: %0d cycles against %0d", period_sum, bound_sum));
    end

    // The same tones back to back, now with every write of the join
    first = first_cycles.size();
    for (int tone = 0; tone < JOIN_TONES; tone++) begin
      send_tone((tone == 0) ? TYPE_FIRST : TYPE_SAMPLE, random_tone());
    end
    wait_output("tones behind the join");
    period_sum = first_cycles[first + JOIN_TONES - 1] - first_cycles[first];
    $display("join: back to back %0d tones in %0d cycles, slot %0d", JOIN_TONES, period_sum, SLOT);
    if (period_sum > (JOIN_TONES - 1) * SLOT + 4) begin
      fail($sformatf("back-to-back tone period: %0d cycles for %0d tones", period_sum, JOIN_TONES - 1));
    end
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================
  // A reset hits a stream of canceller tones and writes at each offset from
  // the first beat. The first word after its release is a coefficient write
  // or a tone's first beat, taken in the first cycle that accepts it.

  localparam int SWEEP = 28;

  bit traffic_done;

  task automatic mid_traffic(input int offset);
    int macro;
    macro = offset % MACROS;
    send_tone(TYPE_FIRST, random_tone());
    for (int w = 0; w < 8 && !abort; w++) begin
      coef_write((w < 4) ? 1 : 0, 4 * (macro + MACROS * (w % 2)) + w / 2, 16'($urandom));
    end
    send_tone(TYPE_SAMPLE, random_tone());
    for (int w = 0; w < 4 && !abort; w++) begin
      coef_write(2, 4 * (macro + MACROS * (w % 2)) + w, 16'($urandom));
    end
    send_tone(TYPE_SAMPLE, random_tone());
    send_tone(TYPE_SAMPLE, random_tone());
    traffic_done = 1'b1;
  endtask

  // The first word goes in with the release, and must be taken at an edge
  // between earliest and latest, counted from 1 for the first edge after it
  task automatic first_access(input int offset, input int earliest, input int latest);
    int release_edge;
    int taken_edge;
    int term;
    release_edge = cycle;
    term         = 28 + 4 * (offset % MACROS) + offset % 4;
    if (offset % 2 == 0) begin
      coef_write(0, term, term_code(0, term, 3));
    end else begin
      send_tone(TYPE_FIRST, random_tone());
      wait_output("first tone after the release");
    end
    taken_edge = first_take_after(release_edge) - release_edge + 1;
    if (taken_edge < earliest || taken_edge > latest) begin
      fail($sformatf("first word after the release taken at edge %0d after it", taken_edge));
    end
  endtask

  task automatic reload(input int offset);
    int order [TERMS];
    int first_term;
    first_term = 28 + 4 * (offset % MACROS) + offset % 4;
    reg_write(REG_MASK, 32'hff);
    for (int tone = 0; tone < 3; tone++) begin
      foreach (order[k]) begin
        order[k] = k;
      end
      order.shuffle();
      foreach (order[k]) begin
        if (!(tone == 0 && order[k] == first_term && offset % 2 == 0)) begin
          coef_write(tone, order[k], term_code(tone, order[k], 3));
        end
      end
    end
    reg_write(REG_CTRL, 32'd1);
  endtask

  task automatic hit_traffic(input int offset, input string which);
    int start;
    abort        = 1'b0;
    traffic_done = 1'b0;
    start        = first_cycles.size();
    fork
      mid_traffic(offset);
      begin
        while (first_cycles.size() == start) begin
          @(negedge clk);
        end
        repeat (offset) @(negedge clk);
        if (which == "rst_n") begin
          rst_n = 1'b0;
          abort = 1'b1;
          idle(RESET_CYCLES);
        end else if (which == "pc_rst_n") begin
          pc_rst_n = 1'b0;
          abort    = 1'b1;
          idle(RESET_CYCLES);
        end else begin
          pc_iso_en = 1'b1;
          abort     = 1'b1;
          idle(1);
          pc_clk_en = 1'b0;
          idle(1);
          pc_rst_n = 1'b0;
          idle(3);
          pc_clk_en = 1'b1;
          idle(RESET_CYCLES);
        end
        while (!traffic_done) begin
          @(negedge clk);
        end
      end
    join
    abort = 1'b0;

    // Release, with the first word presented for the first edge after it
    if (which == "rst_n") begin
      rst_n = 1'b1;
      first_access(offset, 3, 4);
    end else if (which == "pc_rst_n") begin
      pc_rst_n = 1'b1;
      first_access(offset, 1, 1);
    end else begin
      pc_rst_n = 1'b1;
      idle(2);
      pc_iso_en = 1'b0;
      first_access(offset, 1, 1);
    end
  endtask

  task automatic test_resets();
    power_up();
    reg_write(REG_MASK, 32'hff);
    for (int tone = 0; tone < 3; tone++) begin
      load_tone(tone, 3);
    end
    reg_write(REG_CTRL, 32'd1);

    for (int offset = 0; offset < SWEEP; offset++) begin
      hit_traffic(offset, reset_name);
      reload(offset);
      for (int tone = 0; tone < 3; tone++) begin
        send_tone((tone == 0) ? TYPE_FIRST : TYPE_SAMPLE, random_tone());
      end
      wait_output($sformatf("tones after the reset at offset %0d", offset));
      status(2'd0);
      reg_write(REG_FLAG_CLEAR, 32'h0000_ffff);
      wait_output("status after the reset");
    end

    // Power-down and power-up in the order of the specification, with
    // bypass traffic running and a write at the first edge after isolation
    reg_write(REG_CTRL, 32'd0);
    fork
      begin
        for (int tone = 0; tone < 24; tone++) begin
          send_tone((tone == 0) ? TYPE_FIRST : TYPE_SAMPLE, random_tone());
        end
      end
      begin
        idle(5);
        pc_iso_en = 1'b1;
        idle(3);
        pc_clk_en = 1'b0;
        idle(3);
        pc_rst_n = 1'b0;
        idle(10);
        pc_clk_en = 1'b1;
        idle(RESET_CYCLES);
        pc_rst_n = 1'b1;
        idle(3);
      end
    join
    pc_iso_en = 1'b0;
    first_access(0, 1, 1);
    reload(0);
    for (int tone = 0; tone < 3; tone++) begin
      send_tone((tone == 0) ? TYPE_FIRST : TYPE_SAMPLE, random_tone());
    end
    wait_output("tones after the power sequence");
    $display("resets: %s swept over %0d offsets, %0d zeroed beats", reset_name, SWEEP, zero_beats);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  // Tones of a short symbol with random writes to their own, the next and
  // other indices, gaps, mask writes, status words and output stalls.

  localparam int RANDOM_INDICES = 16;
  localparam int RANDOM_TONES   = 400;

  task automatic test_random();
    int index;
    int writes;
    int target;
    int choice;
    power_up();
    reg_write(REG_MASK, 32'hff);
    for (int tone = 0; tone < RANDOM_INDICES; tone++) begin
      load_tone(tone, 5);
    end
    reg_write(REG_CTRL, 32'd1);

    index = RANDOM_INDICES;
    for (int n = 0; n < RANDOM_TONES; n++) begin
      if (n % 100 == 0) begin
        ready_percent = (n == 0) ? 100 : 30 + 35 * ((n / 100) % 3);
      end
      if (index >= RANDOM_INDICES - 1 || $urandom_range(15) == 0) begin
        index = 0;
        send_tone(TYPE_FIRST, random_tone());
      end else begin
        index++;
        send_tone(TYPE_SAMPLE, random_tone());
      end
      writes = ($urandom_range(3) == 0) ? 0 : $urandom_range(16);
      for (int w = 0; w < writes; w++) begin
        choice = $urandom_range(3);
        if (choice == 0) begin
          target = index;
        end else if (choice == 1) begin
          target = (index + 1) % RANDOM_INDICES;
        end else begin
          target = $urandom_range(RANDOM_INDICES - 1);
        end
        coef_write(target, $urandom_range(TERMS - 1), 16'($urandom));
      end
      if ($urandom_range(7) == 0) begin
        idle($urandom_range(24));
      end
      if ($urandom_range(15) == 0) begin
        status(2'($urandom_range(2)));
      end
      if ($urandom_range(31) == 0) begin
        reg_write(REG_MASK, 32'($urandom_range(255)));
      end
    end
    ready_percent = 100;
    status(2'd0);
    wait_output("random traffic");
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic [63:0] fail_bits;

  task automatic poll_status(output logic [63:0] data);
    int count_before;
    int waited;
    count_before = polled_count;
    status_poll = 1'b1;
    status(2'd0);
    status_poll = 1'b0;
    waited = 0;
    while (polled_count == count_before) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail("status word not returned");
      end
    end
    data = polled_data;
  endtask

  task automatic check_bist_result(input logic [63:0] data);
    if (data[2] || !data[0]) begin
      fail($sformatf("status after BIST: busy %b ready %b", data[2], data[0]));
    end
    if ((data & ST_BIST_FAIL) !== fail_bits) begin
      fail($sformatf("bist_fail %04h, expected %04h", data[29:16], fail_bits[29:16]));
    end
  endtask

  task automatic wait_bist(input int start_edge, input int step, output int cycles_to_done);
    logic [63:0] data;
    do begin
      idle(step);
      poll_status(data);
      if (cycle - start_edge > 3 * bist_cycles) begin
        fail("BIST did not end");
      end
    end while (!data[3]);
    cycles_to_done = cycle - start_edge;
    check_bist_result(data);
  endtask

  task automatic test_bist();
    int start_edge;
    int length;
    int done_edge;
    fail_bits = '0;
    if (fault_macro >= 0) begin
      fail_bits[16 + fault_macro]          = 1'b1;
      fail_bits[16 + fault_macro + MACROS] = 1'b1;
    end

    power_up();
    reg_write(REG_MASK, 32'hff);
    for (int tone = 0; tone < 6; tone++) begin
      load_tone(tone, 2);
    end
    reg_write(REG_CTRL, 32'd1);

    // Start behind canceller tones and queued writes
    for (int tone = 0; tone < 4; tone++) begin
      send_tone((tone == 0) ? TYPE_FIRST : TYPE_SAMPLE, random_tone());
    end
    join_writes(4, 6);
    bist_start();
    start_edge = last_take_cycle;

    // Behind it: bypass tones, refused writes, enable and start
    for (int tone = 4; tone < 8; tone++) begin
      send_tone(TYPE_SAMPLE, random_tone());
    end
    join_writes(5, 3);
    reg_write(REG_CTRL, 32'd1);
    bist_start();
    status_care = ST_CARE | ST_BIST_BUSY | ST_BIST_DONE;
    status(2'd0);
    status_care = ST_CARE;
    status(2'd2);
    wait_output("tones during BIST");
    wait_bist(start_edge, 256, length);
    bist_running = 1'b0;
    $display("bist: first run done within %0d cycles of its start word, behind traffic", length);

    // Alone, with its end found to the cycle by status words back to back
    reg_write(REG_FLAG_CLEAR, 32'h0000_ffff);
    bist_start();
    start_edge = last_take_cycle;
    idle(bist_cycles - 32);
    poll_data.delete();
    poll_cycles.delete();
    status_poll = 1'b1;
    for (int n = 0; n < 64; n++) begin
      status(2'd0);
    end
    status_poll = 1'b0;
    wait_output("status words at the end of BIST");
    done_edge = -1;
    foreach (poll_data[n]) begin
      if (done_edge < 0 && poll_data[n][3]) begin
        done_edge = poll_cycles[n];
        check_bist_result(poll_data[n]);
      end
    end
    if (done_edge < 0) begin
      wait_bist(start_edge, 64, length);
      fail($sformatf("BIST took about %0d cycles, expected %0d", length, bist_cycles));
    end
    length = done_edge - start_edge - BIST_LINK_EDGES;
    bist_running = 1'b0;
    $display("bist: a run of %0d cycles", length);
    if (length != bist_cycles) begin
      fail($sformatf("BIST took %0d cycles, expected %0d", length, bist_cycles));
    end

    // The store works again once reloaded
    for (int tone = 0; tone < 2; tone++) begin
      load_tone(tone, 4);
    end
    reg_write(REG_CTRL, 32'd1);
    for (int tone = 0; tone < 2; tone++) begin
      send_tone((tone == 0) ? TYPE_FIRST : TYPE_SAMPLE, random_tone());
    end
    status(2'd0);
    wait_output("tones after BIST");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reset=%s", reset_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("bist_cycles=%d", bist_cycles));
    void'($urandom(seed));
    clear_reference();

    unique case (test_name)
      "map":    test_map();
      "join":   test_join();
      "resets": test_resets();
      "random": test_random();
      "bist":   test_bist();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    idle(20);
    if (expected.size() != 0) begin
      fail($sformatf("%0d records never received", expected.size()));
    end
    finishing = 1'b1;
    idle(1);
    if (extra_errors != 0) begin
      fail($sformatf("%0d errors at the macro pins", extra_errors));
    end
    if (!failed) begin
      $display("m7_store test=%s records %0d, largest latency %0d, refused writes %0d",
               test_name, received_count, max_latency, refused_writes);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
