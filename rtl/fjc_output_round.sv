// Stage J: rounds the last Horner state half up to the output format and saturates it.
module fjc_output_round
  import fjc_pkg::*;
(
  input  logic                        clk,     // gated by the stage I2 valid
  input  logic signed [STATE_BITS-1:1] state,   // bit 0 cannot change the result
  output logic signed [OUT_BITS-1:0]  result
);

  // (state + 2) >>> 2 taken on the state without its bit 0
  logic signed [STATE_BITS-1:0] biased;
  logic signed [OUT_BITS:0]     scaled;

  assign biased = STATE_BITS'(state) + STATE_BITS'(1);
  assign scaled = (OUT_BITS+1)'(biased >>> 1);

  // SATURATION
  // The bounds of the Horner states keep 8-bit inputs away from the limits, so
  // the select is written without a branch that no input could reach.
  logic                overflow;
  logic [OUT_BITS-1:0] limit;

  assign overflow = scaled[OUT_BITS] ^ scaled[OUT_BITS-1];
  assign limit = {scaled[OUT_BITS], {(OUT_BITS-1){~scaled[OUT_BITS]}}};

  always_ff @(posedge clk) begin
    result <= (scaled[OUT_BITS-1:0] & ~{OUT_BITS{overflow}}) | (limit & {OUT_BITS{overflow}});
  end

endmodule
