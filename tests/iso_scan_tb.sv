// ----------------------------------------------------------------------------
// iso_scan_tb.sv - isolation clamps in scan shift, capture and exit
// ----------------------------------------------------------------------------
module iso_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS       = 24;
  localparam int  FIRST_BAND   = 18;
  localparam int  MAX_SHIFTS   = 4096;
  localparam int  MIN_COMPARE  = 32;
  localparam int  REPORT_LIMIT = 2;
  localparam real PERIOD       = 40.0;
  localparam real TX_OFFSET    = 13.0;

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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [23:0]  scan_in = 24'bx;
  logic [23:0]  scan_out;

  sesia_vec dut (.*);

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  int unsigned seed;
  int          shifts;
  int          fill;
  int          function_cycles;
  bit          powered;

  // pattern[n][j] enters chain n before rising edge j + 1 of the shift, and
  // seen[n][k] is its scan_out after rising edge k + 1
  logic        pattern [CHAINS][MAX_SHIFTS];
  logic        seen    [CHAINS][MAX_SHIFTS];

  string       phase          = "start";
  bit          clamp_armed    = 1'b0;
  bit          output_armed   = 1'b0;
  int          samples        = 0;
  int          clamp_open     = 0;
  int          clamp_changes  = 0;
  int          output_unknown = 0;
  int          unknown_count [string];
  int          reports        = 0;
  int          pins_held      = 0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
    end
  end

  // Same period as clk, so exactly one rising edge of each clock lies
  // between two falling edges of clk
  initial begin
    #(TX_OFFSET);
    forever begin
      #(PERIOD / 2.0);
      txclk = ~txclk;
    end
  end

  // ==========================================================================
  // Watches
  // ==========================================================================

  task automatic note(input string message);
    reports++;
    if (reports <= REPORT_LIMIT) begin
      $display("ISO ERROR %s %0.1f ns: %s", phase, $realtime, message);
    end
  endtask

  task automatic clamp_seen(input string name, input logic value);
    clamp_changes++;
    note($sformatf("clamp %s output went to %b", name, value));
  endtask

  task automatic output_seen(input string name, input bit armed);
    unknown_count[name]++;
    output_unknown++;
    if (armed) begin
      note($sformatf("block output %s unknown", name));
    end
  endtask

  // The counts are taken whether or not the watch is armed, so that an
  // unjudged phase still reports them
  task automatic check_outputs();
    if ($isunknown(sym_in_ready))                   output_seen("sym_in_ready", output_armed);
    if ($isunknown(sym_out_valid))                  output_seen("sym_out_valid", output_armed);
    if ($isunknown(sym_out_type))                   output_seen("sym_out_type", output_armed);
    if ($isunknown(sym_out_data))                   output_seen("sym_out_data", output_armed);
    if ($isunknown(tb_out_valid))                   output_seen("tb_out_valid", output_armed);
    if ($isunknown(tb_out_data))                    output_seen("tb_out_data", output_armed);
    if ($isunknown(scan_out[FIRST_BAND-1:0]))       output_seen("scan_out[17:0]", output_armed);
    if ($isunknown(scan_out[CHAINS-1:FIRST_BAND]))  output_seen("scan_out[23:18]", output_armed);
  endtask

  // Clamp list, probe force, pinned flops and the isolation enable
  `include `ISO_SCAN_WATCH

  task automatic sample();
    int    open;
    string first;

    samples++;
    if (clamp_armed) begin
      open_clamps(open, first);
      if (open > 0) begin
        clamp_open += open;
        note($sformatf("%0d clamp outputs not at 0, first %s", open, first));
      end
    end
    if (output_armed) begin
      check_outputs();
    end
  endtask

  task automatic begin_phase(input string name);
    phase          = name;
    reports        = 0;
    samples        = 0;
    clamp_open     = 0;
    clamp_changes  = 0;
    output_unknown = 0;
    unknown_count.delete();
  endtask

  task automatic end_phase();
    string counts = "";
    foreach (unknown_count[name]) begin
      counts = {counts, $sformatf(" %s %0d", name, unknown_count[name])};
    end
    $display("ISO PHASE %s samples %0d clamp_open %0d clamp_changes %0d output_unknown %0d",
             phase, samples, clamp_open, clamp_changes, output_unknown);
    $display("ISO UNKNOWN %s%s", phase, counts);
  endtask

  // ==========================================================================
  // Scan steps
  // ==========================================================================

  task automatic new_pattern();
    for (int n = 0; n < CHAINS; n++) begin
      for (int j = 0; j < shifts; j++) begin
        pattern[n][j] = $urandom_range(1, 0);
      end
    end
  endtask

  // Starts and ends at a falling edge of clk with scan_en high. Block outputs
  // are watched from shift watch_from on, once every judged flop holds a
  // pattern bit.
  task automatic shift(input int watch_from);
    for (int j = 0; j <= shifts; j++) begin
      if (j > 0) begin
        @(negedge clk);
        output_armed = (j >= watch_from);
        sample();
        for (int n = 0; n < CHAINS; n++) begin
          seen[n][j - 1] = scan_out[n];
        end
      end
      for (int n = 0; n < CHAINS; n++) begin
        scan_in[n] = (j < shifts) ? pattern[n][j] : 1'b0;
      end
    end
  endtask

  // The delay is the one shift count at which the whole pattern reappears
  task automatic judge(input int first, input int last);
    for (int n = first; n <= last; n++) begin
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
      $display("ISO CHAIN %s %0d delay %s unknown %0d", phase, n,
               delay < 0 ? "none" : $sformatf("%0d", delay), unknown);
    end
  endtask

  // One rising edge of each clock with scan_en low. The shift before it
  // leaves the isolation register open, so the capture shows in that register.
  task automatic capture();
    logic shifted_in = isolation_flop();

    scan_en = 1'b0;
    @(negedge clk);
    sample();
    $display("ISO CAPTURED %s before %b after %b", phase, shifted_in, isolation_flop());
  endtask

  task automatic pin_report(input string name, input logic value, input logic held);
    if (held === value) begin
      pins_held++;
    end
    $display("ISO PINNED %s value %b held %b", name, value, held);
  endtask

  // ==========================================================================
  // Canceller powered: chains 0 to 17 through the open clamps
  // ==========================================================================

  task automatic run_powered();
    pc_iso_en = 1'b0;
    pc_clk_en = 1'b1;
    pc_rst_n  = 1'b1;
    @(negedge clk);

    begin_phase("powered");
    new_pattern();
    shift(shifts + 1);
    end_phase();
    judge(0, FIRST_BAND - 1);
  endtask

  // ==========================================================================
  // Canceller off: clamps in shift, capture and scan exit
  // ==========================================================================

  task automatic run_isolated();
    int open;
    int open_cycles = 0;
    string first;
    logic enable_after;

    @(negedge clk);
    unknown_inputs(open);
    $display("ISO INPUTS unknown %0d", open);
    clamp_armed = 1'b1;

    // Load every band flop, then shift on with the outputs watched
    begin_phase("load");
    new_pattern();
    pin_flops();
    shift(fill);
    end_phase();
    judge(FIRST_BAND, CHAINS - 1);

    begin_phase("capture");
    output_armed = 1'b1;
    capture();
    scan_en = 1'b1;
    end_phase();

    // Unload shows every captured band flop at a scan output
    begin_phase("unload");
    new_pattern();
    pin_flops();
    shift(0);
    end_phase();
    judge(FIRST_BAND, CHAINS - 1);

    // Capture, then scan_mode falls with scan_en low and clk running
    begin_phase("exit");
    output_armed = 1'b1;
    capture();
    scan_mode = 1'b0;
    scan_in   = 24'd0;
    #1;
    sample();
    repeat (function_cycles) begin
      @(negedge clk);
      sample();
    end
    end_phase();

    // Shift that leaves the isolation register open, and scan_mode falls
    // with no capture before it
    begin_phase("reload");
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    new_pattern();
    pin_flops();
    shift(fill);
    end_phase();
    check_pins();

    begin_phase("no_capture");
    clamp_armed = 1'b0;
    output_armed = 1'b0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 24'd0;
    #1;
    enable_after = iso_enable();
    for (int cycle = 0; cycle <= function_cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      samples++;
      open_clamps(open, first);
      if (open > 0) begin
        open_cycles++;
      end
      check_outputs();
    end
    end_phase();
    $display("ISO OPEN cycles %0d watched %0d enable_after_fall %b pinned %0d held %0d",
             open_cycles, function_cycles + 1, enable_after, PINNED, pins_held);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("shifts=%d", shifts)) shifts = 400;
    if (!$value$plusargs("fill=%d", fill)) fill = shifts;
    if (!$value$plusargs("function_cycles=%d", function_cycles)) function_cycles = 32;
    powered = $test$plusargs("powered");
    if (shifts > MAX_SHIFTS || fill > shifts) begin
      $display("ISO RESULT FAIL %0d shifts (fill %0d) do not fit the bench limit of %0d", shifts, fill, MAX_SHIFTS);
      $error("iso_scan_tb failed");
      $finish;
    end
    void'($urandom(seed));

    if (powered) begin
      run_powered();
    end else begin
      run_isolated();
    end
    $display("ISO END");
    $finish;
  end

endmodule
