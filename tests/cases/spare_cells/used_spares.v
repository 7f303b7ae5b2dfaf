// written by tests/cases/spare_cells/make_cases.py
module skate_spa (clk, rst_n, scan_en, scan_in, data_in, data_out, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input data_in;
 output data_out;
 output scan_out;
 wire and_0_x;
 wire change_next;
 wire change_reset;
 wire clk_leaf;
 wire reg_0_q;
 wire reg_1_q;
 wire scan_en_1;
 wire spare_g01_enable;
 wire spare_g01_gclk;
 wire spare_g01_hi;
 wire spare_g01_lo;
 wire spare_g01_q0;
 wire spare_g01_q1;
 wire spare_g02_enable;
 wire spare_g02_gclk;
 wire spare_g02_hi;
 wire spare_g02_lo;
 wire spare_g02_q0;
 wire tie_far_lo;
 sg13g2_buf_8 clk_root (.A(clk),
    .X(clk_leaf));
 sg13g2_buf_2 scan_en_buf (.A(scan_en),
    .X(scan_en_1));
 sg13g2_sdfrbpq_1 reg_0 (.CLK(clk_leaf),
    .D(data_in),
    .RESET_B(rst_n),
    .SCE(scan_en_1),
    .SCD(scan_in),
    .Q(reg_0_q));
 sg13g2_and2_1 and_0 (.A(reg_0_q),
    .B(data_in),
    .X(and_0_x));
 sg13g2_sdfrbpq_1 reg_1 (.CLK(clk_leaf),
    .D(and_0_x),
    .RESET_B(rst_n),
    .SCE(scan_en_1),
    .SCD(reg_0_q),
    .Q(reg_1_q));
 sg13g2_inv_1 out_inv (.A(reg_1_q),
    .Y(data_out));
 RM_IHPSG13_1P_512x64_c2_bm_bist u_macro ();
 sg13g2_tielo tie_far (.L_LO(tie_far_lo));
 sg13g2_tielo spare_g01_tie_lo (.L_LO(spare_g01_lo));
 sg13g2_tiehi spare_g01_tie_hi (.L_HI(spare_g01_hi));
 sg13g2_slgcp_1 spare_g01_clock_gate (.CLK(clk_leaf),
    .GATE(spare_g01_hi),
    .SCE(scan_en_1),
    .GCLK(spare_g01_gclk));
 sg13g2_inv_1 spare_g01_gate_enable (.A(rst_n),
    .Y(spare_g01_enable));
 sg13g2_sdfrbpq_1 spare_g01_flop_0 (.CLK(spare_g01_gclk),
    .D(change_next),
    .RESET_B(change_reset),
    .SCE(scan_en_1),
    .SCD(reg_1_q),
    .Q(spare_g01_q0),
    .Q_N());
 sg13g2_sdfrbpq_1 spare_g01_flop_1 (.CLK(spare_g01_gclk),
    .D(spare_g01_lo),
    .RESET_B(spare_g01_hi),
    .SCE(scan_en_1),
    .SCD(spare_g01_q0),
    .Q(spare_g01_q1),
    .Q_N());
 sg13g2_nand2_1 spare_g01_nand2_0 (.A(reg_0_q),
    .B(data_in),
    .Y(change_next));
 sg13g2_nand2_1 spare_g01_nand2_1 (.A(spare_g01_lo),
    .B(spare_g01_lo),
    .Y());
 sg13g2_nor2_1 spare_g01_nor2_0 (.A(spare_g01_lo),
    .B(spare_g01_lo),
    .Y());
 sg13g2_nor2_1 spare_g01_nor2_1 (.A(spare_g01_lo),
    .B(spare_g01_lo),
    .Y());
 sg13g2_inv_1 spare_g01_inv_0 (.A(spare_g01_enable),
    .Y(change_reset));
 sg13g2_inv_1 spare_g01_inv_1 (.A(spare_g01_lo),
    .Y());
 sg13g2_a21o_1 spare_g01_ao21_0 (.A1(spare_g01_lo),
    .A2(spare_g01_lo),
    .B1(spare_g01_hi),
    .X());
 sg13g2_mux2_1 spare_g01_mux2_0 (.A0(spare_g01_lo),
    .A1(spare_g01_hi),
    .S(spare_g01_lo),
    .X());
 sg13g2_xor2_1 spare_g01_xor2_0 (.A(spare_g01_lo),
    .B(spare_g01_hi),
    .X());
 sg13g2_buf_4 spare_g01_buf4_0 (.A(spare_g01_lo),
    .X());
 sg13g2_tielo spare_g02_tie_lo (.L_LO(spare_g02_lo));
 sg13g2_tiehi spare_g02_tie_hi (.L_HI(spare_g02_hi));
 sg13g2_slgcp_1 spare_g02_clock_gate (.CLK(clk_leaf),
    .GATE(spare_g02_enable),
    .SCE(scan_en),
    .GCLK(spare_g02_gclk));
 sg13g2_inv_1 spare_g02_gate_enable (.A(rst_n),
    .Y(spare_g02_enable));
 sg13g2_sdfrbpq_1 spare_g02_flop_0 (.CLK(spare_g02_gclk),
    .D(spare_g02_lo),
    .RESET_B(spare_g02_hi),
    .SCE(scan_en),
    .SCD(spare_g01_q1),
    .Q(spare_g02_q0),
    .Q_N());
 sg13g2_sdfrbpq_1 spare_g02_flop_1 (.CLK(spare_g02_gclk),
    .D(spare_g02_lo),
    .RESET_B(spare_g02_hi),
    .SCE(scan_en),
    .SCD(spare_g02_q0),
    .Q(scan_out),
    .Q_N());
 sg13g2_nand2_1 spare_g02_nand2_0 (.A(spare_g02_lo),
    .B(spare_g02_lo),
    .Y());
 sg13g2_nand2_1 spare_g02_nand2_1 (.A(spare_g02_lo),
    .B(spare_g02_lo),
    .Y());
 sg13g2_nor2_1 spare_g02_nor2_0 (.A(spare_g02_lo),
    .B(spare_g02_lo),
    .Y());
 sg13g2_nor2_1 spare_g02_nor2_1 (.A(spare_g02_lo),
    .B(spare_g02_lo),
    .Y());
 sg13g2_inv_1 spare_g02_inv_0 (.A(spare_g02_lo),
    .Y());
 sg13g2_inv_1 spare_g02_inv_1 (.A(spare_g02_lo),
    .Y());
 sg13g2_a21o_1 spare_g02_ao21_0 (.A1(spare_g02_lo),
    .A2(spare_g02_lo),
    .B1(spare_g02_hi),
    .X());
 sg13g2_mux2_1 spare_g02_mux2_0 (.A0(spare_g02_lo),
    .A1(spare_g02_hi),
    .S(spare_g02_lo),
    .X());
 sg13g2_xor2_1 spare_g02_xor2_0 (.A(spare_g02_lo),
    .B(spare_g02_hi),
    .X());
 sg13g2_buf_4 spare_g02_buf4_0 (.A(spare_g02_lo),
    .X());
endmodule
