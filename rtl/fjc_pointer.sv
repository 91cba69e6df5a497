// Row pointer of the jitter table, restarted by the strobe and wrapped at the sequence length.
module fjc_pointer
  import fjc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                strobe,
  input  logic                pending_jitter_enable,
  input  logic [ROW_BITS-1:0] pending_rows_m1,
  output logic [ROW_BITS-1:0] read_row,
  output logic                jitter_enable
);

  logic [ROW_BITS-1:0] rows_m1;
  logic                restart;

  assign restart = strobe | (read_row == rows_m1);

  // A new configuration takes effect only where the sequence starts again, and
  // the old length decides that wrap.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_row <= '0;
      rows_m1 <= '0;
      jitter_enable <= 1'b0;
    end else if (restart) begin
      read_row <= '0;
      rows_m1 <= pending_rows_m1;
      jitter_enable <= pending_jitter_enable;
    end else begin
      read_row <= read_row + 1'b1;
    end
  end

endmodule
