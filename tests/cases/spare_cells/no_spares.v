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
 wire clk_leaf;
 wire reg_0_q;
 wire reg_1_q;
 wire scan_en_1;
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
endmodule
