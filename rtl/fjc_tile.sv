// One tile of the corrector: three samples from the input block to the rounded outputs.
module fjc_tile
  import fjc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,        // synchronized at the top, used synchronously
  input  logic                        blk_valid,
  input  logic [3:0]                  tile_index,
  input  logic [TILE_IN_BITS-1:0]     adc_data,
  input  logic [FEEDTHROUGH_BITS-1:0] ft_in,
  output logic [FEEDTHROUGH_BITS-1:0] ft_out,
  output logic [TILE_OUT_BITS-1:0]    out_data,
  output logic                        out_valid,
  input  logic [DLY_IN_BITS-1:0]      dly_in,
  output logic [DLY_OUT_BITS-1:0]     dly_out,
  input  logic [EXCHANGE_BITS-1:0]    xw_in,
  output logic [EXCHANGE_BITS-1:0]    xw_out,
  input  logic [EXCHANGE_BITS-1:0]    xe_in,
  output logic [EXCHANGE_BITS-1:0]    xe_out,
  input  logic [EXCHANGE_BITS-1:0]    xn_in,
  output logic [EXCHANGE_BITS-1:0]    xn_out,
  input  logic [EXCHANGE_BITS-1:0]    xs_in,
  output logic [EXCHANGE_BITS-1:0]    xs_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,      // used by the inserted scan chains
  input  logic [TILE_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        test_mode,
  output logic [TILE_CHAINS-1:0]      scan_out
);

  localparam int CHANNELS = 2 * SAMPLES_PER_TILE;

  // FEEDTHROUGH AND SCAN
  assign ft_out = ft_in;
  assign scan_out = '0;

  // VALID CHAIN
  // Runs every cycle, so that an idle cycle clears it even where the data
  // registers behind it are gated.
  logic valid_b;
  logic valid_c;
  logic valid_d;
  logic valid_e;
  logic valid_f;
  logic valid_g1;
  logic valid_g2;
  logic valid_h1;
  logic valid_h2;
  logic valid_i1;
  logic valid_i2;
  logic valid_j;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      valid_f <= 1'b0;
      valid_g1 <= 1'b0;
      valid_g2 <= 1'b0;
      valid_h1 <= 1'b0;
      valid_h2 <= 1'b0;
      valid_i1 <= 1'b0;
      valid_i2 <= 1'b0;
      valid_j <= 1'b0;
    end else begin
      valid_b <= blk_valid;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      valid_f <= valid_e;
      valid_g1 <= valid_f;
      valid_g2 <= valid_g1;
      valid_h1 <= valid_g2;
      valid_h2 <= valid_h1;
      valid_i1 <= valid_h2;
      valid_i2 <= valid_i1;
      valid_j <= valid_i2;
    end
  end

  assign out_valid = valid_j;

  // STAGE CLOCK GATES
  logic clk_d;
  logic clk_e;
  logic clk_f;
  logic clk_g1;
  logic clk_g2;
  logic clk_h1;
  logic clk_h2;
  logic clk_i1;
  logic clk_i2;
  logic clk_j;

  fjc_clock_gate u_gate_d  (.clk(clk), .enable(valid_c),  .test_enable(test_mode), .gated_clk(clk_d));
  fjc_clock_gate u_gate_e  (.clk(clk), .enable(valid_d),  .test_enable(test_mode), .gated_clk(clk_e));
  fjc_clock_gate u_gate_f  (.clk(clk), .enable(valid_e),  .test_enable(test_mode), .gated_clk(clk_f));
  fjc_clock_gate u_gate_g1 (.clk(clk), .enable(valid_f),  .test_enable(test_mode), .gated_clk(clk_g1));
  fjc_clock_gate u_gate_g2 (.clk(clk), .enable(valid_g1), .test_enable(test_mode), .gated_clk(clk_g2));
  fjc_clock_gate u_gate_h1 (.clk(clk), .enable(valid_g2), .test_enable(test_mode), .gated_clk(clk_h1));
  fjc_clock_gate u_gate_h2 (.clk(clk), .enable(valid_h1), .test_enable(test_mode), .gated_clk(clk_h2));
  fjc_clock_gate u_gate_i1 (.clk(clk), .enable(valid_h2), .test_enable(test_mode), .gated_clk(clk_i1));
  fjc_clock_gate u_gate_i2 (.clk(clk), .enable(valid_i1), .test_enable(test_mode), .gated_clk(clk_i2));
  fjc_clock_gate u_gate_j  (.clk(clk), .enable(valid_i2), .test_enable(test_mode), .gated_clk(clk_j));

  // DELAY BUS
  logic [SLOT_BITS-1:0] delays_c;

  fjc_delay_hop u_delay_hop (
    .clk        (clk),
    .dly_in     (dly_in),
    .dly_out    (dly_out),
    .own_delays (delays_c)
  );

  // EXCHANGE AND CANDIDATES
  logic [TILE_IN_BITS-1:0]  own_samples_c;
  logic [EXCHANGE_BITS-1:0] predecessor_samples_c;
  logic [EXCHANGE_BITS-1:0] successor_samples_c;

  fjc_exchange u_exchange (
    .clk                 (clk),
    .tile_index          (tile_index),
    .adc_data            (adc_data),
    .xw_in               (xw_in),
    .xe_in               (xe_in),
    .xn_in               (xn_in),
    .xs_in               (xs_in),
    .xw_out              (xw_out),
    .xe_out              (xe_out),
    .xn_out              (xn_out),
    .xs_out              (xs_out),
    .own_samples         (own_samples_c),
    .predecessor_samples (predecessor_samples_c),
    .successor_samples   (successor_samples_c)
  );

  // WINDOW
  // Tile 0's predecessor samples belong to the previous block, whose valid sits
  // in stage D, and tile 15's successor samples to the next block, in stage B.
  logic                                        predecessor_valid;
  logic                                        successor_valid;
  logic [CHANNELS-1:0][3:0][IN_BITS-1:0]       taps_d;
  logic [SAMPLES_PER_TILE-1:0][MU_BITS-1:0]    mu_d;

  assign predecessor_valid = valid_d || (tile_index != 4'd0);
  assign successor_valid = valid_b || (tile_index != 4'd15);

  fjc_window u_window (
    .clk                 (clk_d),
    .own_samples         (own_samples_c),
    .predecessor_samples (predecessor_samples_c),
    .successor_samples   (successor_samples_c),
    .predecessor_valid   (predecessor_valid),
    .successor_valid     (successor_valid),
    .delays              (delays_c),
    .taps                (taps_d),
    .mu                  (mu_d)
  );

  // FRACTIONAL DELAY PIPELINE
  logic [SAMPLES_PER_TILE-1:0][MU_BITS-1:0] mu_e;
  logic [SAMPLES_PER_TILE-1:0][MU_BITS-1:0] mu_f;
  logic [SAMPLES_PER_TILE-1:0][MU_BITS-1:0] mu_g1;
  logic [SAMPLES_PER_TILE-1:0][MU_BITS-1:0] mu_g2;
  logic [SAMPLES_PER_TILE-1:0][MU_BITS-1:0] mu_h1;
  logic [SAMPLES_PER_TILE-1:0][MU_BITS-1:0] mu_h2;

  always_ff @(posedge clk_e) begin
    mu_e <= mu_d;
  end

  always_ff @(posedge clk_f) begin
    mu_f <= mu_e;
  end

  always_ff @(posedge clk_g1) begin
    mu_g1 <= mu_f;
  end

  always_ff @(posedge clk_g2) begin
    mu_g2 <= mu_g1;
  end

  always_ff @(posedge clk_h1) begin
    mu_h1 <= mu_g2;
  end

  always_ff @(posedge clk_h2) begin
    mu_h2 <= mu_h1;
  end

  // CHANNELS
  // Channel 2i is the I part of sample i and channel 2i+1 its Q part, which
  // matches the order of the output bus.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    fjc_channel u_channel (
      .clk_e  (clk_e),
      .clk_f  (clk_f),
      .clk_g1 (clk_g1),
      .clk_g2 (clk_g2),
      .clk_h1 (clk_h1),
      .clk_h2 (clk_h2),
      .clk_i1 (clk_i1),
      .clk_i2 (clk_i2),
      .clk_j  (clk_j),
      .taps   (taps_d[channel]),
      .mu_f   (mu_f[channel/2]),
      .mu_g2  (mu_g2[channel/2]),
      .mu_h2  (mu_h2[channel/2]),
      .result (out_data[OUT_BITS*channel +: OUT_BITS])
    );
  end

endmodule
