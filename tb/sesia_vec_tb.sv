// ----------------------------------------------------------------------------
// sesia_vec_tb.sv - self-checking top-level testbench of sesia_vec
// ----------------------------------------------------------------------------
module sesia_vec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          RECORDS        = 131072;
  localparam logic [79:0] UNFILLED       = {80{1'b1}};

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
  localparam logic [7:0]  EXP_MAYBE_ZERO = 8'h02;
  localparam logic [7:0]  EXP_STATUS_ANY = 8'h03;
  localparam logic [7:0]  EXP_SYNC       = 8'h04;

  localparam logic [1:0]  TYPE_SYMBOL    = 2'd1;
  localparam logic [1:0]  TYPE_CONFIG    = 2'd2;

  localparam logic [3:0]  OPCODE_REG     = 4'h1;
  localparam logic [3:0]  OPCODE_COEF    = 4'h2;
  localparam logic [3:0]  OPCODE_BIST    = 4'h4;

  localparam int          LATENCY_LIMIT  = 64;
  localparam int          SYMBOL_LIMIT   = 14687;
  localparam int          SYMBOL_TONES   = 512;
  localparam int          TAIL_PULSES    = 48;
  localparam int          PHASE_SLACK    = 2;
  localparam int          END_QUIET      = 256;
  localparam int          STALL_LIMIT    = 30000;
  localparam int          RUN_LIMIT      = 2000000;
  localparam int          REPORT_LIMIT   = 20;
  localparam real         TX_PERIOD      = 6.6667;
  localparam real         TX_OFFSET      = 1.37;

  localparam int          REC_NONE       = -3;
  localparam int          REC_NOP        = -2;
  localparam int          REC_DECOY      = -1;

`ifdef SESIA_VEC_LANES
  localparam int          BUILT_LANES    = `SESIA_VEC_LANES;
`else
  localparam int          BUILT_LANES    = 7;
`endif

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk   = 1'b0;
  logic         txclk = 1'b0;
  logic         rst_n;
  logic         tx_rst_n;
  logic         sym_in_valid;
  logic         sym_in_ready;
  logic [1:0]   sym_in_type;
  logic [63:0]  sym_in_data;
  logic         sym_out_valid;
  logic         sym_out_ready;
  logic [1:0]   sym_out_type;
  logic [63:0]  sym_out_data;
  logic         tb_in_valid;
  logic [255:0] tb_in_data;
  logic         tb_out_valid;
  logic [255:0] tb_out_data;
  logic         pc_iso_en;
  logic         pc_clk_en;
  logic         pc_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  logic         tx_rst_script;
  logic         tx_rst_random;

  assign tx_rst_n = tx_rst_script & tx_rst_random;

`ifdef SESIA_VEC_LANES
  sesia_vec #(.LANES(`SESIA_VEC_LANES)) dut (.*);
