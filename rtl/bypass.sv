// ----------------------------------------------------------------------------
// bypass.sv - queue of bypass beats and status words
// ----------------------------------------------------------------------------

module bypass #(
  parameter int PTR_WIDTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture,
  input  logic        push,
  input  logic [1:0]  push_type,
  input  logic [63:0] push_data,
  input  logic [3:0]  push_tag,
  output logic        room,
  output logic        empty,
  output logic        head_valid,
  output logic [1:0]  head_type,
  output logic [63:0] head_data,
  output logic [3:0]  head_tag,
  input  logic        pop
);

  localparam int DEPTH = 1 << PTR_WIDTH;

  logic [1:0]         type_q [DEPTH];
  logic [63:0]        data_q [DEPTH];
  logic [3:0]         tag_q  [DEPTH];
  logic [PTR_WIDTH:0] write_ptr_q;
  logic [PTR_WIDTH:0] read_ptr_q;
  logic               full;

  assign empty = write_ptr_q == read_ptr_q;
  assign full  = (write_ptr_q[PTR_WIDTH-1:0] == read_ptr_q[PTR_WIDTH-1:0]) &
                 (write_ptr_q[PTR_WIDTH] != read_ptr_q[PTR_WIDTH]);
  assign room  = ~full;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
    end
  end

  // Entries
  // The free entry at the write pointer takes the offered word whenever one may be pushed, so
  // the push decision only moves the pointer and never reaches the entries' enables.
  always_ff @(posedge clk) begin
    if (capture && !full) begin
      type_q[write_ptr_q[PTR_WIDTH-1:0]] <= push_type;
      data_q[write_ptr_q[PTR_WIDTH-1:0]] <= push_data;
      tag_q[write_ptr_q[PTR_WIDTH-1:0]]  <= push_tag;
    end
  end

  assign head_valid = ~empty;
  assign head_type  = type_q[read_ptr_q[PTR_WIDTH-1:0]];
  assign head_data  = data_q[read_ptr_q[PTR_WIDTH-1:0]];
  assign head_tag   = tag_q[read_ptr_q[PTR_WIDTH-1:0]];

endmodule
