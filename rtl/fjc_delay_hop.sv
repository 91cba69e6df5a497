// One hop of a row's delay bus: keeps slot 0 and passes the rest east.
module fjc_delay_hop
  import fjc_pkg::*;
(
  input  logic                    clk,
  input  logic [DLY_IN_BITS-1:0]  dly_in,
  output logic [DLY_OUT_BITS-1:0] dly_out,
  output logic [SLOT_BITS-1:0]    own_delays   // stage C delays of this tile
);

  logic [DLY_IN_BITS-1:0] slots;

  always_ff @(posedge clk) begin
    slots <= dly_in;
  end

  assign own_delays = slots[SLOT_BITS-1:0];
  assign dly_out = slots[DLY_IN_BITS-1:SLOT_BITS];

endmodule
