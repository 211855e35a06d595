// ----------------------------------------------------------------------------
// slot_sched.sv - slot sequencing, tone admission and schedule tables
// ----------------------------------------------------------------------------
module slot_sched #(
  parameter  int LANES = 7,
  localparam int SLOT  = (111 + LANES) / LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic [8:0]           beat_tone,
  output logic                 beat_admit,
  output logic [3:0]           beat_load,

  input  logic                 wr_valid,
  input  logic [3:0]           wq_level,
  input  logic                 rd_ok,
  output logic                 tone_mark,
  output logic                 rd_go,
  output logic [8:0]           rd_tone,
  output logic                 shift,
  input  logic                 bist_start,
  input  logic                 bist_busy,
  input  logic                 store_idle,

  output logic                 slot_start,
  output logic                 start_pass1,
  output logic                 slot_end,
  output logic                 end_pass1,

  input  logic                 out_room,
  input  logic                 out_tag,
  input  logic                 out_empty,
  output logic                 out_alloc,
  input  logic                 accum_busy,
  output logic                 idle,

  output logic [SLOT-1:0]      cycle_sel,

  output logic [LANES-1:0]     upper_lanes,
  output logic                 lower_valid,
  output logic                 lower_start,
  output logic                 lower_end,
  output logic [3:0]           lower_row,
  output logic                 upper_valid,
  output logic                 upper_end,
  output logic                 row_tag
);

  // A first beat presented in this slot cycle completes its tone in the
  // slot's last cycle, just as the next slot can start.
  localparam int ADMIT_CYCLE = SLOT - 4;

  // Queued writes that can still land before the read of a tone admitted now
  localparam int WRITE_SLACK = 2;

  // A pass-2 slot without a tone waits this long after the last slot, so a
  // tone that trails the slot's end by a few link words still pairs with it.
  localparam int GRACE = 2;

  // A cycle's lanes straddle two rows unless LANES is a multiple of seven
  localparam bit SPLIT = (LANES % 7 != 0);

  // ==========================================================================
  // Schedule tables
  // ==========================================================================
  // Stream position p = LANES * cycle + lane. Positions 0 to 55 are pass 1
  // and 56 to 111 pass 2, so the stream row p / 7 is also the row's pass
  // (bit 3) and line (bits 2:0). The lower row holds lane 0, the upper row
  // starts within the cycle.

  function automatic int lower_of(int cycle);
    return (LANES * cycle) / 7;
  endfunction

  function automatic int last_of(int cycle);
    int last;
    last = LANES * cycle + LANES - 1;
    if (last > 111) begin
      last = 111;
    end
    return last;
  endfunction

  function automatic logic has_upper(int cycle);
    return 7 * (lower_of(cycle) + 1) <= last_of(cycle);
  endfunction

  function automatic logic [LANES-1:0] upper_of(int cycle);
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = (LANES * cycle + lane <= last_of(cycle)) &&
                    ((LANES * cycle + lane) / 7 > lower_of(cycle));
    end
    return lanes;
  endfunction

  // ==========================================================================
  // Tone held in z_in
  // ==========================================================================
  logic       first_taken;
  logic       next_taken;
  logic [2:0] tone_beats;
  logic [2:0] tone_beats_next;
  logic       tone_read;
  logic [8:0] tone_index;
  logic       tone_held;
  logic       tone_complete;

  assign first_taken = beat_valid & beat_first;
  assign next_taken  = beat_valid & ~beat_first;
  assign tone_mark   = first_taken;

  assign beat_load[0] = first_taken;
  assign beat_load[1] = next_taken & (tone_beats == 3'd1);
  assign beat_load[2] = next_taken & (tone_beats == 3'd2);
  assign beat_load[3] = next_taken & (tone_beats == 3'd3);

  assign tone_held     = (tone_beats != 3'd0) | first_taken;
  assign tone_complete = (tone_beats == 3'd4) | beat_load[3];

  // ==========================================================================
  // Slot boundary
  // ==========================================================================
  logic            running;
  logic            slot_pass1;
  logic            slot_pass2;
  logic            slot_tag;
  logic            pass2_owed;
  logic            pass2_due;
  logic            start_pass2;
  logic            capture_busy;
  logic [SLOT-1:0] cycle_next;
  logic [1:0]      stopped;
  logic            grace_over;

  assign running    = |cycle_sel;
  assign slot_end   = cycle_sel[SLOT-1];
  assign end_pass1  = slot_end & slot_pass1;
  assign pass2_due  = pass2_owed | end_pass1;
  assign grace_over = ~running & (stopped >= 2'(GRACE - 1));

  // A slot waits for a tone that has started to arrive rather than running
  // pass 2 alone, because that would cost the tone a whole slot.
  always_comb begin
    slot_start = 1'b0;
    if (!running || slot_end) begin
      if (!pass2_due || out_room) begin
        if (tone_held) begin
          slot_start = tone_complete & tone_read;
        end else begin
          slot_start = pass2_due & grace_over;
        end
      end
    end
  end

  assign start_pass1 = slot_start & tone_held;
  assign start_pass2 = slot_start & pass2_due;
  assign out_alloc   = start_pass2;
  assign shift       = end_pass1;

  // The capture registers hold the running pass-1 words until the slot ends.
  assign capture_busy = slot_pass1 & running & ~(cycle_sel[SLOT-1] | cycle_sel[SLOT-2]);
  assign rd_go        = rd_ok & (tone_beats != 3'd0) & ~tone_read & ~capture_busy;
  assign rd_tone      = tone_index;

  always_comb begin
    cycle_next = cycle_sel << 1;
    if (slot_start) begin
      cycle_next = {{(SLOT-1){1'b0}}, 1'b1};
    end
  end

  always_comb begin
    tone_beats_next = tone_beats;
    if (first_taken) begin
      tone_beats_next = 3'd1;
    end else if (start_pass1) begin
      tone_beats_next = 3'd0;
    end else if (beat_load[1] || beat_load[2] || beat_load[3]) begin
      tone_beats_next = tone_beats + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_beats <= 3'd0;
      tone_read  <= 1'b0;
      tone_index <= 9'd0;
      cycle_sel  <= '0;
      slot_pass1 <= 1'b0;
      slot_pass2 <= 1'b0;
      slot_tag   <= 1'b0;
      pass2_owed <= 1'b0;
      stopped    <= 2'd0;
    end else begin
      // Rules kept by the band
      assert (!first_taken || beat_admit);
      assert (!next_taken || tone_beats inside {3'd1, 3'd2, 3'd3});
      assert (!(beat_valid && wr_valid));
      tone_beats <= tone_beats_next;
      if (first_taken) begin
        tone_index <= beat_tone;
      end
      if (rd_go) begin
        tone_read <= 1'b1;
      end else if (start_pass1) begin
        tone_read <= 1'b0;
      end
      cycle_sel  <= cycle_next;
      pass2_owed <= pass2_due & ~slot_start;
      if (running) begin
        stopped <= 2'd0;
      end else if (stopped != 2'd3) begin
        stopped <= stopped + 2'd1;
      end
      if (slot_start) begin
        slot_pass1 <= start_pass1;
        slot_pass2 <= start_pass2;
        slot_tag   <= out_tag;
      end
    end
  end

  // ==========================================================================
  // Admission window and idle
  // ==========================================================================
  logic       window_next;
  logic [4:0] writes_pending;
  logic       pipe_busy;
  logic       idle_next;

  assign window_next    = ~(|cycle_next) | (|cycle_next[SLOT-1:ADMIT_CYCLE]);
  assign writes_pending = {1'b0, wq_level} + {4'd0, wr_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_admit <= 1'b0;
    end else begin
      beat_admit <= ~bist_start & ~bist_busy & (tone_beats_next == 3'd0) & window_next &
                    (writes_pending <= 5'(WRITE_SLACK));
    end
  end

  assign idle_next = ~beat_valid & ~wr_valid & ~bist_start & (tone_beats == 3'd0) & ~running &
                     ~pass2_owed & ~pipe_busy & ~accum_busy & out_empty & store_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_next;
    end
  end

  // ==========================================================================
  // Row control, decoded one cycle ahead and delayed to the segmented sum
  // ==========================================================================
  logic       pass1_next;
  logic       pass2_next;
  logic       tag_next;
  logic       lower_start_next;
  logic       lower_end_next;
  logic [3:0] lower_row_next;
  logic [7:0] lower_next;
  logic [7:0] lower_s0;
  logic [7:0] lower_s1;
  logic [7:0] lower_s2;
  logic       upper_busy;

  assign pass1_next = slot_start ? start_pass1 : slot_pass1;
  assign pass2_next = slot_start ? start_pass2 : slot_pass2;
  assign tag_next   = slot_start ? out_tag : slot_tag;

  always_comb begin
    lower_start_next = 1'b0;
    lower_end_next   = 1'b0;
    lower_row_next   = 4'd0;
    for (int cycle = 0; cycle < SLOT; cycle++) begin
      lower_row_next   = lower_row_next | ({4{cycle_next[cycle]}} & 4'(lower_of(cycle)));
      lower_start_next = lower_start_next | (cycle_next[cycle] & ((LANES * cycle) % 7 == 0));
      lower_end_next   = lower_end_next |
                         (cycle_next[cycle] & (7 * lower_of(cycle) + 6 <= last_of(cycle)));
    end
  end

  assign lower_next = {(lower_row_next[3] ? pass2_next : pass1_next) & (|cycle_next),
                       lower_start_next,
                       lower_end_next,
                       lower_row_next,
                       tag_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_s0 <= '0;
      lower_s1 <= '0;
      lower_s2 <= '0;
    end else begin
      lower_s0 <= lower_next;
      lower_s1 <= lower_s0;
      lower_s2 <= lower_s1;
    end
  end

  assign {lower_valid,
          lower_start,
          lower_end,
          lower_row,
          row_tag} = lower_s2;

  if (SPLIT) begin : g_upper
    logic [LANES-1:0] upper_lanes_next;
    logic             upper_exists_next;
    logic             upper_end_next;
    logic [LANES+1:0] upper_next;
    logic [LANES+1:0] upper_s0;
    logic [LANES+1:0] upper_s1;
    logic [LANES+1:0] upper_s2;

    always_comb begin
      upper_lanes_next  = '0;
      upper_exists_next = 1'b0;
      upper_end_next    = 1'b0;
      for (int cycle = 0; cycle < SLOT; cycle++) begin
        if (has_upper(cycle)) begin
          upper_lanes_next  = upper_lanes_next | ({LANES{cycle_next[cycle]}} & upper_of(cycle));
          upper_exists_next = upper_exists_next | cycle_next[cycle];
          upper_end_next    = upper_end_next |
                              (cycle_next[cycle] & (7 * lower_of(cycle) + 13 <= last_of(cycle)));
        end
      end
    end

    // The upper row is the lower row plus one, in pass 2 from lower row 7 on
    assign upper_next = {upper_lanes_next,
                         ((lower_row_next >= 4'd7) ? pass2_next : pass1_next) & upper_exists_next,
                         upper_end_next};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_s0 <= '0;
        upper_s1 <= '0;
        upper_s2 <= '0;
      end else begin
        upper_s0 <= upper_next;
        upper_s1 <= upper_s0;
        upper_s2 <= upper_s1;
      end
    end

    assign {upper_lanes, upper_valid, upper_end} = upper_s2;
    assign upper_busy = upper_s0[1] | upper_s1[1] | upper_s2[1];
  end else begin : g_no_upper
    assign upper_lanes = '0;
    assign upper_valid = 1'b0;
    assign upper_end   = 1'b0;
    assign upper_busy  = 1'b0;
  end

  assign pipe_busy = lower_s0[7] | lower_s1[7] | lower_s2[7] | upper_busy;

endmodule
