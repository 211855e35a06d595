// ----------------------------------------------------------------------------
// row_finish.sv - row result rounding and saturation
// ----------------------------------------------------------------------------
module row_finish (
  input  logic signed [26:0] sum_re,
  input  logic signed [26:0] sum_im,
  input  logic [31:0]        z,
  output logic [31:0]        x
);

  // sat16((128 z - S + 64) >>> 7) for one component
  function automatic logic [15:0] finish(logic signed [15:0] sample, logic signed [26:0] sum);
    logic signed [27:0] scaled;
    logic signed [20:0] shifted;
    logic [15:0]        result;
    scaled  = {{5{sample[15]}}, sample, 7'd0} - 28'(sum) + 28'sd64;
    shifted = 21'(scaled >>> 7);
    if (shifted[20] == 1'b0 && shifted[19:15] != 5'b00000) begin
      result = 16'h7fff;
    end else if (shifted[20] == 1'b1 && shifted[19:15] != 5'b11111) begin
      result = 16'h8000;
    end else begin
      result = shifted[15:0];
    end
    return result;
  endfunction

  assign x[15:0]  = finish(z[15:0], sum_re);
  assign x[31:16] = finish(z[31:16], sum_im);

endmodule
