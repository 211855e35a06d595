// ----------------------------------------------------------------------------
// in_port.sv - symbol input registers with a skid entry
// ----------------------------------------------------------------------------

module in_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_in_valid,
  output logic        sym_in_ready,
  input  logic [1:0]  sym_in_type,
  input  logic [63:0] sym_in_data,
  output logic        head_valid,
  output logic [1:0]  head_type,
  output logic [63:0] head_data,
  input  logic        head_take
);

  logic        ready_q;
  logic        head_valid_q;
  logic [1:0]  head_type_q;
  logic [63:0] head_data_q;
  logic        skid_valid_q;
  logic [1:0]  skid_type_q;
  logic [63:0] skid_data_q;
  logic        accept;
  logic        head_free;
  logic        skid_valid_next;

  // A beat is only accepted while the skid entry is empty, so it always has a place
  assign accept          = sym_in_valid & ready_q;
  assign head_free       = ~head_valid_q | head_take;
  assign skid_valid_next = ~head_free & (skid_valid_q | accept);

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= ~skid_valid_next;
      head_valid_q <= head_free ? (skid_valid_q | accept) : 1'b1;
      skid_valid_q <= skid_valid_next;
    end
  end

  // Head entry
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_type_q <= skid_valid_q ? skid_type_q : sym_in_type;
      head_data_q <= skid_valid_q ? skid_data_q : sym_in_data;
    end
  end

  // Skid entry
  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_type_q <= sym_in_type;
      skid_data_q <= sym_in_data;
    end
  end

  assign sym_in_ready = ready_q;
  assign head_valid   = head_valid_q;
  assign head_type    = head_type_q;
  assign head_data    = head_data_q;

endmodule
