// ----------------------------------------------------------------------------
// stream_tb.sv - vector replay with unknown-value checks at the ports
// ----------------------------------------------------------------------------
module stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          RECORDS        = 65536;
  localparam logic [79:0] UNFILLED       = {80{1'b1}};
  localparam real         CLK_PERIOD     = 8.5106;
  localparam real         TX_PERIOD      = 6.6667;
  localparam real         TX_OFFSET      = 1.37;

  // Synchronizer stages plus one edge for the first flop behind them
  localparam int          SYNC_EDGES     = 4;
  localparam int          STALL_LIMIT    = 20000;
  localparam int          END_QUIET      = 200;
  localparam int          REPORT_LIMIT   = 12;

  localparam logic [7:0]  OP_END         = 8'h00;
  localparam logic [7:0]  OP_BEAT        = 8'h01;
  localparam logic [7:0]  OP_GAP         = 8'h02;
  localparam logic [7:0]  OP_DRAIN       = 8'h03;
  localparam logic [7:0]  OP_PC          = 8'h04;
  localparam logic [7:0]  OP_FIGURE      = 8'h05;
  localparam logic [7:0]  OP_RESET       = 8'h06;
  localparam logic [7:0]  OP_MARK        = 8'h07;

  localparam logic [7:0]  EXP_END        = 8'h00;
  localparam logic [7:0]  EXP_BEAT       = 8'h01;
  localparam logic [7:0]  EXP_STATUS_ANY = 8'h03;
  localparam logic [7:0]  EXP_SYNC       = 8'h04;

  localparam logic [1:0]  TYPE_STATUS    = 2'd2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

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
  logic         pc_iso_en = 1'b1;
  logic         pc_clk_en = 1'b0;
  logic         pc_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [23:0]  scan_in = 24'd0;
  logic [23:0]  scan_out;

  sesia_vec dut (.*);

  // ==========================================================================
  // Settings and vectors
  // ==========================================================================

  string       in_path;
  string       out_path;
  int unsigned seed;
  int          ready_percent;
  int          stall_limit;
  bit          idle_unknown;
  bit          check_data;
  bit          unknown_noted;

  logic [79:0] stim       [RECORDS];
  logic [79:0] expect_rec [RECORDS];
  int          stim_count   = 0;
  int          expect_count = 0;

  int          status_pages [$];
  int          errors      = 0;
  int          cycle       = 0;
  int          exp_ptr     = 0;
  int          beats_in    = 0;
  int          beats_out   = 0;
  int          statuses    = 0;
  int          progress    = 0;
  int          sync_count  = 0;
  bit          tx_reset_done;

  // Unknown-value watch, armed per clock once its reset is released and synchronized
  bit          clk_armed   = 1'b0;
  bit          tx_armed    = 1'b0;
  bit          x_at_start  = 1'b0;
  int          clk_checked = 0;
  int          tx_checked  = 0;
  int          x_in_ready  = 0;
  int          x_out_valid = 0;
  int          x_out_type  = 0;
  int          x_out_data  = 0;
  int          x_scan_out  = 0;
  int          x_tb_valid  = 0;
  int          x_tb_data   = 0;
  logic [23:0] x_scan_bits = '0;
  int          x_first     = -1;
  string       x_first_name;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("STREAM ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  function automatic string status_text(input logic [63:0] data);
    return $sformatf("ready %b cancel_en %b bist_busy %b bist_done %b path %b mask %02h bist_fail %04h flags %04h",
                     data[0], data[1], data[2], data[3], data[4], data[15:8], data[29:16], data[47:32]);
  endfunction

  // Pages of the status requests taken between tones, in stream order
  task automatic frame_pages();
    int position = 0;
    for (int k = 0; k < stim_count; k++) begin
      if (stim[k][79:72] == OP_RESET && stim[k][0]) begin
        position = 0;
      end
      if (stim[k][79:72] != OP_BEAT) begin
        continue;
      end
      case (stim[k][65:64])
        2'd0: position = (position + 1) % 4;
        2'd1: position = 1;
        2'd2: if (position == 0 && stim[k][63:60] == 4'h3) status_pages.push_back(stim[k][1:0]);
        default: ;
      endcase
    end
  endtask

  task automatic read_vectors();
    int handle;

    if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("out=%s", out_path)) begin
      fail("plusargs +in=FILE and +out=FILE are required");
      return;
    end
    foreach (stim[k]) begin
      stim[k]       = UNFILLED;
      expect_rec[k] = UNFILLED;
    end
    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", in_path));
      return;
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", out_path));
      return;
    end
    $fclose(handle);
    $readmemh(in_path, stim);
    $readmemh(out_path, expect_rec);

    stim_count = 0;
    while (stim_count < RECORDS && stim[stim_count] !== UNFILLED && stim[stim_count][79:72] != OP_END) begin
      stim_count++;
    end
    expect_count = 0;
    while (expect_count < RECORDS && expect_rec[expect_count] !== UNFILLED &&
           expect_rec[expect_count][79:72] != EXP_END) begin
      expect_count++;
    end
    frame_pages();
    if (stim_count == RECORDS || stim[stim_count] === UNFILLED) begin
      fail($sformatf("%s has no END record", in_path));
    end
    if (expect_count == RECORDS || expect_rec[expect_count] === UNFILLED) begin
      fail($sformatf("%s has no END record", out_path));
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(TX_OFFSET);
    forever begin
      #(TX_PERIOD / 2.0);
      txclk = ~txclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Unknown values at the outputs, sampled in the middle of each cycle
  // ==========================================================================

  task automatic note_unknown(input string name, input string value, inout int count);
    count++;
    if (x_first < 0) begin
      x_first      = cycle;
      x_first_name = name;
      $display("STREAM %s %0.1f ns cycle %0d: %s unknown (%s)", unknown_noted ? "NOTE" : "ERROR",
               $realtime, cycle, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (clk_armed) begin
      clk_checked++;
      if ($isunknown(sym_in_ready)) note_unknown("sym_in_ready", $sformatf("%b", sym_in_ready), x_in_ready);
      if ($isunknown(sym_out_valid)) note_unknown("sym_out_valid", $sformatf("%b", sym_out_valid), x_out_valid);
      if ($isunknown(sym_out_type)) note_unknown("sym_out_type", $sformatf("%b", sym_out_type), x_out_type);
      if ($isunknown(scan_out)) begin
        note_unknown("scan_out", $sformatf("%b", scan_out), x_scan_out);
        for (int n = 0; n < 24; n++) begin
          if ($isunknown(scan_out[n])) x_scan_bits[n] = 1'b1;
        end
      end
      if (check_data && $isunknown(sym_out_data)) begin
        note_unknown("sym_out_data", $sformatf("%h", sym_out_data), x_out_data);
      end
    end
  end

  always @(negedge txclk) begin
    if (tx_armed) begin
      tx_checked++;
      if ($isunknown(tb_out_valid)) note_unknown("tb_out_valid", $sformatf("%b", tb_out_valid), x_tb_valid);
      if (check_data && $isunknown(tb_out_data)) note_unknown("tb_out_data", $sformatf("%h", tb_out_data), x_tb_data);
    end
  end

  // Light through-bus traffic once its reset is released
  always @(negedge txclk) begin
    if (tx_rst_n) begin
      tb_in_valid <= $urandom_range(1, 0);
      tb_in_data  <= {8{$urandom}};
    end
  end

  // ==========================================================================
  // Output checker
  // ==========================================================================

  task automatic check_output(input logic [1:0] beat_type, input logic [63:0] data);
    logic [7:0]  kind;
    logic [1:0]  want_type;
    logic [63:0] want_data;
    int          page;

    beats_out++;
    progress = cycle;
    if (exp_ptr >= expect_count) begin
      fail($sformatf("beat type %0d data %016h after the last expected record", beat_type, data));
      return;
    end
    kind      = expect_rec[exp_ptr][79:72];
    want_type = expect_rec[exp_ptr][65:64];
    want_data = expect_rec[exp_ptr][63:0];
    if (beat_type === TYPE_STATUS) begin
      page = status_pages.size() > 0 ? status_pages.pop_front() : -1;
      statuses++;
      if (page == 0) begin
        $display("STREAM STATUS %0d page 0: %016h, %s", statuses, data, status_text(data));
      end else begin
        $display("STREAM STATUS %0d page %0d: %016h", statuses, page, data);
      end
    end

    case (kind)
      EXP_BEAT: begin
        if (beat_type !== want_type || data !== want_data) begin
          fail($sformatf("record %0d: got type %0d data %016h, expected type %0d data %016h",
                         exp_ptr, beat_type, data, want_type, want_data));
          if (want_type == TYPE_STATUS && page == 0) begin
            $display("STREAM ERROR   got      %s", status_text(data));
            $display("STREAM ERROR   expected %s", status_text(want_data));
          end
        end
      end
      EXP_STATUS_ANY: begin
        if (beat_type !== want_type) begin
          fail($sformatf("record %0d: got type %0d, expected a status word", exp_ptr, beat_type));
        end
      end
      default: begin
        fail($sformatf("record %0d: expected record kind %0h is not replayed by this bench", exp_ptr, kind));
      end
    endcase
    exp_ptr++;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change at the falling edge of clk, so every transfer is judged from
  // values that stay still until the next rising edge.
  task automatic idle_input();
    sym_in_valid = 1'b0;
    if (idle_unknown) begin
      sym_in_type = 2'bxx;
      sym_in_data = {64{1'bx}};
    end
  endtask

  task automatic settle_and_watch();
    sym_out_ready = ($urandom_range(99, 0) < ready_percent);
    #0.1;
    if (sym_out_valid === 1'b1 && sym_out_ready) begin
      check_output(sym_out_type, sym_out_data);
    end
    if (cycle - progress > stall_limit) begin
      fail($sformatf("no progress for %0d cycles, %0d of %0d records received", stall_limit, exp_ptr, expect_count));
      finish_run();
    end
  endtask

  task automatic idle_cycle();
    @(negedge clk);
    idle_input();
    settle_and_watch();
  endtask

  task automatic offer_beat(input logic [1:0] beat_type, input logic [63:0] data);
    bit taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      sym_in_valid = 1'b1;
      sym_in_type  = beat_type;
      sym_in_data  = data;
      settle_and_watch();
      if ($isunknown(sym_in_ready)) begin
        fail("sym_in_ready unknown while a beat is offered");
        finish_run();
      end
      taken = sym_in_ready;
    end
    beats_in++;
    progress = cycle;
  endtask

  // Records ahead of the SYNC of this rst_n are cut off by it
  task automatic skip_to_sync();
    sync_count++;
    for (int k = exp_ptr; k < expect_count; k++) begin
      if (expect_rec[k][79:72] == EXP_SYNC) begin
        if (expect_rec[k][31:0] == sync_count) begin
          exp_ptr = k + 1;
        end
        break;
      end
    end
  endtask

  task automatic apply_reset(input logic [7:0] which, input int cycles);
    tx_reset_done = !which[1];
    if (which[1]) begin
      fork
        begin
          tx_rst_n = 1'b0;
          repeat (cycles) @(posedge txclk);
          @(negedge txclk);
          tx_rst_n = 1'b1;
          repeat (SYNC_EDGES) @(posedge txclk);
          tx_armed      = 1'b1;
          tx_reset_done = 1'b1;
        end
      join_none
    end
    if (which[0]) begin
      skip_to_sync();
      idle_cycle();
      rst_n = 1'b0;
      repeat (cycles) idle_cycle();
      rst_n = 1'b1;
      repeat (SYNC_EDGES) idle_cycle();
      clk_armed = 1'b1;
    end
    while (!tx_reset_done) idle_cycle();
    progress = cycle;
  endtask

  task automatic finish_run();
    $display("STREAM FIGURES records_in %0d beats_in %0d beats_out %0d statuses %0d matched %0d expected %0d",
             stim_count, beats_in, beats_out, statuses, exp_ptr, expect_count);
    $display("STREAM FIGURES cycles %0d clk_checked %0d tx_checked %0d unknown_at_start %0d",
             cycle, clk_checked, tx_checked, x_at_start);
    $display("STREAM UNKNOWN sym_in_ready %0d sym_out_valid %0d sym_out_type %0d scan_out %0d tb_out_valid %0d %s",
             x_in_ready, x_out_valid, x_out_type, x_scan_out, x_tb_valid,
             $sformatf("sym_out_data %0d tb_out_data %0d", x_out_data, x_tb_data));
`ifdef STREAM_FORCES
    report_probes();
`endif
    if (x_first >= 0) begin
      $display("STREAM FIRST UNKNOWN %s at cycle %0d, scan_out bits ever unknown %06h", x_first_name, x_first,
               x_scan_bits);
      if (!unknown_noted) begin
        errors++;
      end
    end
    if (!clk_armed || !tx_armed) begin
      fail("the unknown-value watch never started (no reset record)");
    end
    if (errors == 0) begin
      $display("STREAM RESULT PASS");
    end else begin
      $display("STREAM RESULT FAIL %0d errors", errors);
      $error("stream_tb failed");
    end
    $finish;
  endtask

  initial begin
    logic [7:0] op;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("stall_limit=%d", stall_limit)) stall_limit = STALL_LIMIT;
    idle_unknown  = $test$plusargs("idle_unknown");
    check_data    = $test$plusargs("check_data");
    unknown_noted = $test$plusargs("unknown_noted");
    void'($urandom(seed));
    read_vectors();
    if (errors > 0) begin
      finish_run();
    end

    // The state starts unknown, which the outputs show until both resets are
    // asserted, ahead of the first clock edge
    #0.5;
    x_at_start = $isunknown({sym_in_ready, sym_out_valid, sym_out_type, tb_out_valid});
    #0.5;
    rst_n    = 1'b0;
    tx_rst_n = 1'b0;

    for (int k = 0; k < stim_count; k++) begin
      op = stim[k][79:72];
      case (op)
        OP_BEAT: begin
          offer_beat(stim[k][65:64], stim[k][63:0]);
        end
        OP_GAP: begin
          repeat (stim[k][31:0]) idle_cycle();
        end
        OP_DRAIN: begin
          while (exp_ptr < stim[k][63:32]) idle_cycle();
          progress = cycle;
          repeat (stim[k][31:0]) idle_cycle();
          progress = cycle;
        end
        OP_PC: begin
          idle_cycle();
          pc_rst_n  = stim[k][2];
          pc_clk_en = stim[k][1];
          pc_iso_en = stim[k][0];
        end
        OP_RESET: begin
          apply_reset(stim[k][7:0], stim[k][31:16]);
        end
        OP_FIGURE, OP_MARK: begin
        end
        default: begin
          fail($sformatf("stimulus record %0d has unknown operation %0h", k, op));
        end
      endcase
    end

    while (exp_ptr < expect_count) idle_cycle();
    progress = cycle;
    repeat (END_QUIET) idle_cycle();
    finish_run();
  end

  // Forces and probes written for a netlist run, with their task report_probes
`ifdef STREAM_FORCES
  `include `STREAM_FORCES
`endif

endmodule
