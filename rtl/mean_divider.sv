module mean_divider #(
  parameter int NW = 26,
  parameter int DW = 15
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          start,
  input  logic [NW-1:0] numerator,
  input  logic [DW-1:0] denominator,
  output logic          busy,
  output logic          done,
  output logic [11:0]   quotient
);

  logic [DW-1:0] divisor;
  logic [DW-1:0] remainder;
  logic [2:0]    step;

  // two restoring steps a cycle
  logic [DW:0]   trial_high;
  logic [DW:0]   trial_low;
  logic [DW-1:0] partial_high;
  logic [DW-1:0] partial_low;
  logic          bit_high;
  logic          bit_low;

  assign trial_high = {remainder, quotient[11]};
  assign bit_high = trial_high >= {1'b0, divisor};
  assign partial_high = bit_high ? DW'(trial_high - {1'b0, divisor}) : DW'(trial_high);
  assign trial_low = {partial_high, quotient[10]};
  assign bit_low = trial_low >= {1'b0, divisor};
  assign partial_low = bit_low ? DW'(trial_low - {1'b0, divisor}) : DW'(trial_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy & (step == 3'd5);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 3'd5;
        step <= step + 3'd1;
      end
    end
  end

  logic data_load;
  logic data_clock;

  assign data_load = start | busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  // the quotient register starts with the numerator's low bits and shifts them out
  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
    end else if (start) begin
      divisor <= denominator;
      remainder <= DW'(numerator[NW-1:12]);
      quotient <= numerator[11:0];
    end else begin
      remainder <= partial_low;
      quotient <= {quotient[9:0], bit_high, bit_low};
    end
  end

endmodule
