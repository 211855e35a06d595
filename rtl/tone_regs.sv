// ----------------------------------------------------------------------------
// tone_regs.sv - z and x1 operand registers of the lanes
// ----------------------------------------------------------------------------
module tone_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   beat_load,
  input  logic [63:0]  beat_data,
  input  logic [7:0]   beat_mask,

  input  logic         slot_start,
  input  logic         start_pass1,
  input  logic         slot_end,
  input  logic         end_pass1,

  input  logic [1:0]   row_valid,
  input  logic [7:0]   row_index,
  input  logic [63:0]  row_value,

  output logic [255:0] z_pass1,
  output logic [255:0] z_pass2,
  output logic [255:0] x1_read,
  output logic [55:0]  term_on_pass1,
  output logic [55:0]  term_on_pass2
);

  logic [255:0] z_in;
  logic [255:0] z_in_next;
  logic [255:0] x1_write;
  logic [7:0]   mask_in;
  logic [55:0]  mask_terms;

  // Tone assembly
  always_comb begin
    z_in_next = z_in;
    for (int beat = 0; beat < 4; beat++) begin
      if (beat_load[beat]) begin
        z_in_next[64*beat +: 64] = beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    z_in <= z_in_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_in <= 8'd0;
    end else if (beat_load[0]) begin
      mask_in <= beat_mask;
    end
  end

  // Term (i, j) needs both lines active
  for (genvar k = 0; k < 56; k++) begin : g_term
    localparam int ROW    = k / 7;
    localparam int COLUMN = k % 7;
    localparam int LINE   = (COLUMN < ROW) ? COLUMN : COLUMN + 1;
    assign mask_terms[k] = mask_in[ROW] & mask_in[LINE];
  end

  // Slot boundary moves. z_pass1 takes the last beat straight from the input
  // so that a tone completing in a slot's last cycle starts the next slot.
  always_ff @(posedge clk) begin
    if (start_pass1) begin
      z_pass1 <= z_in_next;
    end
    if (end_pass1) begin
      z_pass2 <= z_pass1;
      x1_read <= x1_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_on_pass1 <= '0;
      term_on_pass2 <= '0;
    end else begin
      // Every pass-1 row is in x1_write before its slot ends
      assert (!(end_pass1 && ((row_valid[0] && !row_index[3]) || (row_valid[1] && !row_index[7]))));
      if (slot_start) begin
        term_on_pass1 <= start_pass1 ? mask_terms : '0;
      end
      if (slot_end) begin
        term_on_pass2 <= end_pass1 ? term_on_pass1 : '0;
      end
    end
  end

  // Pass-1 rows
  // Each line decodes the row index and takes a constant select. A select at
  // a variable base is written out by synthesis as a shift with a negative
  // offset, which simulators of that netlist do not all read the same way.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      for (int line = 0; line < 8; line++) begin
        if (row_valid[port] && !row_index[4*port+3] && row_index[4*port +: 3] == 3'(line)) begin
          x1_write[32*line +: 32] <= row_value[32*port +: 32];
        end
      end
    end
  end

endmodule
