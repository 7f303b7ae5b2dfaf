module sync_2ff #(
  parameter int RESET_VALUE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  localparam logic START = RESET_VALUE[0];

  logic first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= START;
      q <= START;
    end else begin
      first_q <= d;
      q <= first_q;
    end
  end

endmodule
