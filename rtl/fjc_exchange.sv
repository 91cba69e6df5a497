// Input, block and candidate registers, with the sample exchange between neighbouring tiles.
module fjc_exchange
  import fjc_pkg::*;
(
  input  logic                      clk,
  input  logic [3:0]                tile_index,
  input  logic [TILE_IN_BITS-1:0]   adc_data,
  input  logic [EXCHANGE_BITS-1:0]  xw_in,
  input  logic [EXCHANGE_BITS-1:0]  xe_in,
  input  logic [EXCHANGE_BITS-1:0]  xn_in,
  input  logic [EXCHANGE_BITS-1:0]  xs_in,
  output logic [EXCHANGE_BITS-1:0]  xw_out,
  output logic [EXCHANGE_BITS-1:0]  xe_out,
  output logic [EXCHANGE_BITS-1:0]  xn_out,
  output logic [EXCHANGE_BITS-1:0]  xs_out,
  output logic [TILE_IN_BITS-1:0]   own_samples,           // stage C
  output logic [EXCHANGE_BITS-1:0]  predecessor_samples,   // stage C
  output logic [EXCHANGE_BITS-1:0]  successor_samples      // stage C
);

  localparam int LAST_LOW = TILE_IN_BITS - EXCHANGE_BITS;

  // POSITION IN THE RING
  logic north_row;
  logic first_tile;
  logic last_tile;
  logic south_turn;
  logic north_turn;

  assign north_row = tile_index[3];
  assign first_tile = (tile_index == 4'd0);
  assign last_tile = (tile_index == 4'd15);
  assign south_turn = (tile_index == 4'd7);
  assign north_turn = (tile_index == 4'd8);

  // STAGES A AND B
  logic [TILE_IN_BITS-1:0] samples_a;
  logic [TILE_IN_BITS-1:0] samples_b;

  always_ff @(posedge clk) begin
    samples_a <= adc_data;
    samples_b <= samples_a;
  end

  // EXCHANGE REGISTERS
  logic [EXCHANGE_BITS-1:0] first_pair;
  logic [EXCHANGE_BITS-1:0] last_pair;

  assign first_pair = samples_a[EXCHANGE_BITS-1:0];
  assign last_pair = samples_a[TILE_IN_BITS-1:LAST_LOW];

  // The wrap pair between tiles 0 and 15 is one block apart from the other pairs.
  // Tile 0 sends the next block straight from its input pins, and tile 15 sends
  // the previous block from its B register.
  always_ff @(posedge clk) begin
    xw_out <= north_row ? last_pair : first_pair;
    xe_out <= north_row ? first_pair : last_pair;
    xn_out <= first_tile ? adc_data[EXCHANGE_BITS-1:0] : last_pair;
    xs_out <= last_tile ? samples_b[TILE_IN_BITS-1:LAST_LOW] : first_pair;
  end

  // EDGE SELECT
  logic [EXCHANGE_BITS-1:0] predecessor_edge;
  logic [EXCHANGE_BITS-1:0] successor_edge;

  always_comb begin
    if (north_row) begin
      predecessor_edge = north_turn ? xs_in : xe_in;
      successor_edge = last_tile ? xs_in : xw_in;
    end else begin
      predecessor_edge = first_tile ? xn_in : xw_in;
      successor_edge = south_turn ? xn_in : xe_in;
    end
  end

  // STAGE C
  always_ff @(posedge clk) begin
    own_samples <= samples_b;
    predecessor_samples <= predecessor_edge;
    successor_samples <= successor_edge;
  end

endmodule
