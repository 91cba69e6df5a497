// Reset synchronizer that asserts at once and releases on the second clock edge.
module fjc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST BYPASS
  // The reset pin drives the domain directly in test mode, so that scan
  // capture controls the reset without these two unscanned flops. The select
  // is built from kit cells so that synthesis cannot add a consensus term that
  // joins the raw reset to the domain while test_mode is low.
  logic test_mode_n;

  INVx2_ASAP7_75t_L u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_n_in),
    .B1 (test_mode_n),
    .B2 (second_stage),
    .Y  (reset_n_out)
  );

endmodule
