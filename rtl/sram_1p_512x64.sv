module sram_1p_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        request_enable,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic        access_q;
  logic        write_q;
  logic        read_q;
  logic [8:0]  addr_q;
  logic [63:0] write_data_q;
  logic        read_done_q;
  logic [63:0] macro_data;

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
    access_q <= en;
    write_q <= en & we;
    read_q <= en & ~we;
    addr_q <= addr;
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

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (addr_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
