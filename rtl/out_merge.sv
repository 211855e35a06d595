// ----------------------------------------------------------------------------
// out_merge.sv - stream-order merge into the output registers
// ----------------------------------------------------------------------------

module out_merge (
  input  logic        clk,
  input  logic        rst_n,
  output logic        sym_out_valid,
  input  logic        sym_out_ready,
  output logic [1:0]  sym_out_type,
  output logic [63:0] sym_out_data,
  input  logic        side_valid,
  input  logic [1:0]  side_type,
  input  logic [63:0] side_data,
  input  logic [3:0]  side_tag,
  output logic        side_pop,
  input  logic        tracker_empty,
  input  logic        head_type,
  input  logic [1:0]  head_beat,
  input  logic        head_zeroed,
  input  logic        discard,
  input  logic [3:0]  read_tag,
  output logic        beat_merged,
  input  logic        canceller_valid,
  input  logic [63:0] canceller_data,
  output logic        canceller_ready,
  output logic        stage_empty
);

  logic        port_valid_q;
  logic [1:0]  port_type_q;
  logic [63:0] port_data_q;
  logic        skid_valid_q;
  logic [1:0]  skid_type_q;
  logic [63:0] skid_data_q;
  logic        room;
  logic        side_due;
  logic        tone_due;
  logic        zero_go;
  logic        canceller_go;
  logic        push;
  logic [1:0]  push_type;
  logic [63:0] push_data;
  logic        port_free;

  // Merge
  // A side entry carries the number of canceller tones framed before it. It leaves once
  // that many tones have been merged, and until then the tones ahead of it go first.
  assign room         = ~skid_valid_q;
  assign side_due     = side_valid & (side_tag == read_tag);
  assign tone_due     = ~tracker_empty & ~side_due & room;
  assign zero_go      = tone_due & head_zeroed;
  assign canceller_go = tone_due & ~head_zeroed & canceller_valid;
  assign side_pop     = side_due & room;
  assign push         = side_pop | zero_go | canceller_go;
  assign beat_merged  = zero_go | canceller_go;

  // Beats that no tracked tone is waiting for are stale and taken to be dropped.
  assign canceller_ready = discard | (tone_due & ~head_zeroed);

  always_comb begin
    if (side_pop) begin
      push_type = side_type;
      push_data = side_data;
    end else begin
      push_type = {1'b0, head_type & (head_beat == 2'd0)};
      push_data = zero_go ? 64'd0 : canceller_data;
    end
  end

  // Output registers with a skid entry
  // sym_out_ready only loads the output registers. The merge decides from flops alone and
  // fills the skid entry when it cannot know whether the output beat moves at this edge.
  assign port_free = ~port_valid_q | sym_out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q  <= 1'b0;
      port_type_q   <= 2'd0;
      port_data_q   <= 64'd0;
      skid_valid_q <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid_q <= skid_valid_q | push;
      end
      if (port_free && (skid_valid_q || push)) begin
        port_type_q <= skid_valid_q ? skid_type_q : push_type;
        port_data_q <= skid_valid_q ? skid_data_q : push_data;
      end
      skid_valid_q <= ~port_free & (skid_valid_q | push);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_type_q <= push_type;
      skid_data_q <= push_data;
    end
  end

  assign sym_out_valid = port_valid_q;
  assign sym_out_type  = port_type_q;
  assign sym_out_data  = port_data_q;
  assign stage_empty   = ~port_valid_q & ~skid_valid_q;

endmodule
