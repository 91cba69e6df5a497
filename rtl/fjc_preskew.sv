// Pre-skew of one row's delay bus, so that every tile receives its slot in the same cycle.
module fjc_preskew
  import fjc_pkg::*;
(
  input  logic                   clk,
  input  logic [DLY_IN_BITS-1:0] formed,
  output logic [DLY_IN_BITS-1:0] launched
);

  // Slot h travels h + 1 tile hops, so it waits BUS_SLOTS - 1 - h cycles here.
  for (genvar h = 0; h < BUS_SLOTS; h++) begin : slot
    localparam int DEPTH = BUS_SLOTS - 1 - h;

    if (DEPTH == 0) begin : direct
      assign launched[h*SLOT_BITS +: SLOT_BITS] = formed[h*SLOT_BITS +: SLOT_BITS];
    end else begin : line
      logic [SLOT_BITS-1:0] stage [DEPTH];

      always_ff @(posedge clk) begin
        stage[0] <= formed[h*SLOT_BITS +: SLOT_BITS];
        for (int i = 1; i < DEPTH; i++) begin
          stage[i] <= stage[i-1];
        end
      end

      assign launched[h*SLOT_BITS +: SLOT_BITS] = stage[DEPTH-1];
    end
  end

endmodule
