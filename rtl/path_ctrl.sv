// ----------------------------------------------------------------------------
// path_ctrl.sv - ready, path select and canceller tone tracker
// ----------------------------------------------------------------------------

module path_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       power_on,
  input  logic       bist_busy,
  input  logic       cancel_en,
  output logic       ready,
  output logic       path,
  output logic       route_canceller,
  output logic       path_ok,
  input  logic       tone_start,
  input  logic       tone_type,
  input  logic       bist_go,
  output logic       bist_start,
  input  logic       side_empty,
  input  logic       stage_empty,
  output logic       tracker_room,
  output logic       tracker_empty,
  output logic       head_type,
  output logic [1:0] head_beat,
  output logic       head_zeroed,
  output logic       discard,
  output logic [3:0] read_tag,
  output logic [3:0] write_tag,
  input  logic       beat_merged,
  output logic [3:0] zeroed_tones
);

  logic       path_q;
  logic       bist_start_q;
  logic [7:0] type_q;
  logic [3:0] write_ptr_q;
  logic [3:0] read_ptr_q;
  logic [1:0] head_beat_q;
  logic [3:0] zero_count_q;
  logic [3:0] count;
  logic       push;
  logic       pop;
  logic       drained;

  // Ready
  assign ready = power_on & ~bist_start_q & ~bist_busy;

  // Path
  // A tone may only change the path once every beat of the old path has left the block.
  assign route_canceller = cancel_en;
  assign drained         = stage_empty & (path_q ? tracker_empty : side_empty);
  assign path_ok         = (route_canceller == path_q) | drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_q       <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      if (tone_start) begin
        path_q <= route_canceller;
      end
      bist_start_q <= bist_go;
    end
  end

  assign path       = path_q;
  assign bist_start = bist_start_q;

  // Tracker of canceller tones, in stream order
  // Each entry is one tone from its first beat until its last beat has been merged.
  assign count         = write_ptr_q - read_ptr_q;
  assign tracker_empty = write_ptr_q == read_ptr_q;
  assign tracker_room  = ~count[3];
  assign push          = tone_start & route_canceller;
  assign pop           = beat_merged & (head_beat_q == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      head_beat_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      if (beat_merged) begin
        head_beat_q <= head_beat_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      type_q[write_ptr_q[2:0]] <= tone_type;
    end
  end

  assign head_type = type_q[read_ptr_q[2:0]];
  assign head_beat = head_beat_q;
  assign read_tag  = read_ptr_q;
  assign write_tag = write_ptr_q;

  // Zero completion
  // While the canceller is isolated or in reset every tracked tone is zeroed. Zeroed tones
  // are always the oldest, so a count from the head is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_count_q <= '0;
    end else if (!power_on) begin
      zero_count_q <= count - {3'b000, pop};
    end else if (pop && zero_count_q != 4'd0) begin
      zero_count_q <= zero_count_q - 1'b1;
    end
  end

  assign head_zeroed  = ~power_on | (zero_count_q != 4'd0);
  assign discard      = ~power_on | (zero_count_q == count);
  assign zeroed_tones = power_on ? 4'd0 : count - zero_count_q;

endmodule
