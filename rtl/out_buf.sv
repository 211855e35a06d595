// ----------------------------------------------------------------------------
// out_buf.sv - two-tone output buffer
// ----------------------------------------------------------------------------
module out_buf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        alloc,
  output logic        alloc_tag,
  output logic        room,
  output logic        empty,

  input  logic [1:0]  row_valid,
  input  logic [7:0]  row_index,
  input  logic [1:0]  row_tag,
  input  logic [63:0] row_value,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  logic [31:0] rows [2][8];
  logic [7:0]  row_ready [2];
  logic [1:0]  tones;
  logic        read_tag;
  logic [1:0]  read_beat;
  logic [1:0]  row_write;

  // Pass-2 rows only
  assign row_write[0] = row_valid[0] & row_index[3];
  assign row_write[1] = row_valid[1] & row_index[7];

  // ==========================================================================
  // Next beat, with rows finishing in this cycle passed straight through
  // ==========================================================================
  logic [7:0]  current_ready;
  logic [31:0] current_row [8];
  logic        beat_ready;
  logic [63:0] beat_value;
  logic        load;
  logic        tone_done;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      current_ready[row] = row_ready[read_tag][row];
      current_row[row]   = rows[read_tag][row];
      for (int port = 0; port < 2; port++) begin
        if (row_write[port] && row_tag[port] == read_tag && 32'(row_index[4*port +: 3]) == row) begin
          current_ready[row] = 1'b1;
          current_row[row]   = row_value[32*port +: 32];
        end
      end
    end
  end

  assign beat_ready = current_ready[{read_beat, 1'b0}] & current_ready[{read_beat, 1'b1}];
  assign beat_value = {current_row[{read_beat, 1'b1}], current_row[{read_beat, 1'b0}]};
  assign load       = beat_ready & (~out_valid | out_ready);
  assign tone_done  = load & (read_beat == 2'd3);

  // ==========================================================================
  // Storage
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (row_write[port]) begin
        rows[row_tag[port]][row_index[4*port +: 3]] <= row_value[32*port +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready[0] <= 8'd0;
      row_ready[1] <= 8'd0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (row_write[port]) begin
          // A row is written once per tone
          assert (!row_ready[row_tag[port]][row_index[4*port +: 3]]);
          row_ready[row_tag[port]][row_index[4*port +: 3]] <= 1'b1;
        end
      end
      if (tone_done) begin
        row_ready[read_tag] <= 8'd0;
      end
    end
  end

  // ==========================================================================
  // Output register and tone count
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 64'd0;
      read_beat <= 2'd0;
      read_tag  <= 1'b0;
      alloc_tag <= 1'b0;
      tones     <= 2'd0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
        out_data  <= beat_value;
        read_beat <= read_beat + 2'd1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (tone_done) begin
        read_tag <= ~read_tag;
      end
      if (alloc) begin
        alloc_tag <= ~alloc_tag;
      end
      tones <= tones + {1'b0, alloc} - {1'b0, tone_done};
    end
  end

  assign room  = (tones != 2'd2);
  assign empty = (tones == 2'd0) & ~out_valid;

endmodule
