// Core ends of the configuration and status crossings.
module fjc_core_regs
  import fjc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,                // synchronized core reset
  input  logic                config_request,         // APB clock
  input  logic [ROW_BITS:0]   config_hold,            // APB clock, held while requested
  output logic                config_ack,
  output logic                pending_jitter_enable,
  output logic [ROW_BITS-1:0] pending_rows_m1,
  input  logic                apb_ready,              // APB clock
  input  logic                strobe,
  input  logic                saturation,
  output logic [1:0]          status_flags,           // {SAT_SEEN, STROBE_SEEN}
  input  logic [1:0]          clear_request,          // APB clock
  output logic [1:0]          clear_ack
);

  // CROSSINGS IN
  logic       request_seen;
  logic       apb_ready_seen;
  logic [1:0] clear_seen;

  fjc_sync u_config_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (request_seen)
  );

  fjc_sync u_apb_ready_sync (
    .clk      (clk),
    .async_in (apb_ready),
    .sync_out (apb_ready_seen)
  );

  fjc_sync #(.WIDTH(2)) u_clear_request_sync (
    .clk      (clk),
    .async_in (clear_request),
    .sync_out (clear_seen)
  );

  // CONFIGURATION
  // The held bus is stable for a whole APB cycle after the request rises,
  // far longer than the synchronizer, so it is taken without its own stages.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_ack <= 1'b0;
      pending_jitter_enable <= 1'b0;
      pending_rows_m1 <= '0;
    end else begin
      config_ack <= request_seen;
      if (request_seen & ~config_ack) begin
        pending_jitter_enable <= config_hold[ROW_BITS];
        pending_rows_m1 <= config_hold[ROW_BITS-1:0];
      end
    end
  end

  // STICKY FLAGS
  // An event in the cycle of a clear wins. A reset of the APB side clears the
  // flags, because they are part of its STATUS register.
  logic [1:0] events;
  logic [1:0] clear;

  assign events = {saturation, strobe};
  assign clear = clear_seen & ~clear_ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_flags <= '0;
      clear_ack <= '0;
    end else begin
      status_flags <= events | (status_flags & ~clear & {2{apb_ready_seen}});
      clear_ack <= clear_seen;
    end
  end

endmodule
