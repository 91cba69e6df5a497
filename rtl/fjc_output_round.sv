// Stage J: rounds the last Horner state half up to the output format and saturates it.
module fjc_output_round
  import fjc_pkg::*;
(
  input  logic                        clk,     // gated by the stage I2 valid
  input  logic signed [STATE_BITS-1:1] state,   // bit 0 cannot change the result
  output logic signed [OUT_BITS-1:0]  result
);

  localparam logic signed [OUT_BITS:0] HIGHEST = (OUT_BITS+1)'(2 ** (OUT_BITS - 1) - 1);
  localparam logic signed [OUT_BITS:0] LOWEST = -(OUT_BITS+1)'(2 ** (OUT_BITS - 1));

  // (state + 2) >>> 2 taken on the state without its bit 0
  logic signed [STATE_BITS-1:0] biased;
  logic signed [OUT_BITS:0]     scaled;

  assign biased = STATE_BITS'(state) + STATE_BITS'(1);
  assign scaled = (OUT_BITS+1)'(biased >>> 1);

  always_ff @(posedge clk) begin
    if (scaled > HIGHEST)
      result <= HIGHEST[OUT_BITS-1:0];
    else if (scaled < LOWEST)
      result <= LOWEST[OUT_BITS-1:0];
    else
      result <= scaled[OUT_BITS-1:0];
  end

endmodule
