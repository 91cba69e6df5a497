// Stages E and F: the four Farrow sub-filters of one real channel, exact.
module fjc_subfilter
  import fjc_pkg::*;
(
  input  logic                               clk_e,   // gated by the stage D valid
  input  logic                               clk_f,   // gated by the stage E valid
  input  logic [3:0][IN_BITS-1:0]            taps,    // xm2, xm1, x0, x1
  output logic signed [IN_BITS-1:0]          c0,
  output logic signed [COEF_BITS-1:1]        c1_upper,   // bit 0 of C1 is bit 0 of c3
  output logic signed [IN_BITS+1:0]          c2_over_128,
  output logic signed [COEF_BITS-1:0]        c3
);

  logic signed [IN_BITS-1:0] xm2;
  logic signed [IN_BITS-1:0] xm1;
  logic signed [IN_BITS-1:0] x0;
  logic signed [IN_BITS-1:0] x1;

  assign xm2 = taps[0];
  assign xm1 = taps[1];
  assign x0 = taps[2];
  assign x1 = taps[3];

  // STAGE E
  // C1 = 128 (2 xm1 - x0) - 85 x1 - 43 xm2
  // C2 = 128 (x1 - 2 x0 + xm1)
  // C3 = 128 (x0 - xm1) + 43 xm2 - 43 x1
  // Bit 0 of 85 x1 equals bit 0 of 43 x1, and bit 0 of 2 xm1 - x0 equals bit 0
  // of x0, so each of those bits is stored once.
  logic signed [IN_BITS-1:0]   x0_e;
  logic signed [13:0]          x1_times_43;
  logic signed [13:0]          xm2_times_43;
  logic signed [14:1]          x1_times_85_upper;
  logic signed [IN_BITS+1:1]   c1_difference_upper;
  logic signed [IN_BITS+1:0]   c2_sum;
  logic signed [IN_BITS:0]     c3_difference;

  logic signed [14:0]          x1_times_85;
  logic signed [IN_BITS+1:0]   c1_difference;

  assign x1_times_85 = 15'sd85 * x1;
  assign c1_difference = 10'sd2 * xm1 - 10'(x0);

  always_ff @(posedge clk_e) begin
    x0_e <= x0;
    x1_times_43 <= 14'sd43 * x1;
    xm2_times_43 <= 14'sd43 * xm2;
    x1_times_85_upper <= 14'(x1_times_85 >>> 1);
    c1_difference_upper <= (IN_BITS+1)'(c1_difference >>> 1);
    c2_sum <= 10'(x1) + 10'(xm1) - 10'sd2 * x0;
    c3_difference <= x0 - xm1;
  end

  // STAGE F
  // C1 and C3 are both odd exactly when x1 + xm2 is, so bit 0 of C1 is taken
  // from C3 one stage on.
  logic signed [14:0]          x1_times_85_e;
  logic signed [IN_BITS+1:0]   c1_difference_e;
  logic signed [COEF_BITS-1:0] c1_full;

  assign x1_times_85_e = {x1_times_85_upper, x1_times_43[0]};
  assign c1_difference_e = {c1_difference_upper, x0_e[0]};
  assign c1_full = 17'sd128 * c1_difference_e - 17'(x1_times_85_e) - 17'(xm2_times_43);

  always_ff @(posedge clk_f) begin
    c0 <= x0_e;
    c1_upper <= (COEF_BITS-1)'(c1_full >>> 1);
    c2_over_128 <= c2_sum;
    c3 <= 17'sd128 * c3_difference + 17'(xm2_times_43) - 17'(x1_times_43);
  end

endmodule
