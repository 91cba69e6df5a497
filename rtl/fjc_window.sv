// Stage D: picks each sample's four taps by its integer delay.
module fjc_window
  import fjc_pkg::*;
(
  input  logic                                         clk,   // gated by the stage C valid
  input  logic [TILE_IN_BITS-1:0]                      own_samples,
  input  logic [EXCHANGE_BITS-1:0]                     predecessor_samples,
  input  logic [EXCHANGE_BITS-1:0]                     successor_samples,
  input  logic                                         predecessor_valid,
  input  logic                                         successor_valid,
  input  logic [SLOT_BITS-1:0]                         delays,
  output logic [2*SAMPLES_PER_TILE-1:0][3:0][IN_BITS-1:0] taps,
  output logic [SAMPLES_PER_TILE-1:0][MU_BITS-1:0]     mu
);

  localparam int CANDIDATES = SAMPLES_PER_TILE + 2 * EXCHANGE_SAMPLES;

  // CANDIDATES
  // Neighbour samples from a block whose valid was low are forced to zero.
  logic [CANDIDATES-1:0][SAMPLE_BITS-1:0] candidates;
  logic [EXCHANGE_BITS-1:0]               predecessor_kept;
  logic [EXCHANGE_BITS-1:0]               successor_kept;

  assign predecessor_kept = predecessor_valid ? predecessor_samples : '0;
  assign successor_kept = successor_valid ? successor_samples : '0;
  assign candidates = {successor_kept, own_samples, predecessor_kept};

  // TAP SELECT
  // Candidate j is sample 3p-2+j. With k = 0 the taps of sample i (xm2, xm1, x0, x1)
  // are candidates i to i+3, and with k = -1 they move up by one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SAMPLES_PER_TILE; i++) begin
      for (int part = 0; part < 2; part++) begin
        for (int tap = 0; tap < 4; tap++) begin
          if (delays[DELAY_BITS*i+MU_BITS])
            taps[2*i+part][tap] <= candidates[i+tap+1][IN_BITS*part +: IN_BITS];
          else
            taps[2*i+part][tap] <= candidates[i+tap][IN_BITS*part +: IN_BITS];
        end
      end
      mu[i] <= delays[DELAY_BITS*i +: MU_BITS];
    end
  end

endmodule
