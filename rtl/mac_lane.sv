// ----------------------------------------------------------------------------
// mac_lane.sv - one complex 16 x 8 multiply lane
// ----------------------------------------------------------------------------
module mac_lane (
  input  logic               clk,
  input  logic [15:0]        coef,
  input  logic [31:0]        x,
  output logic signed [24:0] product_re,
  output logic signed [24:0] product_im
);

  logic signed [7:0]  coef_re;
  logic signed [7:0]  coef_im;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;

  assign coef_re = coef[7:0];
  assign coef_im = coef[15:8];
  assign x_re    = x[15:0];
  assign x_im    = x[31:16];

  // im reaches +2^23 when both codes and both samples are at their minimum
  always_ff @(posedge clk) begin
    product_re <= 25'(coef_re) * 25'(x_re) - 25'(coef_im) * 25'(x_im);
    product_im <= 25'(coef_re) * 25'(x_im) + 25'(coef_im) * 25'(x_re);
  end

endmodule
