// ----------------------------------------------------------------------------
// reset_sync.sv - two-flop reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic [1:0] sync_q;
  logic       flop_rst_n;

  // Scan mode keeps both the flops and the released reset inactive
  assign flop_rst_n = async_rst_n | scan_mode;

  always_ff @(posedge clk or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  assign sync_rst_n = sync_q[1] | scan_mode;

endmodule
