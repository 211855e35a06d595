// ----------------------------------------------------------------------------
// lanes.v - clock-gated accumulator slice with three scan chains
// ----------------------------------------------------------------------------

module lanes_small (clk,
    rst_n,
    scan_en,
    scan_mode,
    pc_iso_en,
    lane_valid,
    lane_data,
    scan_in,
    lane_out,
    lane_parity,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input pc_iso_en;
 input lane_valid;
 input [1:0] lane_data;
 input [2:0] scan_in;
 output [1:0] lane_out;
 output lane_parity;
 output [2:0] scan_out;

 wire acc_clk;
 wire acc_en;
 wire clk_b;
 wire rst_sync;
 wire se;
 wire iso_n;
 wire acc0;
 wire acc1;
 wire acc2;
 wire acc3;
 wire acc_d0;
 wire acc_d1;
 wire acc_d2;
 wire acc_d3;
 wire mix1;
 wire mix3;
 wire x0;
 wire x1;
 wire x2;
 wire x3;
 wire x_d2;
 wire x_d3;
 wire tag0;
 wire tag1;
 wire tag2;
 wire tag_d2;
 wire p01;
 wire p23;
 wire parity;
 wire rc_and;
 wire rc_or;
 wire scan_path_0;
 wire scan_iso_0;

 // Test control
 sg13g2_buf_2 u_se_buf (.A(scan_en),
    .X(se));
 sg13g2_or2_1 u_reset_or (.A(rst_n),
    .B(scan_mode),
    .X(rst_sync));
 sg13g2_inv_1 u_iso_inv (.A(pc_iso_en),
    .Y(iso_n));
 sg13g2_buf_4 u_clk_buf (.A(clk),
    .X(clk_b));

 // Accumulator group behind its clock gate
 sg13g2_and2_1 \u_lane.u_en  (.A(lane_valid),
    .B(tag0),
    .X(acc_en));
 sg13g2_slgcp_1 \u_lane.u_gate.u_cell  (.GATE(acc_en),
    .SCE(se),
    .CLK(clk),
    .GCLK(acc_clk));
 sg13g2_sdfrbpq_1 \u_lane.acc_q[0]  (.Q(acc0),
    .CLK(acc_clk),
    .RESET_B(rst_sync),
    .SCD(scan_in[0]),
    .D(acc_d0),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_lane.acc_q[1]  (.Q(acc1),
    .CLK(acc_clk),
    .RESET_B(rst_sync),
    .SCD(acc0),
    .D(acc_d1),
    .SCE(se));
 sg13g2_buf_1 \u_lane.u_scan_buf  (.A(acc1),
    .X(scan_path_0));
 sg13g2_sdfrbpq_1 \u_lane.acc_q[2]  (.Q(acc2),
    .CLK(acc_clk),
    .RESET_B(rst_sync),
    .SCD(scan_path_0),
    .D(acc_d2),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_lane.acc_q[3]  (.Q(acc3),
    .CLK(acc_clk),
    .RESET_B(rst_sync),
    .SCD(acc2),
    .D(acc_d3),
    .SCE(se));

 // Accumulate
 sg13g2_xor2_1 \u_lane.u_acc0  (.A(acc0),
    .B(x0),
    .X(acc_d0));
 sg13g2_xor2_1 \u_lane.u_mix1  (.A(x1),
    .B(acc0),
    .X(mix1));
 sg13g2_xnor2_1 \u_lane.u_acc1  (.A(acc1),
    .B(mix1),
    .Y(acc_d1));
 sg13g2_xor2_1 \u_lane.u_acc2  (.A(acc2),
    .B(x2),
    .X(acc_d2));
 sg13g2_xnor2_1 \u_lane.u_mix3  (.A(x3),
    .B(acc2),
    .Y(mix3));
 sg13g2_xor2_1 \u_lane.u_acc3  (.A(acc3),
    .B(mix3),
    .X(acc_d3));

 // Operand and tag registers
 sg13g2_sdfrbpq_1 \u_lane.x_q[0]  (.Q(x0),
    .CLK(clk_b),
    .RESET_B(rst_sync),
    .SCD(scan_in[1]),
    .D(lane_data[0]),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_lane.x_q[1]  (.Q(x1),
    .CLK(clk_b),
    .RESET_B(rst_sync),
    .SCD(x0),
    .D(lane_data[1]),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_lane.x_q[2]  (.Q(x2),
    .CLK(clk_b),
    .RESET_B(rst_sync),
    .SCD(x1),
    .D(x_d2),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_lane.x_q[3]  (.Q(x3),
    .CLK(clk_b),
    .RESET_B(rst_sync),
    .SCD(x2),
    .D(x_d3),
    .SCE(se));
 sg13g2_xor2_1 \u_lane.u_x2  (.A(x0),
    .B(x1),
    .X(x_d2));
 sg13g2_xnor2_1 \u_lane.u_x3  (.A(x2),
    .B(tag1),
    .Y(x_d3));
 sg13g2_sdfrbpq_1 \u_lane.tag_q[0]  (.Q(tag0),
    .CLK(clk_b),
    .RESET_B(rst_sync),
    .SCD(scan_in[2]),
    .D(lane_valid),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_lane.tag_q[1]  (.Q(tag1),
    .CLK(clk_b),
    .RESET_B(rst_sync),
    .SCD(tag0),
    .D(tag0),
    .SCE(se));
 sg13g2_sdfrbpq_1 \u_lane.tag_q[2]  (.Q(tag2),
    .CLK(clk_b),
    .RESET_B(rst_sync),
    .SCD(tag1),
    .D(tag_d2),
    .SCE(se));
 sg13g2_nand2_1 \u_lane.u_tag2  (.A(tag1),
    .B(lane_data[0]),
    .Y(tag_d2));

 // Parity of the accumulator
 sg13g2_xor2_1 \u_lane.u_par0  (.A(acc0),
    .B(acc1),
    .X(p01));
 sg13g2_xor2_1 \u_lane.u_par1  (.A(acc2),
    .B(acc3),
    .X(p23));
 sg13g2_xnor2_1 \u_lane.u_par2  (.A(p01),
    .B(p23),
    .Y(parity));
 sg13g2_and2_1 \u_iso_parity.u_and  (.A(parity),
    .B(iso_n),
    .X(lane_parity));

 // Outputs
 sg13g2_and2_1 \u_lane.u_rc_and  (.A(x3),
    .B(tag1),
    .X(rc_and));
 sg13g2_or2_1 \u_lane.u_rc_or  (.A(x3),
    .B(tag2),
    .X(rc_or));
 sg13g2_xor2_1 \u_lane.u_rc_xor  (.A(rc_and),
    .B(rc_or),
    .X(lane_out[0]));
 sg13g2_mux2_1 \u_lane.u_sel  (.A0(acc0),
    .A1(acc3),
    .S(tag2),
    .X(lane_out[1]));

 // Scan outputs
 sg13g2_and2_1 \u_iso_scan_out[0].u_and  (.A(acc3),
    .B(iso_n),
    .X(scan_iso_0));
 sg13g2_and2_1 \u_scan_gate[0].u_and  (.A(scan_iso_0),
    .B(scan_mode),
    .X(scan_out[0]));
 sg13g2_and2_1 \u_scan_gate[1].u_and  (.A(x3),
    .B(scan_mode),
    .X(scan_out[1]));
 sg13g2_and2_1 \u_scan_gate[2].u_and  (.A(tag2),
    .B(scan_mode),
    .X(scan_out[2]));
endmodule
