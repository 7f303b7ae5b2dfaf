// written by tests/cases/xprop/make_cases.py
module skate_spa (
  input  logic        clk, axi_clk, rst_n, axi_rst_n, test_mode, scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        hgt_valid,
  output logic        hgt_ready,
  input  logic        hgt_sof, hgt_eol,
  input  logic [87:0] hgt_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic        rec_summary, rec_last,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq
);

  logic core_q;
  logic axi_q;
  logic irq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_q <= 1'b0;
    else core_q <= hgt_valid;
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) axi_q <= 1'b0;
    else axi_q <= s_axi_awvalid;
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) irq_q <= 1'b0;
    else irq_q <= irq_q | axi_q;
  end

  assign scan_out = '0;
  assign hgt_ready = core_q;
  assign rec_valid = core_q;
  assign rec_data = '0;
  assign rec_summary = core_q;
  assign rec_last = core_q;
  assign s_axi_awready = axi_q;
  assign s_axi_wready = axi_q;
  assign s_axi_bresp = {2{axi_q}};
  assign s_axi_bvalid = axi_q;
  assign s_axi_arready = axi_q;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = {2{axi_q}};
  assign s_axi_rvalid = axi_q;
  assign irq = irq_q;

endmodule
