module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_q;
  logic second_q;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // test mode passes the pin through, so the tester controls every reset directly.
  // a mux cell keeps the selection glitch-free on the reset net.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_q),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
