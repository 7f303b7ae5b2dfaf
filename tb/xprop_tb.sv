`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD_NS = 8.695;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        hgt_valid = 1'b0;
  logic        hgt_ready;
  logic        hgt_sof = 1'b0;
  logic        hgt_eol = 1'b0;
  logic [87:0] hgt_data = '0;
  logic        rec_valid;
  logic        rec_ready = 1'b1;
  logic [63:0] rec_data;
  logic        rec_summary;
  logic        rec_last;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        irq;

  skate_spa dut (.*);

  // axi_clk rises on every second clk edge
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  logic checking = 1'b0;
  int   unknowns = 0;
  int   cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // control outputs are sampled between edges
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({hgt_ready, rec_valid, rec_summary, rec_last, irq, scan_out,
                      s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                      s_axi_arready, s_axi_rvalid, s_axi_rresp})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("X in cycle %0d: hgt_ready %b rec_valid %b rec_summary %b rec_last %b irq %b scan_out %b",
                   cycle, hgt_ready, rec_valid, rec_summary, rec_last, irq, scan_out);
          $display("  awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp);
        end
      end
    end
  end

  initial begin
    // both resets asserted from the start, checked from their last cycle on
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    #(PERIOD_NS / 4.0) checking = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    if (unknowns > 0) begin
      $error("%0d cycles with an unknown control output", unknowns);
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS: no unknown control output over %0d cycles from reset", RUN_CYCLES + 2);
    end
    $finish;
  end

endmodule
