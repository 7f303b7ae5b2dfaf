`timescale 1ns/1ps

// scan_flops.svh comes from scripts/scan_shift.py: the chain count and longest length, the flop
// count, and the assigns of flop_q, flop_d and flop_clk from every chained flop's pins
module scan_shift_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  skate_spa dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .hgt_valid(1'b0), .hgt_ready(), .hgt_sof(1'b0), .hgt_eol(1'b0), .hgt_data(88'd0),
    .rec_valid(), .rec_ready(1'b0), .rec_data(), .rec_summary(), .rec_last(),
    .s_axi_awaddr(16'd0), .s_axi_awvalid(1'b0), .s_axi_awready(),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(),
    .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b0),
    .s_axi_araddr(16'd0), .s_axi_arvalid(1'b0), .s_axi_arready(),
    .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(), .s_axi_rready(1'b0),
    .irq()
  );

  `include "scan_flops.svh"

  logic [15:0] load_bits [SHIFTS];
  logic [15:0] unload_bits [SHIFTS + TAIL];

  // both clocks pulse together at the shift period of 40 ns
  task automatic pulse();
    #10 clk = 1'b1;
    axi_clk = 1'b1;
    #20 clk = 1'b0;
    axi_clk = 1'b0;
    #10;
  endtask

  initial begin
    $readmemb("load.mem", load_bits);
    $readmemb("unload.mem", unload_bits);

    // test_mode rises while both resets are asserted
    #20 test_mode = 1'b1;
    #20 rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b1;
    #20;

    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      scan_in = load_bits[cycle];
      pulse();
    end
    $display("LOADED %b", flop_q);

    // one capture pulse; flop_clk shows which gated clocks pulsed
    scan_en = 1'b0;
    scan_in = '0;
    #5 $display("DATA %b", flop_d);
    #5 clk = 1'b1;
    axi_clk = 1'b1;
    #10 $display("CLOCKED %b", flop_clk);
    #10 clk = 1'b0;
    axi_clk = 1'b0;
    #10 $display("CAPTURED %b", flop_q);

    // unload, shifting in a second pattern whose return gives each chain's length
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFTS + TAIL; cycle++) begin
      scan_in = unload_bits[cycle];
      #5 $display("OUT %b", scan_out);
      pulse();
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
