// ----------------------------------------------------------------------------
// tiny.v - three-flop chain for hand-worked fault classes
// ----------------------------------------------------------------------------

module tiny_small (clk,
    scan_en,
    scan_mode,
    a,
    b,
    scan_in,
    scan_out,
    y);
 input clk;
 input scan_en;
 input scan_mode;
 input a;
 input b;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;

 wire high;
 wire q0;
 wire q1;
 wire q2;
 wire n0;
 wire n1;
 wire n2;

 sg13g2_tiehi u_high (.L_HI(high));
 sg13g2_sdfrbpq_1 u_f0 (.Q(q0),
    .CLK(clk),
    .RESET_B(high),
    .SCD(scan_in[0]),
    .D(a),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 u_f1 (.Q(q1),
    .CLK(clk),
    .RESET_B(high),
    .SCD(q0),
    .D(n1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 u_f2 (.Q(q2),
    .CLK(clk),
    .RESET_B(high),
    .SCD(q1),
    .D(n2),
    .SCE(scan_en));
 sg13g2_and2_1 u_and (.A(q0),
    .B(b),
    .X(n0));
 sg13g2_or2_1 u_or (.A(q0),
    .B(n0),
    .X(n1));
 sg13g2_xor2_1 u_xor (.A(q1),
    .B(q2),
    .X(n2));
 sg13g2_inv_1 u_inv (.A(q2),
    .Y(y));
 sg13g2_and2_1 u_gate (.A(q2),
    .B(scan_mode),
    .X(scan_out[0]));
endmodule
