module record_divider #(
  parameter int NUMERATOR_WIDTH = 34,
  parameter int DIVISOR_WIDTH = 32
) (
  input  logic                       clk,
  input  logic                       rst_core_n,
  input  logic                       load,
  input  logic [NUMERATOR_WIDTH-1:0] numerator,
  input  logic [DIVISOR_WIDTH-1:0]   divisor,
  output logic [8:0]                 quotient,
  output logic                       overflow
);

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [9:0]                bits;
  logic [DIVISOR_WIDTH:0]    trial;
  logic [DIVISOR_WIDTH+1:0]  difference;
  logic                      fits;

  // ten quotient bits, the top one only telling that the quotient is 512 or more
  assign trial = {remainder, bits[9]};
  assign difference = {1'b0, trial} - {2'b0, divisor};
  assign fits = ~difference[DIVISOR_WIDTH+1];

  // the clock only runs for a load or a step
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      remainder <= '0;
      bits <= 10'd0;
    end else if (load) begin
      remainder <= DIVISOR_WIDTH'(numerator >> 10);
      bits <= numerator[9:0];
    end else begin
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
      bits <= {bits[8:0], fits};
    end
  end

  assign quotient = bits[8:0];

  // a numerator too wide for the remainder overflows at once
  if (NUMERATOR_WIDTH > DIVISOR_WIDTH + 10) begin : g_wide
    logic high;

    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        high <= 1'b0;
      end else if (load) begin
        high <= (numerator >> (DIVISOR_WIDTH + 10)) != '0;
      end
    end

    assign overflow = high | bits[9];
  end else begin : g_narrow
    assign overflow = bits[9];
  end

endmodule
