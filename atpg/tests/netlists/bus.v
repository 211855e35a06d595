// ----------------------------------------------------------------------------
// bus.v - two-clock through stage with a black-box clamp
// ----------------------------------------------------------------------------

module iso_clamp (signal,
    iso_n,
    clamped);
 input signal;
 input iso_n;
 output clamped;
endmodule

module bus_small (clk,
    txclk,
    rst_n,
    tx_rst_n,
    scan_en,
    scan_mode,
    pc_iso_en,
    tb_in_valid,
    tb_in_data,
    scan_in,
    tb_out_valid,
    tb_out_data,
    scan_out);
 input clk;
 input txclk;
 input rst_n;
 input tx_rst_n;
 input scan_en;
 input scan_mode;
 input pc_iso_en;
 input tb_in_valid;
 input [1:0] tb_in_data;
 input [1:0] scan_in;
 output tb_out_valid;
 output [1:0] tb_out_data;
 output [1:0] scan_out;

 wire rst_sync;
 wire tx_rst_sync;
 wire iso_n;
 wire stage0;
 wire stage1;
 wire stage2;
 wire stage_d3;
 wire hold0;
 wire hold1;
 wire hold2;
 wire hold3;
 wire hold_d1;
 wire hold_d2;
 wire hold_d3;
 wire scan_path_1;
 wire scan_iso_1;
 wire clamp_in;
 wire clamp_out;

 // Test control
 sg13g2_or2_1 u_reset (.A(rst_n),
    .B(scan_mode),
    .X(rst_sync));
 sg13g2_or2_1 u_tx_reset (.A(tx_rst_n),
    .B(scan_mode),
    .X(tx_rst_sync));
 sg13g2_inv_1 u_iso_inv (.A(pc_iso_en),
    .Y(iso_n));

 // Through stages on txclk
 sg13g2_sdfrbpq_1 \u_through.stage_q[0]  (.Q(stage0),
    .CLK(txclk),
    .RESET_B(tx_rst_sync),
    .SCD(scan_in[0]),
    .D(tb_in_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_through.stage_q[1]  (.Q(stage1),
    .CLK(txclk),
    .RESET_B(tx_rst_sync),
    .SCD(stage0),
    .D(tb_in_data[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_through.stage_q[2]  (.Q(stage2),
    .CLK(txclk),
    .RESET_B(tx_rst_sync),
    .SCD(stage1),
    .D(tb_in_data[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_through.stage_q[3]  (.Q(tb_out_data[0]),
    .CLK(txclk),
    .RESET_B(tx_rst_sync),
    .SCD(stage2),
    .D(stage_d3),
    .SCE(scan_en));
 sg13g2_xor2_1 \u_through.u_check  (.A(stage0),
    .B(stage1),
    .X(stage_d3));
 sg13g2_buf_2 \u_through.u_out_buf  (.A(stage2),
    .X(tb_out_data[1]));

 // Bypass holding registers on clk
 sg13g2_sdfrbpq_1 \u_bypass.hold_q[0]  (.Q(hold0),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(scan_in[1]),
    .D(tb_out_data[0]),
    .SCE(scan_en));
 sg13g2_buf_1 \u_bypass.u_scan_buf  (.A(hold0),
    .X(scan_path_1));
 sg13g2_sdfrbpq_1 \u_bypass.hold_q[1]  (.Q(hold1),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(scan_path_1),
    .D(hold_d1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_bypass.hold_q[2]  (.Q(hold2),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(hold1),
    .D(hold_d2),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_bypass.hold_q[3]  (.Q(hold3),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(hold2),
    .D(hold_d3),
    .SCE(scan_en));
 sg13g2_xnor2_1 \u_bypass.u_next1  (.A(stage2),
    .B(hold0),
    .Y(hold_d1));
 sg13g2_and2_1 \u_bypass.u_mask  (.A(clamp_out),
    .B(tb_in_valid),
    .X(hold_d2));
 sg13g2_o21ai_1 \u_bypass.u_next3  (.A1(hold1),
    .A2(hold2),
    .B1(stage1),
    .Y(hold_d3));

 // Clamp, a black box in test
 sg13g2_xor2_1 \u_bypass.u_clamp_in  (.A(hold0),
    .B(hold1),
    .X(clamp_in));
 iso_clamp \u_bypass.u_clamp  (.signal(clamp_in),
    .iso_n(iso_n),
    .clamped(clamp_out));
 sg13g2_mux2_1 \u_bypass.u_test_mux  (.A0(clamp_out),
    .A1(hold3),
    .S(scan_mode),
    .X(tb_out_valid));

 // Scan outputs
 sg13g2_and2_1 \u_scan_gate[0].u_and  (.A(tb_out_data[0]),
    .B(scan_mode),
    .X(scan_out[0]));
 sg13g2_and2_1 \u_iso_scan_out[1].u_and  (.A(hold3),
    .B(iso_n),
    .X(scan_iso_1));
 sg13g2_and2_1 \u_scan_gate[1].u_and  (.A(scan_iso_1),
    .B(scan_mode),
    .X(scan_out[1]));
endmodule
