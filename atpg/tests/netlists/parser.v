// ----------------------------------------------------------------------------
// parser.v - configuration decoder slice with tied and spare logic
// ----------------------------------------------------------------------------

module parser_small (clk,
    rst_n,
    scan_en,
    scan_mode,
    cfg_valid,
    cfg_type,
    scan_in,
    cfg_ready,
    cfg_error,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input cfg_valid;
 input [1:0] cfg_type;
 input [1:0] scan_in;
 output cfg_ready;
 output cfg_error;
 output [1:0] scan_out;

 wire rst_sync;
 wire reg0;
 wire reg1;
 wire reg2;
 wire reg3;
 wire reg_d1;
 wire reg_d2;
 wire reg_d3;
 wire state0;
 wire state1;
 wire state2;
 wire state3;
 wire state_d1;
 wire state_d2;
 wire both;
 wire blocked;
 wire low;
 wire hold;
 wire hold_d;
 wire hold_low;
 wire spare_lo0;
 wire spare_lo1;
 wire spare_lo2;
 wire spare_hi0;

 // Test control
 sg13g2_antennanp ANTENNA_1 (.A(cfg_valid));
 sg13g2_or2_1 u_reset_sync (.A(rst_n),
    .B(scan_mode),
    .X(rst_sync));

 // Register file
 sg13g2_sdfrbpq_1 \u_parser.reg_q[0]  (.Q(reg0),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(scan_in[0]),
    .D(cfg_type[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_parser.reg_q[1]  (.Q(reg1),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(reg0),
    .D(reg_d1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_parser.reg_q[2]  (.Q(reg2),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(reg1),
    .D(reg_d2),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_parser.reg_q[3]  (.Q(reg3),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(reg2),
    .D(reg_d3),
    .SCE(scan_en));

 // The kept term of a | (a & b)
 sg13g2_and2_1 \u_parser.u_keep_and  (.A(reg0),
    .B(cfg_type[1]),
    .X(both));
 sg13g2_or2_1 \u_parser.u_keep_or  (.A(reg0),
    .B(both),
    .X(reg_d1));
 sg13g2_nor2_1 \u_parser.u_reg2  (.A(reg1),
    .B(state0),
    .Y(reg_d2));

 // Disabled write path
 sg13g2_tielo \u_parser.u_write_off  (.L_LO(low));
 sg13g2_and2_1 \u_parser.u_write_and  (.A(reg2),
    .B(low),
    .X(blocked));
 sg13g2_or2_1 \u_parser.u_write_or  (.A(blocked),
    .B(state1),
    .X(reg_d3));

 // State register
 sg13g2_sdfrbpq_1 \u_parser.state_q[0]  (.Q(state0),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(scan_in[1]),
    .D(cfg_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_parser.state_q[1]  (.Q(state1),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(state0),
    .D(state_d1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_parser.state_q[2]  (.Q(state2),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(state1),
    .D(state_d2),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_parser.state_q[3]  (.Q(state3),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(state2),
    .D(state2),
    .SCE(scan_en));
 sg13g2_a21oi_1 \u_parser.u_state1  (.A1(state0),
    .A2(cfg_type[0]),
    .B1(state3),
    .Y(state_d1));
 sg13g2_o21ai_1 \u_parser.u_state2  (.A1(state1),
    .A2(reg3),
    .B1(cfg_valid),
    .Y(state_d2));

 // Decode left without a load
 sg13g2_nor2_1 \u_parser.u_decode  (.A(state2),
    .B(cfg_valid),
    .Y());

 // Error hold, a flop in no chain
 sg13g2_tielo \u_parser.u_hold_tie  (.L_LO(hold_low));
 sg13g2_xor2_1 \u_parser.u_hold_d  (.A(state3),
    .B(cfg_valid),
    .X(hold_d));
 sg13g2_sdfrbpq_1 \u_parser.u_hold  (.Q(hold),
    .CLK(clk),
    .RESET_B(rst_sync),
    .SCD(hold_low),
    .D(hold_d),
    .SCE(hold_low));
 sg13g2_and2_1 \u_parser.u_error  (.A(hold),
    .B(reg1),
    .X(cfg_error));
 sg13g2_nand2_1 \u_parser.u_ready  (.A(state0),
    .B(cfg_valid),
    .Y(cfg_ready));

 // Spare flop
 sg13g2_sdfrbpq_1 lp_spare_b00_sdff (.CLK(spare_lo0),
    .RESET_B(spare_hi0),
    .SCD(spare_lo1),
    .D(spare_lo0),
    .SCE(spare_lo2));
 sg13g2_tiehi lp_spare_b00_tiehi0 (.L_HI(spare_hi0));
 sg13g2_tielo lp_spare_b00_tielo0 (.L_LO(spare_lo0));
 sg13g2_tielo lp_spare_b00_tielo1 (.L_LO(spare_lo1));
 sg13g2_tielo lp_spare_b00_tielo2 (.L_LO(spare_lo2));

 // Scan outputs
 sg13g2_and2_1 \u_scan_gate[0].u_and  (.A(reg3),
    .B(scan_mode),
    .X(scan_out[0]));
 sg13g2_and2_1 \u_scan_gate[1].u_and  (.A(state3),
    .B(scan_mode),
    .X(scan_out[1]));
endmodule
