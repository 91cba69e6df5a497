// Sub-filters, Horner evaluator and output rounding for one real channel.
module fjc_channel
  import fjc_pkg::*;
(
  input  logic                     clk_e,
  input  logic                     clk_f,
  input  logic                     clk_g1,
  input  logic                     clk_g2,
  input  logic                     clk_h1,
  input  logic                     clk_h2,
  input  logic                     clk_i1,
  input  logic                     clk_i2,
  input  logic                     clk_j,
  input  logic [3:0][IN_BITS-1:0]  taps,       // stage D: xm2, xm1, x0, x1
  input  logic [MU_BITS-1:0]       mu_f,
  input  logic [MU_BITS-1:0]       mu_g2,
  input  logic [MU_BITS-1:0]       mu_h2,
  output logic [OUT_BITS-1:0]      result      // stage J
);

  // SUB-FILTERS
  logic signed [IN_BITS-1:0]   c0_f;
  logic signed [COEF_BITS-1:1] c1_upper_f;
  logic signed [IN_BITS+1:0]   c2_over_128_f;
  logic signed [COEF_BITS-1:0] c3_f;

  fjc_subfilter u_subfilter (
    .clk_e       (clk_e),
    .clk_f       (clk_f),
    .taps        (taps),
    .c0          (c0_f),
    .c1_upper    (c1_upper_f),
    .c2_over_128 (c2_over_128_f),
    .c3          (c3_f)
  );

  // COEFFICIENT DELAY
  logic signed [IN_BITS-1:0]   c0_g1;
  logic signed [IN_BITS-1:0]   c0_g2;
  logic signed [IN_BITS-1:0]   c0_h1;
  logic signed [IN_BITS-1:0]   c0_h2;
  logic signed [COEF_BITS-1:0] c1_g1;
  logic signed [COEF_BITS-1:0] c1_g2;

  always_ff @(posedge clk_g1) begin
    c0_g1 <= c0_f;
    c1_g1 <= {c1_upper_f, c3_f[0]};
  end

  always_ff @(posedge clk_g2) begin
    c0_g2 <= c0_g1;
    c1_g2 <= c1_g1;
  end

  always_ff @(posedge clk_h1) begin
    c0_h1 <= c0_g2;
  end

  always_ff @(posedge clk_h2) begin
    c0_h2 <= c0_h1;
  end

  // HORNER STEPS
  // H1 = (C3 mu + 256 C2) >>> 14, with 256 C2 = 2^15 (C2 / 128)
  // H2 = (H1 mu + 4 C1) >>> 8
  // H3 = (H2 mu + 1024 C0) >>> 8
  logic [STATE_BITS-1:0] h1_g2;
  logic [STATE_BITS-1:0] h2_h2;
  logic [STATE_BITS-1:1] h3_i2;   // bit 0 cannot change the rounded output

  fjc_horner_step #(
    .STATE_IN_BITS (COEF_BITS),
    .SHIFT         (14),
    .ADDEND_LOW    (15)
  ) u_step_1 (
    .clk_product (clk_g1),
    .clk_sum     (clk_g2),
    .state_in    (c3_f),
    .mu          (mu_f),
    .addend      ({c2_over_128_f[IN_BITS+1], c2_over_128_f}),
    .state_out   (h1_g2)
  );

  fjc_horner_step #(
    .STATE_IN_BITS (STATE_BITS),
    .SHIFT         (8),
    .ADDEND_LOW    (2)
  ) u_step_2 (
    .clk_product (clk_h1),
    .clk_sum     (clk_h2),
    .state_in    (h1_g2),
    .mu          (mu_g2),
    .addend      ({c1_g2[COEF_BITS-1], c1_g2}),
    .state_out   (h2_h2)
  );

  fjc_horner_step #(
    .STATE_IN_BITS (STATE_BITS),
    .SHIFT         (8),
    .ADDEND_LOW    (10),
    .RESULT_LOW    (1)
  ) u_step_3 (
    .clk_product (clk_i1),
    .clk_sum     (clk_i2),
    .state_in    (h2_h2),
    .mu          (mu_h2),
    .addend      ({{2{c0_h2[IN_BITS-1]}}, c0_h2}),
    .state_out   (h3_i2)
  );

  // OUTPUT
  fjc_output_round u_round (
    .clk    (clk_j),
    .state  (h3_i2),
    .result (result)
  );

endmodule
