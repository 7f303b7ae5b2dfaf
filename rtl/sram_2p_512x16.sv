module sram_2p_512x16 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        request_enable,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [15:0] wr_data
);

  logic        read_q;
  logic [8:0]  read_addr_q;
  logic        write_q;
  logic [8:0]  write_addr_q;
  logic [15:0] write_data_q;
  logic        read_done_q;
  logic [15:0] macro_data;

  // request registers at the macro pins
  // They load in every cycle, so their clock runs only while the unit that drives them can change their
  // inputs. The macro clock stays on the free clock.
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    read_q <= rd_en;
    read_addr_q <= rd_addr;
    write_q <= wr_en;
    write_addr_q <= wr_addr;
    write_data_q <= wr_data;
  end

  always_ff @(posedge clk) begin
    read_done_q <= read_q;
  end

  // in test mode the registered write data replaces the array output, so capture sees no unknown
  // The read register is on the slowest paths. It loads on its gated clock alone, whose enable is the
  // registered read strobe, so only the test-mode select stands between the macro's output and the register.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= test_mode ? write_data_q : macro_data;
  end

  // port a writes, port b reads
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_q),
    .A_WEN       (write_q),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (read_q),
    .B_WEN       (1'b0),
    .B_REN       (read_q),
    .B_ADDR      (read_addr_q),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
