// ----------------------------------------------------------------------------
// ctrl_regs.sv - control registers, flags, counters and status words
// ----------------------------------------------------------------------------

module ctrl_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        path,
  input  logic        power_on,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [13:0] bist_fail,
  input  logic        ctrl_write,
  input  logic        mask_write,
  input  logic        flag_clear,
  input  logic        count_clear,
  input  logic [9:0]  write_value,
  input  logic        store_lost_event,
  input  logic        bist_go,
  input  logic        write_refused,
  input  logic        bist_refused,
  input  logic        enable_refused,
  input  logic        framing,
  input  logic        index_wrap,
  input  logic        dropped_code3,
  input  logic        cfg_in_tone,
  input  logic        bad_config,
  input  logic [3:0]  zeroed_tones,
  input  logic [1:0]  status_page,
  output logic        cancel_en,
  output logic [7:0]  mask,
  output logic [63:0] status_word
);

  localparam int FLAGS    = 10;
  localparam int COUNTERS = 5;

  // Counter numbers
  localparam int DROPPED_CODE3 = 0;
  localparam int FRAMING       = 1;
  localparam int INDEX_WRAP    = 2;
  localparam int CFG_IN_TONE   = 3;
  localparam int WRITE_REFUSED = 4;

  logic                cancel_en_q;
  logic [7:0]          mask_q;
  logic [FLAGS-1:0]    flags_q;
  logic [FLAGS-1:0]    flags_next;
  logic [FLAGS-1:0]    flag_set_q;
  logic                flag_clear_q;
  logic [FLAGS-1:0]    clear_bits_q;
  logic                count_clear_q;
  logic [COUNTERS-1:0] count_event_q;
  logic [3:0]          zeroed_tones_q;
  logic [15:0]         counter_q      [COUNTERS];
  logic [15:0]         counter_next   [COUNTERS];
  logic [15:0]         zero_completed_q;
  logic [15:0]         zero_completed_next;
  logic [16:0]         zero_completed_sum;

  // CTRL and MASK
  // cancel_en is forced low for as long as ready is clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_en_q <= 1'b0;
      mask_q      <= 8'h00;
    end else begin
      if (!ready) begin
        cancel_en_q <= 1'b0;
      end else if (ctrl_write) begin
        cancel_en_q <= write_value[0];
      end
      if (mask_write) begin
        mask_q <= write_value[7:0];
      end
    end
  end

  assign cancel_en = cancel_en_q & ready;
  assign mask      = mask_q;

  // Events
  // Flags and counters take their events one cycle late, which keeps the parser's decision
  // out of the counter carry chains. Status words read the next-state values, so a word still
  // sees every event ahead of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_set_q     <= '0;
      flag_clear_q   <= 1'b0;
      clear_bits_q   <= '0;
      count_clear_q  <= 1'b0;
      count_event_q  <= '0;
      zeroed_tones_q <= '0;
    end else begin
      flag_set_q     <= {bad_config,
                         cfg_in_tone,
                         dropped_code3,
                         index_wrap,
                         framing,
                         zeroed_tones != 4'd0,
                         enable_refused,
                         bist_refused,
                         write_refused,
                         store_lost_event | bist_go};
      flag_clear_q   <= flag_clear;
      clear_bits_q   <= write_value;
      count_clear_q  <= count_clear;
      count_event_q[DROPPED_CODE3] <= dropped_code3;
      count_event_q[FRAMING]       <= framing;
      count_event_q[INDEX_WRAP]    <= index_wrap;
      count_event_q[CFG_IN_TONE]   <= cfg_in_tone;
      count_event_q[WRITE_REFUSED] <= write_refused;
      zeroed_tones_q <= zeroed_tones;
    end
  end

  // Flags
  // A flag set in the same cycle as its clear stays set.
  assign flags_next = (flag_clear_q ? (flags_q & ~clear_bits_q) : flags_q) | flag_set_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= {{(FLAGS-1){1'b0}}, 1'b1};
    end else begin
      flags_q <= flags_next;
    end
  end

  // Counters
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (count_clear_q) begin
        counter_next[i] = 16'd0;
      end else if (count_event_q[i] && counter_q[i] != 16'hFFFF) begin
        counter_next[i] = counter_q[i] + 1'b1;
      end else begin
        counter_next[i] = counter_q[i];
      end
    end
  end

  assign zero_completed_sum  = {1'b0, count_clear_q ? 16'd0 : zero_completed_q} + {13'd0, zeroed_tones_q};
  assign zero_completed_next = zero_completed_sum[16] ? 16'hFFFF : zero_completed_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_q[i] <= '0;
      end
      zero_completed_q <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_q[i] <= counter_next[i];
      end
      zero_completed_q <= zero_completed_next;
    end
  end

  // Status words
  // The canceller's fields read zero while it is isolated or in reset.
  always_comb begin
    status_word = 64'd0;
    unique case (status_page)
      2'd0: begin
        status_word[0]     = ready;
        status_word[1]     = cancel_en;
        status_word[2]     = bist_busy & power_on;
        status_word[3]     = bist_done & power_on;
        status_word[4]     = path;
        status_word[15:8]  = mask_q;
        status_word[29:16] = bist_fail & {14{power_on}};
        status_word[41:32] = flags_next;
      end
      2'd1: begin
        status_word[15:0]  = counter_next[DROPPED_CODE3];
        status_word[31:16] = counter_next[FRAMING];
        status_word[47:32] = counter_next[INDEX_WRAP];
        status_word[63:48] = counter_next[CFG_IN_TONE];
      end
      2'd2: begin
        status_word[15:0]  = zero_completed_next;
        status_word[31:16] = counter_next[WRITE_REFUSED];
      end
      default: begin
        status_word = 64'd0;
      end
    endcase
  end

endmodule
