// ----------------------------------------------------------------------------
// through_bus.sv - two-stage txclk pipeline for the through bus
// ----------------------------------------------------------------------------

module through_bus (
  input  logic         txclk,
  input  logic         rst_n,
  input  logic         tb_in_valid,
  input  logic [255:0] tb_in_data,
  output logic         tb_out_valid,
  output logic [255:0] tb_out_data
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage2_valid;
  logic [255:0] stage2_data;

  // West edge
  always_ff @(posedge txclk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_data  <= '0;
    end else begin
      stage1_valid <= tb_in_valid;
      stage1_data  <= tb_in_data;
    end
  end

  // East edge
  always_ff @(posedge txclk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_data  <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_data  <= stage1_data;
    end
  end

  assign tb_out_valid = stage2_valid;
  assign tb_out_data  = stage2_data;

endmodule