`else
  sesia_vec dut (.*);
`endif

  // Through bus traffic and model
  bit           through_enable = 1'b0;
  int unsigned  through_seed   = 0;
  int           through_errors;
  int           through_words;
  int           through_resets;
  int           through_early;
  int           through_late;

  through_bus_check u_through_check (
    .txclk          (txclk),
    .tx_rst_n       (tx_rst_n),
    .enable         (through_enable),
    .seed           (through_seed),
    .tb_in_valid    (tb_in_valid),
    .tb_in_data     (tb_in_data),
    .tb_out_valid   (tb_out_valid),
    .tb_out_data    (tb_out_data),
    .errors         (through_errors),
    .words          (through_words),
    .resets         (through_resets),
    .early_releases (through_early),
    .late_releases  (through_late)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name;
  string       in_path;
  string       out_path;
  int unsigned seed;
  int          lanes;
  int          slot_cycles;
  real         clk_period;

  bit          gaps_everywhere    = 1'b0;
  bit          gaps_before_tones  = 1'b0;
  bit          random_out_ready   = 1'b0;
  bit          decoys             = 1'b0;
  bit          latency_enforced   = 1'b0;
  bit          period_everywhere  = 1'b0;
  bit          pairs_checked      = 1'b0;
  bit          figures            = 1'b0;
  bit          trace              = 1'b0;
  bit          random_tx_resets   = 1'b0;
  int          initial_reset      = 6;
  int          hang_limit         = 512;

  // ==========================================================================
  // Vector files and what the script implies
  // ==========================================================================

  logic [79:0] stim       [RECORDS];
  logic [79:0] expect_rec [RECORDS];
  int          stim_count;
  int          expect_count;

  // Per record: tone ordinal and beat position
  int          rec_tone   [RECORDS];
  int          rec_pos    [RECORDS];

  // Per tone, from the script
  int          tone_count;
  int          tone_beat_rec [4*RECORDS];
  int          tone_beats    [RECORDS];
  bit          tone_symbol   [RECORDS];
  int          symbol_of_tone [RECORDS];
  bit          tone_clean    [RECORDS];
  bit          tone_bypass   [RECORDS];
  bit          tone_peak     [RECORDS];
  bit          tone_late     [RECORDS];
  int          tone_stretch  [RECORDS];
  int          tone_items    [RECORDS];

  // Per stretch of tones with nothing but beats between them
  int          stretch_count;
  longint      stretch_out   [RECORDS];
  longint      stretch_bound [RECORDS];
  int          stretch_pairs [RECORDS];
  int          stretch_worst [RECORDS];

  // Per tone, measured
  int          tone_gap       [RECORDS];
  int          tone_in_first  [RECORDS];
  int          tone_out_first [RECORDS];
  int          tone_out_last  [RECORDS];

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int          cycle           = 0;
  bit          armed           = 1'b0;
  bit          script_done     = 1'b0;
  int          errors          = 0;
  int          progress_cycle  = 0;

  int          cur_rec         = REC_NONE;
  bit          in_take_now     = 1'b0;
  int          in_take_rec     = REC_NONE;
  int          in_take_edge    = 0;

  int          exp_ptr         = 0;
  int          out_pos         = 0;
  int          out_tone        = -1;
  int          last_out_tone   = -1;
  bit          zero_seen       = 1'b0;
  int          zero_from       = 0;
  int          hit_real        = 0;
  int          hit_zero        = 0;
  int          hit_partial     = 0;
  bit          out_held        = 1'b0;
  logic [1:0]  held_type;
  logic [63:0] held_data;
  int          low_edges       = 0;
  bit          outputs_checked = 1'b0;
  int          tone_queue [$];

  int          outputs         = 0;
  int          inputs          = 0;
  int          tones_out       = 0;
  int          latency_max     = 0;
  int          latency_tone    = -1;
  int          latency_count   = 0;
  int          latency_skipped = 0;
  int          bypass_checked  = 0;
  int          in_pairs        = 0;
  int          in_pair_worst   = 0;
  int          out_pairs       = 0;
  int          out_pair_worst  = 0;
  int          run_end_worst   = 0;
  int          stall_max       = 0;
  int          decoys_offered  = 0;
  int          main_resets     = 0;
  int          access_checks   = 0;
  int          access_first    = 99;
  int          access_last     = 0;
  int          sync_count      = 0;
  bit          dirty           = 1'b1;
  bit          out_ready_fixed = 1'b1;
  int          peak_first      = -1;
  int          peak_last       = -1;
  logic        pc_rst_now      = 1'b1;
  bit          pc_release      = 1'b0;
  int          pc_release_edge = 0;
  bit          tx_reset_busy   = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("BENCH FAIL: %0.3f ns, edge %0d: %s", $realtime, cycle, message);
    end
    if (errors == REPORT_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  function automatic string beat_text(input logic [1:0] beat_type, input logic [63:0] data);
    return $sformatf("type %0d data %016h", beat_type, data);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(TX_OFFSET);
        forever begin
          #(TX_PERIOD / 2.0);
          txclk = ~txclk;
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      low_edges <= low_edges + 1;
    end else begin
      low_edges <= 0;
    end
  end

  // ==========================================================================
  // Setup
  // ==========================================================================

  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lanes=%d", lanes)) begin
      lanes = BUILT_LANES;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.5106;
    end
    slot_cycles = (112 + lanes - 1) / lanes;
    trace       = $test$plusargs("trace");
    void'($urandom(seed));
    through_seed = seed * 32'd2654435761 + 32'd12345;

    case (test_name)
      "workload": begin
        latency_enforced  = 1'b1;
        period_everywhere = 1'b1;
        pairs_checked     = 1'b1;
        figures           = 1'b1;
      end
      "join": begin
        latency_enforced  = 1'b1;
        period_everywhere = 1'b1;
        pairs_checked     = 1'b1;
      end
      "latency": begin
        latency_enforced  = 1'b1;
        pairs_checked     = 1'b1;
        gaps_before_tones = 1'b1;
      end
      "lanes58": begin
        pairs_checked = 1'b1;
      end
      "backpressure": begin
        gaps_everywhere  = 1'b1;
        random_out_ready = 1'b1;
        decoys           = 1'b1;
        hang_limit       = 8192;
      end
      "resets": begin
        initial_reset    = 4;
        random_tx_resets = 1'b1;
      end
      "through": begin
        random_tx_resets = 1'b1;
      end
      "bist", "power", "refused", "malformed", "registers": begin
      end
      default: begin
        fail($sformatf("unknown run %s", test_name));
      end
    endcase
    out_ready_fixed = !random_out_ready;
    in_path  = {"tests/cases/", test_name, ".in.hex"};
    out_path = {"tests/cases/", test_name, ".out.hex"};
  endtask

  task automatic read_vectors();
    int handle;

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

    // Both files must end in END before the first unfilled entry
    stim_count = -1;
    for (int k = 0; k < RECORDS; k++) begin
      if (stim[k] === UNFILLED || $isunknown(stim[k])) begin
        break;
      end
      if (stim[k][79:72] == OP_END) begin
        stim_count = k + 1;
        break;
      end
    end
    if (stim_count < 0) begin
      fail($sformatf("%s has no END record", in_path));
    end
    expect_count = -1;
    for (int k = 0; k < RECORDS; k++) begin
      if (expect_rec[k] === UNFILLED || $isunknown(expect_rec[k])) begin
        break;
      end
      if (expect_rec[k][79:72] > EXP_SYNC) begin
        fail($sformatf("%s record %0d has unknown kind %0h", out_path, k, expect_rec[k][79:72]));
        break;
      end
      if (expect_rec[k][79:72] == EXP_END) begin
        expect_count = k + 1;
        break;
      end
    end
    if (expect_count < 0) begin
      fail($sformatf("%s has no END record", out_path));
    end
  endtask

  // --------------------------------------------------------------------------
  // Framing of the script: tones, stretches and where the bypass is certain
  // --------------------------------------------------------------------------

  task automatic frame_script();
    int         position      = 0;
    int         tone          = -1;
    int         items         = 0;
    int         last_timed    = -1;
    bit         after_gap     = 1'b0;
    int         symbol_index  = -1;
    bit         broken        = 1'b1;
    bit         bypass_sure   = 1'b1;
    bit         bist_started  = 1'b0;
    bit         peak          = 1'b0;
    logic       iso_now       = 1'b0;
    logic       reset_now     = 1'b1;
    logic [7:0] op;
    logic [1:0] beat_type;
    logic [63:0] data;

    tone_count    = 0;
    stretch_count = 0;

    for (int i = 0; i < stim_count; i++) begin
      op          = stim[i][79:72];
      beat_type   = stim[i][65:64];
      data        = stim[i][63:0];
      rec_tone[i] = -1;
      rec_pos[i]  = position;

      case (op)
        OP_BEAT: begin
          if (beat_type == TYPE_CONFIG || beat_type == 2'd3) begin
            items++;
            last_timed = -1;
            after_gap  = 1'b0;
            if (beat_type == TYPE_CONFIG && position == 0) begin
              if (data[63:60] == OPCODE_BIST) begin
                bypass_sure = 1'b1;
                broken      = 1'b1;
                if (!iso_now && reset_now) begin
                  bist_started = 1'b1;
                end
              end

              // Setting cancel_en is refused while ready is surely clear
              if (data[63:60] == OPCODE_REG && data[59:56] == 4'd0) begin
                if (!data[0]) begin
                  bypass_sure = 1'b1;
                end else if (!iso_now && reset_now && !bist_started) begin
                  bypass_sure = 1'b0;
                end
                broken = 1'b1;
              end
            end
          end else begin
            // A symbol start inside a tone closes it
            if (beat_type == TYPE_SYMBOL && position != 0) begin
              position = 0;
            end
            if (position == 0) begin
              tone = tone_count;
              tone_count++;
              if (broken || tone == 0) begin
                tone_stretch[tone] = stretch_count;
                stretch_count++;
              end else begin
                tone_stretch[tone]   = tone_stretch[tone - 1];
                tone_items[tone - 1] = items;
              end
              broken = 1'b0;
              items  = 0;
              if (beat_type == TYPE_SYMBOL) begin
                symbol_index++;
              end
              tone_items[tone]        = -1;
              tone_beats[tone]        = 0;
              tone_symbol[tone]       = (beat_type == TYPE_SYMBOL);
              symbol_of_tone[tone] = symbol_index;
              tone_clean[tone]        = 1'b1;
              tone_bypass[tone]       = bypass_sure;
              tone_peak[tone]         = peak;
              tone_late[tone]         = after_gap;
              tone_gap[tone]          = 0;
              tone_in_first[tone]     = -1;
              tone_out_first[tone]    = -1;
              tone_out_last[tone]     = -1;
            end else if (last_timed != tone) begin
              tone_clean[tone] = 1'b0;
            end
            rec_tone[i] = tone;
            rec_pos[i]  = position;
            tone_beat_rec[4*tone + position] = i;
            tone_beats[tone]++;
            items++;
            last_timed = tone;
            after_gap  = 1'b0;
            position++;
            if (position == 4) begin
              position = 0;
            end
          end
        end
        OP_GAP: begin
          if (data[31:0] != 0) begin
            broken       = 1'b1;
            last_timed   = -1;
            after_gap    = 1'b1;
            bist_started = 1'b0;
          end
        end
        OP_DRAIN: begin
          broken       = 1'b1;
          last_timed   = -1;
          bist_started = 1'b0;
        end
        OP_PC: begin
          broken = 1'b1;
          if ((data[0] && !iso_now) || (!data[2] && reset_now)) begin
            bypass_sure = 1'b1;
          end
          iso_now   = data[0];
          reset_now = data[2];
        end
        OP_FIGURE: begin
          broken = 1'b1;
          if (data[7:0] == 8'd1) begin
            peak = 1'b1;
          end else if (data[7:0] == 8'd2) begin
            peak = 1'b0;
          end else begin
            fail($sformatf("stimulus record %0d: FIGURE event %0d", i, data[7:0]));
          end
        end
        OP_RESET: begin
          broken     = 1'b1;
          last_timed = -1;
          if (data[0]) begin
            position     = 0;
            bypass_sure  = 1'b1;
            bist_started = 1'b0;
          end
          if (data[1:0] == 2'd0) begin
            fail($sformatf("stimulus record %0d: RESET selects no reset", i));
          end
        end
        OP_MARK: begin
        end
        OP_END: begin
        end
        default: begin
          fail($sformatf("stimulus record %0d: unknown op %0h", i, op));
        end
      endcase
    end

    // Tones cut short by a symbol start or a reset are not clean
    for (int t = 0; t < tone_count; t++) begin
      if (tone_beats[t] != 4) begin
        tone_clean[t] = 1'b0;
      end
    end
    for (int s = 0; s < stretch_count; s++) begin
      stretch_out[s]   = 0;
      stretch_bound[s] = 0;
      stretch_pairs[s] = 0;
      stretch_worst[s] = 0;
    end
  endtask

  // ==========================================================================
  // Clock-side monitor, a quarter period after the falling edge
  // ==========================================================================

  // Inputs change only at the falling edge and outputs only at the rising
  // edge, so everything sampled here holds for the coming rising edge.
  always @(negedge clk) begin
    if (armed) begin
      #(clk_period / 4.0);
      monitor_clock_side(cycle + 1);
    end
  end

  task automatic monitor_clock_side(input int edge_index);
    in_take_now = 1'b0;

    // The power-on reset is judged from its first edge, later ones at once
    if (!rst_n) begin
      if (outputs_checked || low_edges >= 1) begin
        if ($isunknown({sym_out_valid, sym_in_ready, sym_out_type, sym_out_data, scan_out})) begin
          fail($sformatf("unknown output during rst_n: sym_out_valid %b sym_in_ready %b sym_out_type %b sym_out_data %h",
                         sym_out_valid, sym_in_ready, sym_out_type, sym_out_data));
        end
        if (sym_out_valid !== 1'b0 || sym_in_ready !== 1'b0) begin
          fail($sformatf("sym_out_valid %b, sym_in_ready %b during rst_n", sym_out_valid, sym_in_ready));
        end
        outputs_checked = 1'b1;
      end
      out_held = 1'b0;
      return;
    end

    // No unknown output once reset has acted
    if (outputs_checked) begin
      if ($isunknown({sym_out_valid, sym_in_ready, sym_out_type, sym_out_data})) begin
        fail($sformatf("unknown output: sym_out_valid %b sym_in_ready %b sym_out_type %b sym_out_data %h",
                       sym_out_valid, sym_in_ready, sym_out_type, sym_out_data));
      end
      if (scan_out !== '0) begin
        fail($sformatf("scan_out %h in functional mode", scan_out));
      end
    end

    // A beat offered at the output stays until taken
    if (out_held) begin
      if (sym_out_valid !== 1'b1 || sym_out_type !== held_type || sym_out_data !== held_data) begin
        fail($sformatf("output beat withdrawn or changed before it was taken: held %s, now valid %b %s",
                       beat_text(held_type, held_data), sym_out_valid, beat_text(sym_out_type, sym_out_data)));
      end
    end
    out_held  = (sym_out_valid === 1'b1) && (sym_out_ready !== 1'b1);
    held_type = sym_out_type;
    held_data = sym_out_data;

    if (sym_out_valid === 1'b1 && sym_out_ready === 1'b1) begin
      take_output(edge_index, sym_out_type, sym_out_data);
    end
    if (sym_in_valid === 1'b1 && sym_in_ready === 1'b1) begin
      in_take_now  = 1'b1;
      in_take_rec  = cur_rec;
      in_take_edge = edge_index;
      take_input(edge_index, cur_rec);
    end
  endtask

  // --------------------------------------------------------------------------
  // Input side
  // --------------------------------------------------------------------------

  task automatic take_input(input int edge_index, input int record);
    int tone;

    inputs++;
    progress_cycle = cycle;
    if (record == REC_DECOY) begin
      fail("a beat was taken while sym_in_ready was low");
      return;
    end
    if (record < 0 || rec_tone[record] < 0) begin
      return;
    end
    tone = rec_tone[record];
    if (rec_pos[record] == 0) begin
      tone_in_first[tone] = edge_index;
      tone_queue.push_back(tone);
      if (tone > 0 && tone_in_first[tone - 1] >= 0 && tone_stretch[tone] == tone_stretch[tone - 1] && out_ready_fixed) begin
        pace_input(tone, edge_index - tone_in_first[tone - 1]);
      end
    end
  endtask

  // Tones are taken at one per slot, or as fast as the link brings them
  task automatic pace_input(input int tone, input int interval);
    int stretch = tone_stretch[tone];
    int bound   = tone_items[tone - 1] + tone_gap[tone];

    if (bound < slot_cycles) begin
      bound = slot_cycles;
    end
    stretch_out[stretch]   += longint'(interval);
    stretch_bound[stretch] += longint'(bound);
    stretch_pairs[stretch]++;
    if (interval > stretch_worst[stretch]) begin
      stretch_worst[stretch] = interval;
    end
    if (back_to_back(tone - 1)) begin
      in_pairs++;
      if (interval > in_pair_worst) begin
        in_pair_worst = interval;
      end
      if (pairs_checked && interval > slot_cycles) begin
        fail($sformatf("tone %0d taken %0d cycles after tone %0d, sent right behind it, over T = %0d",
                       tone, interval, tone - 1, slot_cycles));
      end
    end
  endtask

  function automatic bit back_to_back(input int tone);
    return tone_clean[tone] && tone_items[tone] == 4 && tone_gap[tone + 1] == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Output side
  // --------------------------------------------------------------------------

  task automatic take_output(input int edge_index, input logic [1:0] beat_type, input logic [63:0] data);
    outputs++;
    progress_cycle = cycle;
    if (beat_type !== TYPE_CONFIG && out_pos == 0) begin
      zero_seen = 1'b0;
    end
    check_expected(beat_type, data);
    if (beat_type !== TYPE_CONFIG) begin
      follow_tone(edge_index, beat_type, data);
    end
  endtask

  task automatic check_expected(input logic [1:0] beat_type, input logic [63:0] data);
    logic [79:0] record;
    logic [1:0]  want_type;
    logic [63:0] want_data;

    if (exp_ptr >= expect_count) begin
      fail($sformatf("output %s beyond the expected records", beat_text(beat_type, data)));
      return;
    end
    record    = expect_rec[exp_ptr];
    want_type = record[65:64];
    want_data = record[63:0];

    case (record[79:72])
      EXP_BEAT: begin
        if (beat_type !== want_type || data !== want_data) begin
          fail($sformatf("expected record %0d: output %s, expected %s", exp_ptr,
                         beat_text(beat_type, data), beat_text(want_type, want_data)));
        end
      end
      EXP_MAYBE_ZERO: begin
        // Beats that left before the power event are real, the rest are zero
        if (beat_type !== want_type) begin
          fail($sformatf("expected record %0d: output %s, expected type %0d (real or zero tone)", exp_ptr,
                         beat_text(beat_type, data), want_type));
        end else if (zero_seen) begin
          if (data !== '0) begin
            fail($sformatf("expected record %0d: output %s after a zero beat of the same tone", exp_ptr,
                           beat_text(beat_type, data)));
          end
        end else if (data !== want_data) begin
          if (data === '0) begin
            zero_seen = 1'b1;
            zero_from = out_pos;
          end else begin
            fail($sformatf("expected record %0d: output %s, expected %s or zero", exp_ptr,
                           beat_text(beat_type, data), beat_text(want_type, want_data)));
          end
        end
        if (out_pos == 3) begin
          if (!zero_seen) begin
            hit_real++;
          end else if (zero_from == 0) begin
            hit_zero++;
          end else begin
            hit_partial++;
            if (trace) begin
              $display("TRACE tone %0d completed with zero beats from beat %0d on, expected records %0d to %0d",
                       out_tone, zero_from, exp_ptr - 3, exp_ptr);
            end
          end
        end
      end
      EXP_STATUS_ANY: begin
        if (beat_type !== TYPE_CONFIG) begin
          fail($sformatf("expected record %0d: output %s, expected a status word", exp_ptr,
                         beat_text(beat_type, data)));
        end
      end
      EXP_SYNC: begin
        fail($sformatf("expected record %0d: output %s before the rst_n of SYNC %0d, all expected beats were out",
                       exp_ptr, beat_text(beat_type, data), record[31:0]));
        return;
      end
      default: begin
        fail($sformatf("output %s after the expected END", beat_text(beat_type, data)));
        return;
      end
    endcase
    exp_ptr++;
  endtask

  task automatic follow_tone(input int edge_index, input logic [1:0] beat_type, input logic [63:0] data);
    int          tone;
    int          record;
    int          latency;
    int          interval;
    logic [63:0] sent;

    if (out_pos == 0) begin
      if (tone_queue.size() == 0) begin
        fail($sformatf("output tone beat %s with no tone taken at the input", beat_text(beat_type, data)));
        return;
      end
      out_tone = tone_queue.pop_front();
      tone_out_first[out_tone] = edge_index;

      // A tone sent right behind a whole tone leaves one slot after it. The
      // last tone of such a run runs its second pass in a slot of its own,
      // which is latency and is judged there.
      if (last_out_tone >= 0 && last_out_tone == out_tone - 1 && out_ready_fixed && back_to_back(last_out_tone)) begin
        interval = edge_index - tone_out_first[last_out_tone];
        if (back_to_back(out_tone)) begin
          out_pairs++;
          if (interval > out_pair_worst) begin
            out_pair_worst = interval;
          end
          if (pairs_checked && interval > slot_cycles) begin
            fail($sformatf("tone %0d left %0d cycles after tone %0d, both inside a back-to-back run, over T = %0d",
                           out_tone, interval, last_out_tone, slot_cycles));
          end
        end else if (interval > run_end_worst) begin
          run_end_worst = interval;
        end
      end
      if (tone_peak[out_tone]) begin
        if (peak_first < 0) begin
          peak_first = out_tone;
        end
        peak_last = out_tone;
      end
    end
    tone = out_tone;

    // Tones that certainly took the bypass come out unchanged
    if (tone_bypass[tone]) begin
      if (out_pos < tone_beats[tone]) begin
        record = tone_beat_rec[4*tone + out_pos];
        sent   = stim[record][63:0];
      end else begin
        sent = '0;
      end
      bypass_checked++;
      if (data !== sent) begin
        fail($sformatf("tone %0d beat %0d should have taken the bypass: output %016h, sent %016h",
                       tone, out_pos, data, sent));
      end
    end

    if (out_pos == 3) begin
      tones_out++;
      tone_out_last[tone] = edge_index;
      latency = edge_index - tone_in_first[tone];
      if (trace) begin
        $display("TRACE tone %0d record %0d in %0d out %0d..%0d latency %0d items %0d gap %0d stretch %0d",
                 tone, tone_beat_rec[4*tone], tone_in_first[tone], tone_out_first[tone], edge_index, latency,
                 tone_items[tone], tone_gap[tone], tone_stretch[tone]);
      end
      if (tone_clean[tone] && out_ready_fixed) begin
        latency_count++;
        if (latency > latency_max) begin
          latency_max  = latency;
          latency_tone = tone;
        end
        if (latency_enforced && latency > LATENCY_LIMIT) begin
          fail($sformatf("tone %0d (stimulus record %0d): first beat taken at edge %0d, last beat out at edge %0d, latency %0d over %0d",
                         tone, tone_beat_rec[4*tone], tone_in_first[tone], edge_index, latency, LATENCY_LIMIT));
        end
      end else begin
        latency_skipped++;
      end
      last_out_tone = tone;
    end
    out_pos = (out_pos + 1) % 4;
  endtask

  // ==========================================================================
  // Output ready
  // ==========================================================================

  int out_ready_hold   = 0;
  bit out_ready_seeded = 1'b0;

  always @(negedge clk) begin
    if (armed) begin
      if (!out_ready_seeded) begin
        void'($urandom(seed + 32'd7919));
        out_ready_seeded = 1'b1;
      end
      if (!random_out_ready) begin
        sym_out_ready = 1'b1;
      end else if (out_ready_hold > 0) begin
        out_ready_hold--;
        sym_out_ready = 1'b0;
      end else if ($urandom_range(0, 999) < 15) begin
        out_ready_hold = $urandom_range(10, 60);
        sym_out_ready  = 1'b0;
      end else begin
        sym_out_ready = ($urandom_range(0, 99) >= 30);
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(negedge clk) begin
    if (armed) begin
      if (cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles (stimulus record %0d, expected record %0d)",
                       STALL_LIMIT, cur_rec, exp_ptr));
        finish_run();
      end
      if (cycle > RUN_LIMIT) begin
        fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_cycle();
    sym_in_valid = 1'b0;
    cur_rec      = REC_NONE;
    if (decoys && sym_in_ready === 1'b0 && $urandom_range(0, 99) < 40) begin
      offer_decoy();
    end
    @(negedge clk);
  endtask

  task automatic offer_decoy();
    sym_in_valid = 1'b1;
    sym_in_type  = 2'($urandom_range(0, 3));
    sym_in_data  = {$urandom(), $urandom()};
    cur_rec      = REC_DECOY;
    decoys_offered++;
  endtask

  // Offer one beat until it is taken and return the edge that took it
  task automatic present(input logic [1:0] beat_type, input logic [63:0] data, input int record,
                         input bit first_access, output int taken_edge);
    int  offered    = cycle + 1;
    bit  taken      = 1'b0;
    bit  hang_shown = 1'b0;

    while (!taken) begin
      if (!first_access && decoys && sym_in_ready === 1'b0 && $urandom_range(0, 99) < 40) begin
        offer_decoy();
      end else begin
        sym_in_valid = 1'b1;
        sym_in_type  = beat_type;
        sym_in_data  = data;
        cur_rec      = record;
      end
      @(negedge clk);
      if (in_take_now && in_take_rec == record) begin
        taken      = 1'b1;
        taken_edge = in_take_edge;
      end else if (!hang_shown && cycle + 1 - offered > hang_limit) begin
        hang_shown = 1'b1;
        fail($sformatf("stimulus record %0d (%s) not taken within %0d cycles", record,
                       beat_text(beat_type, data), hang_limit));
      end
    end
    if (taken_edge - offered > stall_max) begin
      stall_max = taken_edge - offered;
    end
    sym_in_valid = 1'b0;
    cur_rec      = REC_NONE;
  endtask

  function automatic int choose_gap(input int record);
    int tone = rec_tone[record];

    if (gaps_everywhere) begin
      if ($urandom_range(0, 99) < 3) begin
        return $urandom_range(10, 40);
      end
      if ($urandom_range(0, 99) < 25) begin
        return $urandom_range(1, 4);
      end
      return 0;
    end
    if (gaps_before_tones && tone >= 0 && rec_pos[record] == 0 && tone_late[tone]) begin
      return $urandom_range(0, slot_cycles);
    end
    return 0;
  endfunction

  // Next record that takes time, skipping those that act at once
  function automatic int next_timed(input int from);
    int k = from;

    while (k < stim_count && (stim[k][79:72] == OP_PC || stim[k][79:72] == OP_MARK || stim[k][79:72] == OP_FIGURE)) begin
      k++;
    end
    return k;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Drop every expected record up to the SYNC of this rst_n, as the tones in
  // flight are lost
  task automatic skip_to_sync();
    int found = -1;

    if (dirty) begin
      sync_count++;
      for (int k = exp_ptr; k < expect_count; k++) begin
        if (expect_rec[k][79:72] == EXP_SYNC) begin
          if (expect_rec[k][31:0] == sync_count) begin
            found = k;
          end else begin
            fail($sformatf("rst_n %0d meets SYNC %0d at expected record %0d", sync_count, expect_rec[k][31:0], k));
          end
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("no SYNC %0d in the expected records for this rst_n", sync_count));
      end else begin
        exp_ptr = found + 1;
      end
    end else if (exp_ptr < expect_count && expect_rec[exp_ptr][79:72] == EXP_SYNC) begin
      fail($sformatf("SYNC %0d expected, but this rst_n follows a DRAIN", expect_rec[exp_ptr][31:0]));
    end
    dirty = 1'b0;
  endtask

  // Bench-made resets have no place in the expected records
  task automatic main_reset_asserted(input bit scripted);
    main_resets++;
    if (scripted) begin
      skip_to_sync();
    end
    tone_queue.delete();
    out_pos       = 0;
    out_tone      = -1;
    last_out_tone = -1;
    zero_seen     = 1'b0;
    out_held      = 1'b0;
  endtask

  task automatic hold_main_reset(input int cycles, input bit scripted, output int release_edge);
    real high_part = (clk_period / 2.0) * (0.1 + 0.8 * $urandom_range(0, 1000) / 1000.0);

    @(posedge clk);
    #(high_part);
    rst_n = 1'b0;
    main_reset_asserted(scripted);
    repeat (cycles) @(posedge clk);
    #(high_part);
    rst_n        = 1'b1;
    release_edge = cycle;
  endtask

  task automatic hold_through_reset(input int cycles);
    real high_part = (TX_PERIOD / 2.0) * (0.1 + 0.8 * $urandom_range(0, 1000) / 1000.0);

    @(posedge txclk);
    #(high_part);
    tx_rst_script = 1'b0;
    repeat (cycles) @(posedge txclk);
    #(high_part);
    tx_rst_script = 1'b1;
  endtask

  // The through reset runs beside the clock-side script, which waits for it
  // on tx_reset_busy. A fork with a join is avoided: Verilator loses its
  // sync variable when it splits large functions.
  task automatic launch_through_reset(input int cycles, input int delay_edges);
    tx_reset_busy = 1'b1;
    fork
      begin
        automatic int length = cycles;
        automatic int delay  = delay_edges;

        repeat (delay) @(posedge txclk);
        hold_through_reset(length);
        tx_reset_busy = 1'b0;
      end
    join_none
  endtask

  // After rst_n the next beat, or a NOP when the script has none, is offered
  // from the first cycle and must be taken at the third or fourth edge
  task automatic first_access(input int release_edge, inout int next);
    int timed = next_timed(next);
    int taken_edge;

    while (next < timed) begin
      apply_instant(next);
      next++;
    end
    access_checks++;
    if (timed < stim_count && stim[timed][79:72] == OP_BEAT) begin
      if (rec_tone[timed] >= 0 && rec_pos[timed] == 0) begin
        tone_gap[rec_tone[timed]] = 0;
      end
      dirty = 1'b1;
      present(stim[timed][65:64], stim[timed][63:0], timed, 1'b1, taken_edge);
      next = timed + 1;
    end else begin
      present(TYPE_CONFIG, 64'd0, REC_NOP, 1'b1, taken_edge);
    end
    if (taken_edge - release_edge < access_first) begin
      access_first = taken_edge - release_edge;
    end
    if (taken_edge - release_edge > access_last) begin
      access_last = taken_edge - release_edge;
    end
    if (taken_edge - release_edge < 3 || taken_edge - release_edge > 4) begin
      fail($sformatf("first beat after rst_n taken at edge %0d after release, expected the third or fourth",
                     taken_edge - release_edge));
    end
    pc_release = 1'b0;
  endtask

  task automatic apply_reset(input int record, inout int next);
    logic [1:0] which  = stim[record][1:0];
    int         cycles = int'(stim[record][31:16]);
    int         release_edge;

    sym_in_valid = 1'b0;
    cur_rec      = REC_NONE;
    if (which[1]) begin
      launch_through_reset(cycles, 0);
    end
    if (which[0]) begin
      hold_main_reset(cycles, 1'b1, release_edge);
    end
    wait (!tx_reset_busy);
    @(negedge clk);
    progress_cycle = cycle;
    if (which[0]) begin
      first_access(release_edge, next);
    end
  endtask

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  task automatic apply_instant(input int record);
    logic [79:0] value = stim[record];

    case (value[79:72])
      OP_PC: begin
        if (value[2] && !pc_rst_now) begin
          pc_release      = 1'b1;
          pc_release_edge = cycle;
        end
        pc_rst_now = value[2];
        pc_rst_n  = value[2];
        pc_clk_en = value[1];
        pc_iso_en = value[0];
      end
      OP_FIGURE: begin
        if (value[7:0] == 8'd1) begin
          $display("FIGURE peak_start_ns %0.3f", $realtime);
        end else begin
          $display("FIGURE peak_end_ns %0.3f", $realtime);
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic apply_beat(input int record);
    logic [1:0]  beat_type = stim[record][65:64];
    logic [63:0] data      = stim[record][63:0];
    int          gap       = choose_gap(record);
    int          taken_edge;
    bit          checked   = 1'b0;

    // A write right after pc_rst_n is released must not wait
    if (pc_release && beat_type == TYPE_CONFIG && (data[63:60] == OPCODE_COEF || data[63:60] == OPCODE_REG)) begin
      gap     = 0;
      checked = 1'b1;
    end
    pc_release = 1'b0;

    if (rec_tone[record] >= 0 && rec_pos[record] == 0) begin
      tone_gap[rec_tone[record]] = gap;
    end
    repeat (gap) idle_cycle();
    dirty = 1'b1;
    present(beat_type, data, record, checked, taken_edge);
    if (checked) begin
      access_checks++;
      if (taken_edge - pc_release_edge > 4) begin
        fail($sformatf("write after pc_rst_n release taken at edge %0d after the release, expected within 4",
                       taken_edge - pc_release_edge));
      end
    end
  endtask

  task automatic run_script();
    int          next = 0;
    int          release_edge;
    logic [79:0] value;

    // Power-on reset from whatever state the design started in
    fork
      begin
        repeat (initial_reset) @(posedge txclk);
        #(TX_PERIOD / 4.0);
        tx_rst_script = 1'b1;
      end
    join_none
    repeat (initial_reset) @(posedge clk);
    #(clk_period / 4.0);
    rst_n        = 1'b1;
    release_edge = cycle;
    wait (tx_rst_script === 1'b1);
    @(negedge clk);
    first_access(release_edge, next);

    while (next < stim_count) begin
      value = stim[next];
      progress_cycle = cycle;
      case (value[79:72])
        OP_END: begin
          break;
        end
        OP_BEAT: begin
          apply_beat(next);
          next++;
        end
        OP_GAP: begin
          pc_release = 1'b0;
          repeat (value[31:0]) begin
            idle_cycle();
            progress_cycle = cycle;
          end
          next++;
        end
        OP_DRAIN: begin
          pc_release = 1'b0;
          while (exp_ptr < value[63:32]) begin
            idle_cycle();
          end
          repeat (value[31:0]) begin
            idle_cycle();
            progress_cycle = cycle;
          end
          dirty = 1'b0;
          next++;
        end
        OP_RESET: begin
          pc_release = 1'b0;
          next++;
          apply_reset(next - 1, next);
        end
        default: begin
          apply_instant(next);
          next++;
        end
      endcase
    end

    // Remaining outputs, then a quiet spell
    while (exp_ptr < expect_count - 1) begin
      idle_cycle();
    end
    repeat (END_QUIET) begin
      idle_cycle();
      progress_cycle = cycle;
    end
    if (test_name == "through") begin
      through_tail();
    end
    script_done = 1'b1;
  endtask

  // After the script of the through run: tx_rst_n alone at each step of its
  // phase, rst_n alone and both overlapping, all at the minimum length
  task automatic through_tail();
    int release_edge;
    int next = stim_count;

    for (int pulse = 0; pulse < TAIL_PULSES; pulse++) begin
      repeat ($urandom_range(20, 120)) idle_cycle();
      progress_cycle = cycle;
      case (pulse % 3)
        0: begin
          @(posedge txclk);
          #((TX_PERIOD / 2.0) * (0.05 + 0.1 * ((pulse / 3) % 9)));
          tx_rst_script = 1'b0;
          repeat (4) @(posedge txclk);
          #((TX_PERIOD / 2.0) * (0.05 + 0.1 * ((pulse / 3) % 9)));
          tx_rst_script = 1'b1;
          @(negedge clk);
        end
        1: begin
          hold_main_reset(4, 1'b0, release_edge);
          @(negedge clk);
          first_access(release_edge, next);
        end
        default: begin
          launch_through_reset(4, $urandom_range(0, 3));
          hold_main_reset(4, 1'b0, release_edge);
          wait (!tx_reset_busy);
          @(negedge clk);
          first_access(release_edge, next);
        end
      endcase
    end
    repeat (END_QUIET) idle_cycle();
  endtask

  // Bench-made tx_rst_n pulses at minimum length and above, in mid-traffic
  task automatic pulse_through_reset();
    while (!script_done) begin
      int  wait_cycles = $urandom_range(40, 400);
      int  cycles      = ($urandom_range(0, 99) < 70) ? 4 : $urandom_range(5, 9);
      real high_part   = (TX_PERIOD / 2.0) * (0.1 + 0.1 * $urandom_range(0, 8));

      repeat (wait_cycles) @(posedge txclk);
      if (script_done) begin
        break;
      end
      #(high_part);
      tx_rst_random = 1'b0;
      repeat (cycles) @(posedge txclk);
      #(high_part);
      tx_rst_random = 1'b1;
    end
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  task automatic finish_run();
    int  stretches_checked = 0;
    int  worst_pair        = 0;
    real tone_cycles;
    int  symbol_first      = -1;
    int  symbol_last;
    int  symbol_cycles;

    if (tone_queue.size() != 0) begin
      fail($sformatf("%0d tones taken at the input never left the output (first is tone %0d)",
                     tone_queue.size(), tone_queue[0]));
    end

    // Tone pace over each stretch
    for (int s = 0; s < stretch_count; s++) begin
      if (stretch_pairs[s] > 0 && period_everywhere) begin
        stretches_checked++;
        if (stretch_worst[s] > worst_pair) begin
          worst_pair = stretch_worst[s];
        end
        if (stretch_out[s] > stretch_bound[s] + longint'(PHASE_SLACK)) begin
          fail($sformatf("stretch %0d: %0d tones taken in %0d cycles, over %0d (T %0d or the link time per tone)",
                         s, stretch_pairs[s], stretch_out[s], stretch_bound[s] + longint'(PHASE_SLACK), slot_cycles));
        end
      end
    end

    $display("INFO run %s seed %0d lanes %0d T %0d clk %0.4f ns", test_name, seed, lanes, slot_cycles, clk_period);
    $display("INFO stimulus %0d records, %0d tones, %0d beats taken, %0d expected records, %0d beats out, %0d tones out",
             stim_count, tone_count, inputs, expect_count, outputs, tones_out);
    $display("INFO latency max %0d cycles (tone %0d) over %0d tones, %0d tones not measured",
             latency_max, latency_tone, latency_count, latency_skipped);
    $display("INFO pace checked at the input on %0d stretches, longest interval %0d cycles", stretches_checked, worst_pair);
    $display("INFO back-to-back tones: %0d taken up to %0d cycles apart, %0d left up to %0d apart, run ends up to %0d",
             in_pairs, in_pair_worst, out_pairs, out_pair_worst, run_end_worst);
    $display("INFO longest input stall %0d cycles, %0d decoys, %0d bypass beats compared", stall_max, decoys_offered,
             bypass_checked);
    $display("INFO %0d rst_n after power-on, %0d first-access checks, taken at edge %0d to %0d after rst_n",
             main_resets, access_checks, access_first, access_last);
    $display("INFO tones a power event may hit: %0d as computed, %0d zero, %0d zero after real beats",
             hit_real, hit_zero, hit_partial);
    $display("INFO through bus %0d words checked, %0d resets (%0d sampled from edge 3, %0d from edge 4)",
             through_words, through_resets, through_early, through_late);
    $display("INFO simulated %0.3f ns, %0d cycles", $realtime, cycle);

    // Figures of the sustained workload
    if (figures) begin
      if (peak_first < 0 || peak_last <= peak_first) begin
        fail("no full-rate tones between the peak FIGURE records");
      end else begin
        tone_cycles = real'(tone_out_first[peak_last] - tone_out_first[peak_first]) / real'(peak_last - peak_first);
        $display("FIGURE tone_cycles %0.3f", tone_cycles);
      end
      $display("FIGURE tone_latency %0d", latency_max);
      for (int t = peak_first; t >= 0 && t <= peak_last; t++) begin
        if (tone_symbol[t]) begin
          symbol_first = t;
          break;
        end
      end
      symbol_last = symbol_first + SYMBOL_TONES - 1;
      if (symbol_first < 0 || symbol_last >= tone_count
          || symbol_of_tone[symbol_last] != symbol_of_tone[symbol_first]
          || tone_out_last[symbol_last] < 0) begin
        fail("no whole symbol of 512 tones in the peak part");
      end else begin
        symbol_cycles = tone_out_last[symbol_last] - tone_in_first[symbol_first];
        $display("FIGURE symbol_cycles %0d", symbol_cycles);
        if (symbol_cycles > SYMBOL_LIMIT) begin
          fail($sformatf("symbol took %0d cycles, over %0d", symbol_cycles, SYMBOL_LIMIT));
        end
      end
    end

    errors += through_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    armed         = 1'b0;
    clk           = 1'b0;
    txclk         = 1'b0;
    rst_n         = 1'b0;
    tx_rst_script = 1'b0;
    tx_rst_random = 1'b1;
    sym_in_valid  = 1'b0;
    sym_in_type   = 2'd0;
    sym_in_data   = 64'd0;
    sym_out_ready = 1'b1;
    pc_iso_en     = 1'b0;
    pc_clk_en     = 1'b1;
    pc_rst_n      = 1'b1;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    held_type     = 2'd0;
    held_data     = 64'd0;

    read_settings();
    read_vectors();
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    frame_script();

    through_enable = 1'b1;
    armed          = 1'b1;
    run_clocks();
    if (random_tx_resets) begin
      fork
        pulse_through_reset();
      join_none
    end
    run_script();
    finish_run();
  end

endmodule
