// ----------------------------------------------------------------------------
// cells.sv - functional models of the cells that the RTL instantiates
// ----------------------------------------------------------------------------
module sg13g2_and2_1 (output logic X, input logic A, input logic B);
  assign X = A & B;
endmodule

module sg13g2_mux2_1 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_sdfrbpq_2 (output logic Q, input logic CLK, input logic D, input logic RESET_B,
                         input logic SCD, input logic SCE);
  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= SCE ? SCD : D;
    end
  end
endmodule

module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
