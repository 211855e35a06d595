// ----------------------------------------------------------------------------
// queue_harness.sv - write queue invariant at the block's ports
// ----------------------------------------------------------------------------
module queue_harness (
  input logic        clk,
  input logic        rst_n,
  input logic        sym_in_valid,
  input logic [1:0]  sym_in_type,
  input logic [63:0] sym_in_data,
  input logic        sym_out_ready,
  input logic        pc_iso_en,
  input logic        pc_clk_en,
  input logic        pc_rst_n
);

  // Functional modes only, through bus idle
  sesia_vec #(
    .LANES (7)
  ) u_block (
    .clk           (clk),
    .txclk         (clk),
    .rst_n         (rst_n),
    .tx_rst_n      (rst_n),
    .sym_in_valid  (sym_in_valid),
    .sym_in_ready  (),
    .sym_in_type   (sym_in_type),
    .sym_in_data   (sym_in_data),
    .sym_out_valid (),
    .sym_out_ready (sym_out_ready),
    .sym_out_type  (),
    .sym_out_data  (),
    .tb_in_valid   (1'b0),
    .tb_in_data    ('0),
    .tb_out_valid  (),
    .tb_out_data   (),
    .pc_iso_en     (pc_iso_en),
    .pc_clk_en     (pc_clk_en),
    .pc_rst_n      (pc_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ==========================================================================
  // Port rules
  // ==========================================================================
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Power sequence of the block interface: the clock runs while isolation is
  // off, and once the clock has stopped, isolation stays on until pc_rst_n
  // has been asserted. Isolation alone may still come and go.
  logic clock_stopped_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n || !pc_rst_n) begin
      clock_stopped_q <= 1'b0;
    end else if (!pc_clk_en) begin
      clock_stopped_q <= 1'b1;
    end
  end

  always_comb begin
    assume (pc_iso_en || pc_clk_en);
    if (clock_stopped_q) begin
      assume (pc_iso_en);
    end
  end

  // ==========================================================================
  // Probes
  // ==========================================================================
  logic [3:0]  level;
  logic [7:0]  ahead;
  logic        marked;

  assign level  = u_block.u_canceller.u_store.u_queue.level_q;
  assign marked = u_block.u_canceller.u_store.u_queue.mark_valid_q;

  for (genvar i = 0; i < 8; i++) begin : g_ahead
    assign ahead[i] = u_block.u_canceller.u_store.u_queue.entry_q[i].ahead;
  end

  // ==========================================================================
  // Invariant
  // ==========================================================================
  always_comb begin
    if (started) begin
      assert (level <= 4'd1);
      assert (ahead == 8'd0);
      if (marked) begin
        assert (level == 4'd0);
      end
    end
  end

`ifndef INVARIANT_ONLY
  // ==========================================================================
  // Supporting invariants
  // ==========================================================================
  logic        push;
  logic        ready;
  logic        read_ok;
  logic        write_room;
  logic        store_idle;
  logic        read_go;
  logic        read_high;
  logic        access_allow;
  logic [2:0]  beats;
  logic        tone_read;
  logic        first_taken;
  logic        next_taken;
  logic        admit;
  logic        scheduler_idle;
  logic [15:0] cycle_select;
  logic [2:0]  bist_state;
  logic        bist_busy;
  logic        bist_start;
  logic [1:0]  beat_position;
  logic [1:0]  route;
  logic        power_on;
  logic        canceller_rst_n;
  logic        clock_on;
  logic        isolated;
  logic        power_rst_n;
  logic        feed_holds_write;
  logic        feed_holds_first;
  logic        feed_holds_later;
  logic        feed_valid;
  logic        slot_pass1;
  logic        port_ready;
  logic        skid_valid;

  assign push            = u_block.u_canceller.u_store.u_queue.push;
  assign ready           = u_block.u_canceller.u_store.u_queue.ready_q;
  assign read_ok         = u_block.u_canceller.u_store.u_queue.rd_ok_q;
  assign write_room      = u_block.u_canceller.u_store.u_queue.wr_room_q;
  assign store_idle      = u_block.u_canceller.u_store.u_queue.idle_q;
  assign read_go         = u_block.u_canceller.rd_go;
  assign read_high       = u_block.u_canceller.u_store.read_high_q;
  assign access_allow    = u_block.u_canceller.u_store.access_allow;
  assign beats           = u_block.u_canceller.u_sched.tone_beats;
  assign tone_read       = u_block.u_canceller.u_sched.tone_read;
  assign first_taken     = u_block.u_canceller.u_sched.first_taken;
  assign next_taken      = u_block.u_canceller.u_sched.next_taken;
  assign admit           = u_block.u_canceller.u_sched.beat_admit;
  assign scheduler_idle  = u_block.u_canceller.u_sched.idle;
  assign cycle_select    = u_block.u_canceller.u_sched.cycle_sel;
  assign bist_state      = u_block.u_canceller.u_store.u_mbist.state_q;
  assign bist_busy       = u_block.u_canceller.u_store.u_mbist.busy_q;
  assign bist_start      = u_block.u_path_ctrl.bist_start_q;
  assign beat_position   = u_block.u_cfg_parser.beat_pos_q;
  assign route           = u_block.u_cfg_parser.route_q;
  assign power_on        = u_block.power_on;
  assign canceller_rst_n = u_block.canceller_rst_n;
  assign clock_on        = u_block.canceller_clock_enable;
  assign isolated        = u_block.u_power_ctrl.pc_iso_q;
  assign power_rst_n     = u_block.u_power_ctrl.pc_rst_q;
  assign feed_valid      = u_block.u_canceller_feed.valid_q;
  assign slot_pass1      = u_block.u_canceller.u_sched.slot_pass1;
  assign port_ready      = u_block.u_in_port.ready_q;
  assign skid_valid      = u_block.u_in_port.skid_valid_q;

  assign feed_holds_write = feed_valid & u_block.u_canceller_feed.write_q;
  assign feed_holds_first = feed_valid & ~u_block.u_canceller_feed.write_q & u_block.u_canceller_feed.first_q;
  assign feed_holds_later = feed_valid & ~u_block.u_canceller_feed.write_q & ~u_block.u_canceller_feed.first_q;

  // Set once the canceller has missed a clock edge since its last reset,
  // because the band may then have moved on without it.
  logic frozen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!canceller_rst_n) begin
      frozen_q <= 1'b0;
    end else if (!clock_on) begin
      frozen_q <= 1'b1;
    end
  end

  // The RTL's own immediate assertions sample the gated clock, which the
  // proof's clock-gate conversion leaves alone, so the script removes them
  // and the first group restates them.
  always_comb begin
    if (started) begin
      // Rules asserted in the RTL
      if (first_taken) begin
        assert (admit && !marked);
      end
      if (next_taken) begin
        assert (beats >= 3'd1 && beats <= 3'd3);
      end
      assert (!(u_block.u_canceller.beat_valid && u_block.u_canceller.wr_valid));

      // Queue registers
      if (level == 4'd1) begin
        assert (ready && access_allow && !read_high && !read_go);
      end
      if (ready) begin
        assert (level != 4'd0 && !read_high);
      end
      assert (!(ready && (read_go || read_high)));
      assert (read_ok == marked);
      if (write_room) begin
        assert (!bist_busy);
      end
      // The BIST controller has its own reset and keeps running through an
      // isolation pulse, which empties the queue.
      if (store_idle) begin
        assert (level == 4'd0 && !read_high);
      end
      if (read_high) begin
        assert (!marked && beats != 3'd0 && !bist_start);
      end
      if (read_go) begin
        assert (access_allow && !push);
      end

      // Scheduler
      assert (marked == ((beats != 3'd0) && !tone_read));
      assert (beats <= 3'd4);
      if (tone_read) begin
        assert (beats != 3'd0);
      end
      assert ((cycle_select & (cycle_select - 16'd1)) == 16'd0);
      if (admit) begin
        assert (beats == 3'd0 && bist_state == 3'd0 && (cycle_select == 16'd0 || cycle_select[15:10] != 6'd0));
      end
      if (scheduler_idle) begin
        assert (beats == 3'd0);
      end

      // A marked tone is read in the next cycle, or in slot cycle 14 behind
      // a pass 1, and takes at most one beat a cycle after its first
      if (marked) begin
        assert (cycle_select == 16'd0 || cycle_select[15:11] != 5'd0);
      end
      if (marked && (cycle_select == 16'd0 || cycle_select[15] || cycle_select[11])) begin
        assert (beats == 3'd1);
      end
      if (marked && cycle_select[12]) begin
        assert (beats <= 3'd2);
      end
      if (marked && cycle_select[13]) begin
        assert (beats <= 3'd3);
      end

      // BIST
      assert (bist_state <= 3'd6);
      assert (bist_busy == (bist_state != 3'd0));
      assert (access_allow == (bist_state == 3'd0 || bist_state == 3'd6));
      if (bist_state != 3'd0) begin
        assert (level == 4'd0 && beats == 3'd0);
      end

      // Parser and feed
      assert (route != 2'd3);
      if (feed_holds_first) begin
        assert (beat_position == 2'd1 && route == 2'd1);
      end
      if (feed_holds_later) begin
        assert (beat_position != 2'd1 && route == 2'd1);
      end
      if (feed_holds_write && route == 2'd1) begin
        assert (beat_position == 2'd0);
      end
      if (bist_start) begin
        assert (!feed_valid);
      end

      // Power control
      // A canceller that has missed an edge stays isolated until its reset.
      assert (isolated || clock_on);
      if (frozen_q && canceller_rst_n) begin
        assert (isolated && (clock_stopped_q || !power_rst_n));
      end

      // Parser against the canceller
      // A marked tone has beats to come until its read, so no write can
      // follow it into the feed before then.
      if (!frozen_q) begin
        if (marked) begin
          assert (!feed_holds_write);
        end
        if (marked && !read_go) begin
          assert (!feed_holds_first && (beat_position != 2'd0 || feed_holds_later));
        end
        if (bist_start) begin
          assert (beats == 3'd0);
        end
        if (feed_holds_later) begin
          assert (beats == (beat_position == 2'd0 ? 3'd3 : 3'(beat_position) - 3'd1));
        end
        if (power_on && route == 2'd1 && !feed_valid && beat_position != 2'd0) begin
          assert (beats == 3'(beat_position));
        end
        if (power_on && route == 2'd1 && !feed_holds_later && beat_position == 2'd0) begin
          assert (beats == 3'd0 || beats == 3'd4);
        end

        // Port behind a waiting first beat
        // Up to slot cycle 7 of a pass 1, or while z_in is taken, the port
        // stays closed behind a first beat held in the feed. Up to the
        // window it may take one word while the source offers none, and then
        // closes again, so a write behind a tone admitted in slot cycle 10
        // still reaches the feed only after the tone's read in cycle 14.
        if (power_on && feed_holds_first && (beats != 3'd0 || (slot_pass1 && cycle_select[7:0] != 8'd0))) begin
          assert (!skid_valid && !port_ready);
        end
        if (power_on && feed_holds_first && slot_pass1 && cycle_select[10:0] != 11'd0) begin
          assert (!skid_valid && !(port_ready && u_block.u_in_port.head_valid_q));
        end
      end
    end
  end

  // ==========================================================================
  // Covers
  // ==========================================================================
  logic read_before_q = 1'b0;
  logic restarted_q   = 1'b0;

  always_ff @(posedge clk) begin
    read_before_q <= read_high;
    if (!rst_n) begin
      restarted_q <= 1'b0;
    end else if (frozen_q && !canceller_rst_n) begin
      restarted_q <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      cover (push);
      cover (push && level == 4'd1);
      cover (push && read_before_q);
      cover (read_go && beat_position == 2'd3);
      cover (first_taken && cycle_select[10]);
      cover (admit && u_block.u_canceller.u_sched.writes_pending == 5'd2);
      cover (bist_state == 3'd3);
      cover (push && restarted_q);
    end
  end
`endif

endmodule
