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
  localparam real PULSE_START  = 2.0;
  localparam real PULSE_SHORT  = 1.0;
  localparam real PULSE_EDGE   = 10.0;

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
  int          stopped_cycles;
  int          reset_cycles;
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
  bit          clk_stopped    = 1'b0;
  int          rising_edges   = 0;

  // Isolation enable, open while it is not 0
  bit          enable_open    = 1'b0;
  realtime     open_since     = 0.0;
  realtime     open_time      = 0.0;
  int          open_pulses    = 0;
  int          enable_changes = 0;

  // A stopped clk stays low and restarts on its own grid with a rising edge
  initial begin
    forever begin
      #(PERIOD / 2.0);
      if (clk || !clk_stopped) begin
        clk = ~clk;
      end
    end
  end

  always @(posedge clk) rising_edges++;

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

  // Every change counts, since a clamp that must stay at 0 has no legal
  // change. A zero-width pulse can be back at 0 when this runs.
  task automatic clamp_seen(input string name, input logic value);
    clamp_changes++;
    note($sformatf("clamp %s output changed, now %b", name, value));
  endtask

  task automatic enable_seen(input logic level);
    enable_changes++;
    if (level !== 1'b0 && !enable_open) begin
      enable_open = 1'b1;
      open_since  = $realtime;
      open_pulses++;
    end else if (level === 1'b0 && enable_open) begin
      enable_open = 1'b0;
      open_time  += $realtime - open_since;
    end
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
    open_time      = 0.0;
    open_since     = $realtime;
    open_pulses    = enable_open;
    enable_changes = 0;
  endtask

  task automatic end_phase();
    string counts = "";
    string clamps;
    foreach (unknown_count[name]) begin
      counts = {counts, $sformatf(" %s %0d", name, unknown_count[name])};
    end
    if (enable_open) begin
      open_time += $realtime - open_since;
      open_since = $realtime;
    end
    clamps = $sformatf("samples %0d clamp_open %0d clamp_changes %0d output_unknown %0d",
                       samples, clamp_open, clamp_changes, output_unknown);
    $display("ISO PHASE %s %s enable_changes %0d open_pulses %0d open_ps %0d",
             phase, clamps, enable_changes, open_pulses, $rtoi(open_time * 1000.0));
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
    $display("ISO PINNED %s %s value %b held %b", phase, name, value, held);
  endtask

  // ==========================================================================
  // Scan exit without capture and pulses on pc_iso_en
  // ==========================================================================

  // Shift that leaves the isolation register open and the band out of reset
  task automatic reload(input string name);
    begin_phase(name);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    new_pattern();
    pin_flops();
    shift(fill);
    end_phase();
    check_pins();
  endtask

  // clk stops low after the last shift edge, and scan_mode falls a quarter
  // period later with no capture edge in between
  task automatic fall_stopped(input string name);
    int edges = rising_edges;

    begin_phase(name);
    output_armed = 1'b1;
    clk_stopped  = 1'b1;
    #(PERIOD / 4.0);
    edges     = rising_edges - edges;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 24'd0;
    #1;
    $display("ISO FALL %s rising_edges %0d enable_after %b rst_n %b stopped_cycles %0d",
             name, edges, iso_enable(), rst_n, stopped_cycles);
    sample();
    repeat (stopped_cycles) begin
      #(PERIOD);
      sample();
    end
    end_phase();
  endtask

  task automatic clock_run(input string name, input int cycles);
    begin_phase(name);
    output_armed = 1'b1;
    clk_stopped  = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      sample();
    end
    end_phase();
  endtask

  // Low pulse on pc_iso_en that starts a delay after a rising edge of clk
  task automatic iso_pulse(input real start, input real width);
    int edges;

    @(posedge clk);
    #(start);
    edges     = rising_edges;
    pc_iso_en = 1'b0;
    #(width);
    pc_iso_en = 1'b1;
    $display("ISO PULSE %s width_ps %0d rising_edges %0d", phase, $rtoi(width * 1000.0), rising_edges - edges);
    @(negedge clk);
    sample();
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

    // Shift that leaves the isolation register open, then scan_mode falls
    // with clk stopped and no capture edge
    reload("reload");
    fall_stopped("fall_stop");
    clock_run("fall_run", function_cycles);

    // The same, with rst_n low from before the fall until some clk cycles after
    reload("reset_load");
    rst_n = 1'b0;
    fall_stopped("reset_stop");
    clock_run("reset_held", reset_cycles);
    rst_n = 1'b1;
    clock_run("released", function_cycles);

    // Pulses on pc_iso_en in shift, once the hold has seen it high. The
    // pulse across a rising edge is only measured, so its clamps are not
    // watched.
    begin_phase("pulse");
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (2) begin
      @(negedge clk);
      sample();
    end
    iso_pulse(PULSE_START, PULSE_SHORT);
    iso_pulse(PULSE_START, PERIOD - 2.0 * PULSE_START);
    end_phase();

    begin_phase("pulse_edge");
    clamp_armed = 1'b0;
    iso_pulse(PERIOD - PULSE_EDGE / 2.0, PULSE_EDGE);
    end_phase();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("shifts=%d", shifts)) shifts = 400;
    if (!$value$plusargs("fill=%d", fill)) fill = shifts;
    if (!$value$plusargs("function_cycles=%d", function_cycles)) function_cycles = 32;
    if (!$value$plusargs("stopped_cycles=%d", stopped_cycles)) stopped_cycles = 8;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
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
