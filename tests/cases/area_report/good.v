// written by tests/cases/area_report/make_cases.py
module skate_spa(clk, rst_n, axi_rst_n, scan_en, test_mode, d_in, q_out);
  input clk;
  input rst_n;
  input axi_rst_n;
  input scan_en;
  input test_mode;
  input d_in;
  output q_out;
  wire core_q;
  wire next;
  wire one;
  wire ready;
  wire ready_copy;
  wire rst_axi_n;
  wire rst_core_n;
  wire zero;
  sg13g2_sdfrbpq_1 \u_core_rst.second_q  (
    .CLK(clk),
    .D(one),
    .SCD(zero),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .Q(core_q)
  );
  sg13g2_mux2_1 \u_core_rst.u_bypass  (
    .A0(core_q),
    .A1(rst_n),
    .S(test_mode),
    .X(rst_core_n)
  );
  sg13g2_sdfrbpq_1 \u_axi_rst.second_q  (
    .CLK(clk),
    .D(one),
    .SCD(zero),
    .SCE(scan_en),
    .RESET_B(axi_rst_n),
    .Q(rst_axi_n)
  );
  sg13g2_sdfrbpq_1 \u_labeler.state_q  (
    .CLK(clk),
    .D(next),
    .SCD(zero),
    .SCE(scan_en),
    .RESET_B(rst_core_n),
    .Q(q_out)
  );
  sg13g2_sdfrbpq_1 \u_axi.ready_q  (
    .CLK(clk),
    .D(q_out),
    .SCD(q_out),
    .SCE(scan_en),
    .RESET_B(rst_axi_n),
    .Q(ready)
  );
  sg13g2_nand2_1 \_001_  (
    .A(d_in),
    .B(test_mode),
    .Y(next)
  );
  sg13g2_buf_1 \_002_  (
    .A(ready),
    .X(ready_copy)
  );
endmodule
