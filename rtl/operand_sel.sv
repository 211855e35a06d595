// ----------------------------------------------------------------------------
// operand_sel.sv - per-lane coefficient and operand select
// ----------------------------------------------------------------------------
module operand_sel #(
  parameter  int LANES = 7,
  localparam int SLOT  = (111 + LANES) / LANES
) (
  input  logic                clk,

  input  logic [SLOT-1:0]     cycle_sel,

  input  logic [255:0]        z_pass1,
  input  logic [255:0]        z_pass2,
  input  logic [255:0]        x1_read,
  input  logic [895:0]        coef_pass1,
  input  logic [895:0]        coef_pass2,
  input  logic [55:0]         term_on_pass1,
  input  logic [55:0]         term_on_pass2,

  output logic [LANES*16-1:0] lane_coef,
  output logic [LANES*32-1:0] lane_x,
  output logic [31:0]         z_lower,
  output logic [31:0]         z_upper
);

  localparam bit SPLIT = (LANES % 7 != 0);

  // ==========================================================================
  // Schedule tables
  // ==========================================================================
  // Source s of lane l is used in the slot cycles set in x_cycles(l, s).
  // Sources 0 to 7 are the lines of pass 1, 8 to 15 those of pass 2, which is
  // also the numbering of the stream rows whose z they give.

  function automatic logic [SLOT-1:0] x_cycles(int lane, int source);
    logic [SLOT-1:0] cycles;
    int position;
    int term;
    int row;
    int column;
    cycles = '0;
    for (int cycle = 0; cycle < SLOT; cycle++) begin
      position = LANES * cycle + lane;
      if (position < 112) begin
        term = position % 56;
        row = term / 7;
        column = term % 7;
        if (column >= row) begin
          column = column + 1;
        end
        if ((position / 56) * 8 + column == source) begin
          cycles[cycle] = 1'b1;
        end
      end
    end
    return cycles;
  endfunction

  // Cycles whose lower row (upper = 0) or upper row (upper = 1) is this row
  function automatic logic [SLOT-1:0] row_cycles(int row, int upper);
    logic [SLOT-1:0] cycles;
    int first;
    int last;
    cycles = '0;
    for (int cycle = 0; cycle < SLOT; cycle++) begin
      first = LANES * cycle;
      last  = (first + LANES - 1 > 111) ? 111 : first + LANES - 1;
      if (upper == 0 && first / 7 == row) begin
        cycles[cycle] = 1'b1;
      end
      if (upper == 1 && first / 7 + 1 == row && 7 * row <= last) begin
        cycles[cycle] = 1'b1;
      end
    end
    return cycles;
  endfunction

  // ==========================================================================
  // Sources
  // ==========================================================================
  logic [31:0] x_source [16];
  logic [31:0] z_source [16];

  for (genvar line = 0; line < 8; line++) begin : g_source
    assign x_source[line]     = z_pass1[32*line +: 32];
    assign x_source[line + 8] = x1_read[32*line +: 32];
    assign z_source[line]     = z_pass1[32*line +: 32];
    assign z_source[line + 8] = z_pass2[32*line +: 32];
  end

  // Lane l only meets positions l, l + LANES, l + 2 LANES and so on, so its
  // coefficient select is wired at elaboration with one input per slot cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] term [SLOT];
    logic [15:0] coef_next;
    logic [31:0] x_next;

    for (genvar cycle = 0; cycle < SLOT; cycle++) begin : g_cycle
      localparam int POSITION = LANES * cycle + lane;
      if (POSITION < 56) begin : g_pass1
        assign term[cycle] = coef_pass1[16*POSITION +: 16] &
                             {16{cycle_sel[cycle] & term_on_pass1[POSITION]}};
      end else if (POSITION < 112) begin : g_pass2
        assign term[cycle] = coef_pass2[16*(POSITION-56) +: 16] &
                             {16{cycle_sel[cycle] & term_on_pass2[POSITION-56]}};
      end else begin : g_spare
        assign term[cycle] = '0;
      end
    end

    always_comb begin
      coef_next = '0;
      for (int cycle = 0; cycle < SLOT; cycle++) begin
        coef_next = coef_next | term[cycle];
      end
      x_next = '0;
      for (int source = 0; source < 16; source++) begin
        if (x_cycles(lane, source) != '0) begin
          x_next = x_next | (x_source[source] & {32{|(cycle_sel & x_cycles(lane, source))}});
        end
      end
    end

    always_ff @(posedge clk) begin
      lane_coef[16*lane +: 16] <= coef_next;
      lane_x[32*lane +: 32]    <= x_next;
    end
  end

  // ==========================================================================
  // Row samples
  // ==========================================================================
  // Each row takes its own z at its first issue
  logic [31:0] z_lower_next;

  always_comb begin
    z_lower_next = '0;
    for (int row = 0; row < 16; row++) begin
      z_lower_next = z_lower_next | (z_source[row] & {32{|(cycle_sel & row_cycles(row, 0))}});
    end
  end

  always_ff @(posedge clk) begin
    z_lower <= z_lower_next;
  end

  if (SPLIT) begin : g_upper
    logic [31:0] z_upper_next;

    always_comb begin
      z_upper_next = '0;
      for (int row = 1; row < 16; row++) begin
        z_upper_next = z_upper_next | (z_source[row] & {32{|(cycle_sel & row_cycles(row, 1))}});
      end
    end

    always_ff @(posedge clk) begin
      z_upper <= z_upper_next;
    end
  end else begin : g_no_upper
    assign z_upper = '0;
  end

endmodule
